# ============================================================================
# grt.tcl
# Global route, antenna repair and timing repair
# ============================================================================

source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
open_stage $level 4_cts_balanced
set reports $build_dir/$level/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------
source flow/$level/stage_settings.tcl
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Grid via pads
# ----------------------------------------------------------------------------
# The top's grid drops from TopMetal1 to Metal4 through small Metal5 pads,
# and the router placed signal vias 0.195 um from the pads' via enclosure,
# under the kit's 0.21 um (M5.b). Each pad gets a routing obstruction that
# reaches past the enclosure by the spacing.
if {$level eq "hillas_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set reach [expr {round(0.36 * $dbu)}]
    set largest [expr {round(5.0 * $dbu)}]
    set pads 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal5} {
                    continue
                }
                if {[$box getDX] > $largest || [$box getDY] > $largest} {
                    continue
                }
                odb::dbObstruction_create $block $metal5 \
                    [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
                incr pads
            }
        }
    }
    puts "CHECK grid via pads kept clear on Metal5: $pads"
}

# ----------------------------------------------------------------------------
# Diodes on the inputs of hardened blocks
# ----------------------------------------------------------------------------
# The placement stage placed most of them. Those that the clock tree and
# its repairs left without one, the clock ports' among them, get one here,
# before the first global route, so that every route reaches them (see
# input_diodes.tcl); the routed ECO adds any that later repairs left out.
source flow/scripts/input_diodes.tcl
puts "CHECK input diodes placed [place_input_diodes $level input_diode_grt]"
detailed_placement
puts "CHECK input diodes held in place [fix_input_diodes]"
check_placement -verbose
check_input_diodes $level

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The top's placement left 77 overflowing edges of 1.85 million in a few
# spots, at 37 % usage, which a hundred extra iterations did not clear. The
# top hands them to the detailed router, and the log keeps the figure.
set congestion {}
set iterations 100
if {$level eq "hillas_top"} {
    set congestion {-allow_congestion}
    set iterations 20
}
global_route -congestion_iterations $iterations -verbose {*}$congestion \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair on route parasitics
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
# Sizing only: new buffers here string into chains on single paths, and
# removing them once the routes exist crashed remove_buffers (signal 11).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
# The incremental global route takes no congestion report (see final.tcl).
global_route -end_incremental {*}$congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# At the top the reroutes of antenna repair ran through the overflowing
# spots for over half an hour, so its antennas are left to the route and
# final stages, which repair them on the detailed routes.
if {$level ne "hillas_top"} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_arrivals clk
if {$level eq "hillas_top"} {
    report_clock_arrivals cfg_clk
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_cell_figures 5_1_grt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

save_stage $level 5_1_grt
