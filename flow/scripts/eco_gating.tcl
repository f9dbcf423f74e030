# ============================================================================
# eco_gating.tcl
# Sizing ECO on clock gate enable paths and last misses
# ============================================================================

# repair_timing repairs data endpoints only, so a clock gate's enable path
# is left as placement made it: at the top, a sg13g2_nor4_1 drove 83 fF at
# 2.18 ns of slew into a collector gate, -0.36 ns at the slow corner. The
# cells of each failing enable cone are sized up one drive step on the
# routed database, and the changed nets are routed again.
source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
# The stage reads the database named by ECO_IN and writes the one named by
# ECO_OUT, each with its parasitics.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
open_stage $level $eco_in
read_routed_parasitics $build_dir/$level/$eco_in.spef
set reports $build_dir/$level/reports
set block [ord::get_db_block]
set db [ord::get_db]

report_worst_slack -max -digits 3

# The incremental route starts before any change, so that it sees every new
# net. A signal net left without wires by an earlier change is touched here,
# so that it is routed too.
remove_fillers
global_route -start_incremental
# A buffer whose output net has no wires is taken out again, its loads
# joined to its input, and the repair below places what it needs anew.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![string match sg13g2_dlygate* [[$buffer getMaster] getName]]} {
        continue
    }
    set input [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set wire [$input getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr unrouted
}
puts "ECO unrouted buffers taken out $unrouted"

# ----------------------------------------------------------------------------
# Failing gate enables
# ----------------------------------------------------------------------------
set enables {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set pin [sta::find_pin "[string map {\\ {}} [$gate getName]]/GATE"]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin slack_max] < 0.05} {
        lappend enables [$gate findITerm GATE]
    }
}
puts "ECO gate enables under 0.05 ns: [llength $enables]"

# ----------------------------------------------------------------------------
# Cone sizing
# ----------------------------------------------------------------------------
# Up to six logic levels behind each enable, stopping at registers, macros
# and the tile's pins. A cell gets the next drive of the same function.
proc stronger {master} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} [$master getName] -> stem drive]} {
        return ""
    }
    foreach step {2 4 8} {
        set candidate [[ord::get_db] findMaster $stem[expr {$drive * $step}]]
        if {$candidate ne "NULL" && [$candidate getWidth] <= 4 * [$master getWidth]} {
            return $candidate
        }
    }
    return ""
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set sized {}
foreach enable $enables {
    set pending [list [list [$enable getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $depth >= 6} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [dict exists $sized [$inst getName]]} {
            continue
        }
        set bigger [stronger $master]
        if {$bigger ne ""} {
            $inst swapMaster $bigger
            dict set sized [$inst getName] 1
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
}
puts "ECO cells sized up [dict size $sized]"

# The last slew, capacitance and hold misses of the final stage, on the
# same extracted wires
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.02

# ----------------------------------------------------------------------------
# Placement and route of the changes
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
set touched {}
foreach inst [$block getInsts] {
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
puts "ECO nets rerouted [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
# Antennas are only counted here: a repair's reroute gave the detailed router
# congested guides at the top (DRT-0352).
puts "ROUTE antenna violations [check_antennas -report_file $reports/6_eco_antenna.rpt]"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage $level $eco_out
extract_routed $build_dir/$level/$eco_out.spef
read_routed_parasitics $build_dir/$level/$eco_out.spef
report_clock_arrivals clk
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "ROUTE slew violations [sta::max_slew_violation_count]"
puts "ROUTE capacitance violations [sta::max_capacitance_violation_count]"
report_cell_figures 6_eco
