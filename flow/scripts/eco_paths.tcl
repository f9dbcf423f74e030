# ============================================================================
# eco_paths.tcl
# Routed ECO on the last setup, electrical and antenna misses
# ============================================================================

source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
# The stage reads the database named by ECO_IN, with its parasitics, and
# writes the final database, DEF, netlist and parasitics.
set eco_in $::env(ECO_IN)
open_stage $level $eco_in
read_routed_parasitics $build_dir/$level/$eco_in.spef
set reports $build_dir/$level/reports
set block [ord::get_db_block]
set db [ord::get_db]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc snapshot_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc reroute_changed {before label} {
    global reports
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO $label nets rerouted [dict size $touched]"
    global_route -end_incremental -allow_congestion
    detailed_route \
        -output_drc $reports/6_eco_paths_${label}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

# Next drive of the same function, at least min_step times stronger
proc stronger {master {min_step 2}} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} [$master getName] -> stem drive]} {
        return ""
    }
    foreach step {2 4 8} {
        if {$step < $min_step} {
            continue
        }
        set candidate [[ord::get_db] findMaster $stem[expr {$drive * $step}]]
        if {$candidate ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

# A name not yet taken in the block, since a second pass of this stage
# finds the first pass's cells
proc free_name {base} {
    set block [ord::get_db_block]
    set name $base
    for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr index} {
        set name ${base}_$index
    }
    return $name
}

proc db_inst {pin} {
    sta::sta_to_db_inst [$pin instance]
}

proc is_logic {inst} {
    set name [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ![string match sg13g2_*df* $name] && ![string match sg13g2_*lgcp* $name]
          && ![string match sg13g2_antenna* $name]}
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

# Setup misses at one corner at a time would differ from both loaded, so
# the selection keeps a margin over the sign-off's figure.
# ECO_SETUP_MARGIN replaces it; the tile's rule in the Makefile sets it to
# -1 ns, which selects no path, when a pass with paths left its worst setup
# slack lower than it found it.
set setup_margin 0.06
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
set failing [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin]
puts "ECO setup endpoints under $setup_margin ns: [llength $failing]"

remove_fillers
global_route -start_incremental
set before [snapshot_cells]

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------
# An input gate placed at its port drives a buffer and a long wire to the
# register. The gate moves to the register and the buffer goes, so the
# strong input buffer drives the wire and the gate only the register.
set moved 0
foreach path $failing {
    set points [get_property $path points]
    if {[llength $points] < 4} {
        continue
    }
    set data [get_property [lindex $points end] pin]
    set buffer_out [get_property [lindex $points end-1] pin]
    set buffer_in [get_property [lindex $points end-2] pin]
    set gate_out [get_property [lindex $points end-3] pin]
    set register [db_inst $data]
    set buffer [db_inst $buffer_out]
    set gate [db_inst $gate_out]
    if {$buffer ne [db_inst $buffer_in] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]
        || ![is_logic $gate] || [is_logic $register]} {
        continue
    }
    set wire_net [[sta::sta_to_db_pin $buffer_out] getNet]
    set gate_net [[sta::sta_to_db_pin $gate_out] getNet]
    if {[llength [$wire_net getITerms]] != 2 || [llength [$gate_net getITerms]] != 2
        || [distance $buffer $register] < 100} {
        continue
    }
    set data_iterm [sta::sta_to_db_pin $data]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    $data_iterm disconnect
    $data_iterm connect $gate_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $wire_net
    lassign [$register getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "ECO input gate [$gate getName] moved to [$register getName]"
    incr moved
}
puts "ECO input gates moved $moved"

# ----------------------------------------------------------------------------
# Weak drivers on failing paths
# ----------------------------------------------------------------------------
# A stage of more than 0.2 ns in a cell of the two smallest drives is sized
# up, a buffer by four steps. Paths are taken again after the moves above.
# A gate of the largest drive that the kit has is buffered instead, where
# its stage takes over 0.3 ns and its net spans at least 50 um or has four
# loads or more: the buffer goes beside the gate and drives all of the
# gate's loads.
proc buffer_weak_output {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set xs {}
    set ys {}
    foreach member [$net getITerms] {
        lassign [$member getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < 50 && [llength [$net getITerms]] < 5} {
        return 0
    }
    # insert_buffer appends a number to the names given. The buffer drives
    # the gate's net, and the gate a new net to the buffer.
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_weak_buffer -net_name eco_weak_net]
    if {$buffer eq "" || $buffer eq "NULL"} {
        error "insert_buffer placed no buffer on [$net getName]"
    }
    return 1
}
set sized {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
            set inst [db_inst $pin]
            set stage [expr {$arrival - $previous}]
            if {[is_logic $inst] && $stage > 0.2 && ![dict exists $sized [$inst getName]]
                && [regexp {_(1|2)$} [[$inst getMaster] getName]]} {
                set step [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? 4 : 2}]
                set bigger [stronger [$inst getMaster] $step]
                if {$bigger ne ""} {
                    puts "ECO sized [$inst getName] [[$inst getMaster] getName] to [$bigger getName], stage [format %.3f $stage] ns"
                    $inst swapMaster $bigger
                    dict set sized [$inst getName] 1
                } elseif {$stage > 0.3 && [buffer_weak_output $pin]} {
                    # The kit has no stronger drive of this gate (nand4,
                    # nand3, or3 and the like come in one or two sizes), so
                    # a buffer beside it takes its wire and loads. Below
                    # 0.3 ns the buffer's own delay would take the gain.
                    puts "ECO buffered [$inst getName] [[$inst getMaster] getName], stage [format %.3f $stage] ns"
                    dict set sized [$inst getName] 1
                }
            }
        }
        set previous $arrival
    }
}
puts "ECO cells sized on failing paths [dict size $sized]"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# A buffer of its own beside a macro's clock pin, fed from the pin's tree net
proc buffer_clock_pin {iterm} {
    global block db
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [free_name eco_clock_buffer]]
    set branch [odb::dbNet_create $block [free_name eco_clock_net]]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    # The buffer sits off the pin's edge of the macro, outside its halo.
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$box yMin] - [$macro yMin] > [$macro yMax] - [$box yMax]} {
        set y [expr {[$macro yMax] + 12000}]
    } else {
        set y [expr {[$macro yMin] - 12000}]
    }
    $buffer setLocation [$box xMin] $y
    $buffer setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# A macro's data output over its capacitance limit drives a buffer of its
# own off the pin's edge of the macro, outside its halo, and the buffer
# drives the net's loads. In the seventh clean run an SRAM's A_DOUT[4]
# drove 67.9 fF against its 64 fF at the slow corner after the routed
# ECO's reroutes, and the top's sign-off failed on it.
proc buffer_macro_output {iterm} {
    set net [$iterm getNet]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$box yMin] - [$macro yMin] > [$macro yMax] - [$box yMax]} {
        set y [expr {[$macro yMax] + 12000}]
    } else {
        set y [expr {[$macro yMin] - 12000}]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_macro_buffer -net_name eco_macro_net]
    if {$buffer eq "" || $buffer eq "NULL"} {
        error "insert_buffer placed no buffer on [$net getName]"
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# A driver over its limit goes up at least four drive steps. A macro's clock
# pin over its slew limit gets a buffer of its own next to the pin, since
# a long tree net ahead of it sets the slew, not the driver; a macro's data
# output over its limit gets a buffer beside it (above).
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_paths_electrical.rpt
set violators {}
set file [open $reports/6_eco_paths_electrical.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        lappend violators $name
    }
}
close $file
foreach name [lsort -unique $violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock] && [$net getSigType] eq "CLOCK"} {
        buffer_clock_pin $iterm
        puts "ECO clock buffer for $name"
        continue
    }
    if {[[$inst getMaster] isBlock] && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"
        && [llength [$net getBTerms]] == 0} {
        buffer_macro_output $iterm
        puts "ECO output buffer for $name"
        continue
    }
    if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
    }
    if {![is_logic $inst]} {
        continue
    }
    set bigger [stronger [$inst getMaster] 4]
    if {$bigger ne ""} {
        puts "ECO sized [$inst getName] [[$inst getMaster] getName] to [$bigger getName] for $name"
        $inst swapMaster $bigger
    }
}

# A trial run ends here, with the changes listed and nothing written.
if {[info exists ::env(ECO_TRIAL)]} {
    exit
}

# Hold after the changes, on the same extracted wires
# At the tile, as in the final stage, hold repair may not cost setup.
set hold_setup_rule [dict get {hillas_tile {} hillas_top {-allow_setup_violations}} $level]
# Delay cells as the level's settings allow
source flow/$level/stage_settings.tcl
if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin 0.02 {*}$hold_setup_rule

detailed_placement
check_placement -verbose
reroute_changed $before paths

# ----------------------------------------------------------------------------
# Diodes on the inputs of hardened blocks
# ----------------------------------------------------------------------------
# A repair since global route can have put a new cell on such an input, on
# a net of its own; each target whose net has no diode gets one here, in an
# incremental route of its own (see input_diodes.tcl).
source flow/scripts/input_diodes.tcl
if {[llength [input_diode_missing $level 0 1e6]] > 0} {
    global_route -start_incremental
    set before [snapshot_cells]
    puts "ECO input diodes placed [place_input_diodes $level eco_input_diode 0 1e6]"
    detailed_placement
    fix_input_diodes
    check_placement -verbose
    global_connect
    reroute_changed $before input_diodes
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A diode goes beside each violating input, inside an incremental route of
# its own, so that only the diodes' nets are routed again.
proc antenna_pins {report} {
    set found {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
            continue
        }
        if {[string match *VIOLATED* $line]} {
            dict set found [list $inst $pin] $net
        }
    }
    close $file
    return $found
}

set violations [check_antennas -report_file $reports/6_eco_paths_antenna.rpt]
puts "ROUTE antenna violations $violations"
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    global_route -start_incremental
    set before [snapshot_cells]
    set diodes 0
    dict for {key net_name} [antenna_pins $reports/6_eco_paths_antenna.rpt] {
        lassign $key inst_name pin_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            puts "ECO antenna pin not found: $inst_name/$pin_name on $net_name"
            continue
        }
        set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] [free_name eco_diode]]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    puts "ECO diodes placed $diodes in round $round"
    detailed_placement
    check_placement -verbose
    global_connect
    reroute_changed $before antenna$round
    set violations [check_antennas -report_file $reports/6_eco_paths_antenna.rpt]
    puts "ROUTE antenna violations $violations after round $round"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Each net into a hardened block's gates keeps a diode, or the stage keeps
# its database for diagnosis only and stops.
if {[check_input_diodes $level] > 0} {
    save_stage $level 6_final_unchecked
    error "nets at inputs of hardened blocks without a diode"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
save_stage $level 6_final
write_def $build_dir/$level/6_final.def
write_verilog $build_dir/$level/6_final.v
extract_routed $build_dir/$level/6_final.spef
read_routed_parasitics $build_dir/$level/6_final.spef
report_clock_arrivals clk
if {$level eq "hillas_tile"} {
    lassign [::clock_arrival::measure clk] name pins means
    set file [open $build_dir/$level/clock_insertion.txt w]
    dict for {corner time} $means {
        puts $file [format "%s %.4f" $corner [expr {$time * 1e9}]]
    }
    close $file
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "ROUTE slew violations [sta::max_slew_violation_count]"
puts "ROUTE capacitance violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_electrical.rpt
report_cell_figures 6_eco_paths
