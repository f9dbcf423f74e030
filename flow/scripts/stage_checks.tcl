# ============================================================================
# stage_checks.tcl
# Constraint, placement and supply checks of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The object queries are wrapped while the SDC is read, so that a pattern
# with no match stops the stage instead of leaving a warning.
proc read_sdc_strict {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::loose_COMMAND {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
proc check_timing_setup {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        error "check_setup reports unconstrained or unclocked logic"
    }
    puts "CHECK timing setup clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "CHECK macros legal: [expr {[llength $boxes] / 2}]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
    puts "CHECK supplies connected"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Latency of the active edge at every register clock pin, at each corner, as
# the port budgets measure it. Macros are not counted here.
proc report_clock_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "CLOCK $clock ideal"
        return
    }
    set times {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    dict for {corner values} $times {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "CLOCK %s %s registers %d latency min %.3f mean %.3f max %.3f skew %.3f ns" \
            $clock $corner [llength $values] [expr {$low * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
            [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}
