# ============================================================================
# handoff_open.tcl
# Kit views and corners of the hand-off scripts
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "$::check_name FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    return $path
}

proc choice {name default allowed} {
    set value [setting $name $default]
    if {$value ni $allowed} {
        fail "$name is $value, not one of $allowed"
    }
    return $value
}

foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}

set flow_build   [setting FLOW_BUILD build/flow]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master  RM_IHPSG13_1P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The cell views are the flow platform's copy, which sign-off reads too.
#                   cell library           SRAM library           sign-off name     role
set corner_table {
    slow {          slow_1p08V_125C         slow_1p08V_125C        slow_1p08V_125C   slow}
    typ  {          typ_1p20V_25C           typ_1p20V_25C          typ_1p20V_25C     typical}
    fast {          fast_1p32V_m40C         fast_1p32V_m55C        fast_1p32V_m40C   fast}
}

proc corner_field {corner field} {
    set index [lsearch -exact {cell sram signoff role} $field]
    return [lindex [dict get $::corner_table $corner] $index]
}

# Liberty files of a level at one corner; tile_lib is the tile's own view
proc corner_libraries {level corner tile_lib} {
    global platform_dir sram_dir sram_master
    set files [list $platform_dir/lib/sg13g2_stdcell_[corner_field $corner cell].lib]
    if {$level eq "hillas_top"} {
        lappend files $sram_dir/lib/${sram_master}_[corner_field $corner sram].lib
        lappend files $tile_lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# Strict object queries
# ----------------------------------------------------------------------------
# While a constraint file is read, a query that matches nothing is an error
# instead of a warning. The wrapper's command lines must read as Tcl lists,
# because the timer's warnings parse every frame's command as one.
proc strict_queries {script} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set query [linsert $args 0 ::loose_COMMAND]
            set found [uplevel 1 $query]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel 1 $script} message]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc source_commit {} {
    if {[catch {exec git rev-parse HEAD} commit]} {
        return "unknown commit"
    }
    if {[catch {exec git status --porcelain} changes]} {
        return "$commit (tree state unknown)"
    }
    if {$changes eq ""} {
        return "$commit (clean tree)"
    }
    return "$commit (modified tree)"
}
