# ============================================================================
# final.tcl
# Timing repair on extracted parasitics and final views
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/clock_nets.tcl
set level $::env(LEVEL)
open_stage $level 5_2_route
read_spef $build_dir/$level/5_2_route.spef
set reports $build_dir/$level/reports
file mkdir $reports

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Global route underrates the load of the widest nets, so paths are repaired
# again on the routed wires. The margin of 0.6 ns covers the difference
# between this extraction and sign-off's slow corner (-0.89 against -1.46 ns
# on the tile's worst path). Cells that change or move lose their wires and
# are routed again; all others keep theirs.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
split_clock_fanout 8
# The slew margin of 30 % covers the load of the antenna diodes placed after
# this repair and the difference to sign-off's extraction (2.564 against
# 2.507 ns on a diode net at a margin of 10 %).
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.6 -repair_tns 100
repair_timing -hold -hold_margin 0.05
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
global_route -end_incremental
detailed_route \
    -output_drc $reports/6_final_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas after the repair route
# ----------------------------------------------------------------------------
# Rerouted nets can break the ratio again, so diodes are added and the
# changed nets routed once more, for at most three rounds, before the fill.
set violations [check_antennas -report_file $reports/6_final_antenna.rpt]
puts "ROUTE antenna violations $violations"
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route \
        -output_drc $reports/6_final_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set violations [check_antennas -report_file $reports/6_final_antenna.rpt]
    puts "ROUTE antenna violations $violations after round $round"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $level 6_final
write_def $build_dir/$level/6_final.def
write_verilog $build_dir/$level/6_final.v

extract_routed $build_dir/$level/6_final.spef
read_spef $build_dir/$level/6_final.spef
report_clock_arrivals clk

# The tile's mean insertion at each corner, which the top's tree is balanced to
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
report_cell_figures 6_final
report_design_area
