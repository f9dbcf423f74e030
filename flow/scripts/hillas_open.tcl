# ============================================================================
# hillas_open.tcl
# Views, corners and constraints shared by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    build/flow
set thread_count 8
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

source flow/scripts/hillas_sizes.tcl
source flow/scripts/stage_checks.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_physical_views {level} {
    global platform_dir sram_dir build_dir
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    if {$level eq "hillas_top"} {
        read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
        read_lef $build_dir/hillas_tile/hillas_tile.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Both corners are loaded, so that repair sees slow setup and fast hold.
# A session that writes a timing view loads one corner only.
proc read_timing_views {level {corners {slow fast}}} {
    global platform_dir sram_dir build_dir
    set stdcell(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set stdcell(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set stdcell(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set sram(slow)    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    set sram(fast)    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    set sram(typ)     $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    set ::hillas_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $stdcell($corner)
        if {$level eq "hillas_top"} {
            read_liberty -corner $corner $sram($corner)
            read_liberty -corner $corner $build_dir/hillas_tile/hillas_tile_$corner.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints and wire models
# ----------------------------------------------------------------------------
proc read_constraints {level {purpose flow}} {
    global platform_dir
    # Scan enable stays free in the flow so that hold repair covers shift paths.
    set ::scan_enable_free 1
    read_sdc_strict constraints/$level.func.sdc
    source $platform_dir/setRC.tcl
    set_corner_rc
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

    # Scan enable switches only in shift, at 40 ns with a 10 ns budget, so
    # the flow asks no functional-speed setup of its tree. Its hold checks
    # stay, and the shift mode's sign-off times its setup. Timing views keep
    # the setup arcs, which the top needs in both modes.
    if {$purpose eq "flow"} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Tile signals stay below the tile's Metal5 grid.
proc set_signal_layers {level} {
    global signal_layers
    set_routing_layers -signal [join $signal_layers($level) -]
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
# Stages from the clock tree on read the constraints with propagated clocks,
# so that port budgets count from the mean arrival at the registers.
proc open_stage {level stage} {
    global build_dir
    read_timing_views $level
    read_db $build_dir/$level/$stage.odb
    if {[string index $stage 0] >= 4} {
        set ::clock_tree_built 1
    }
    read_constraints $level
    set_signal_layers $level
}

proc save_stage {level stage} {
    global build_dir
    write_db $build_dir/$level/$stage.odb
}

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# Every signal layer gets the cells' own grid, 0.48 um across and 0.42 um
# up, so that pins of cells, tiles and the top all sit on tracks.
proc make_hillas_tracks {} {
    global track_x track_y
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------
proc report_cell_figures {label} {
    set cells 0
    set area 0.0
    set flops 0
    set scan_flops 0
    set gates 0
    set macros 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set name [$master getName]
        if {[string match sg13g2_*df* $name]} {
            incr flops
        }
        if {[string match sg13g2_sdf* $name]} {
            incr scan_flops
        }
        if {[string match sg13g2_*lgcp* $name]} {
            incr gates
        }
    }
    puts [format "FIGURES %s cells %d area_um2 %.0f flops %d scan_flops %d clock_gates %d macros %d" \
        $label $cells $area $flops $scan_flops $gates $macros]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Cuts carry the kit's resistances at extraction. Extraction drops the
# router's patches, so the database must be saved before it.
proc extract_routed {spef} {
    global platform_dir
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast typ} {
        write_corner_spef $spef $corner
    }
}

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------
# Sign-off extracts the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less, at unchanged resistance. Every estimate and
# every extracted view in the flow is scaled alike, so that repair aims at
# the sign-off figures.
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

proc set_corner_rc {} {
    global platform_dir corner_capacitance
    set file [open $platform_dir/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $::hillas_corners {
        set scale [dict get $corner_capacitance $corner]
        foreach line $lines {
            set words [regexp -inline -all {\S+} $line]
            set command [lindex $words 0]
            if {$command ni {set_layer_rc set_wire_rc} || "-capacitance" ni $words} {
                continue
            }
            set index [expr {[lsearch -exact $words -capacitance] + 1}]
            lset words $index [expr {[lindex $words $index] * $scale}]
            $command {*}[lrange $words 1 end] -corner $corner
        }
    }
}

proc corner_spef {spef corner} {
    return "[file rootname $spef]_$corner.spef"
}

proc write_corner_spef {spef corner} {
    global corner_capacitance
    set unit [dict get $corner_capacitance $corner]
    set scaled [corner_spef $spef $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $unit PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF" $scaled}]} {
        error "$scaled has no capacitance unit of $unit PF"
    }
}

proc read_routed_parasitics {spef} {
    foreach corner $::hillas_corners {
        set scaled [corner_spef $spef $corner]
        if {![file exists $scaled] || [file mtime $scaled] < [file mtime $spef]} {
            write_corner_spef $spef $corner
        }
        read_spef -corner $corner $scaled
    }
}

