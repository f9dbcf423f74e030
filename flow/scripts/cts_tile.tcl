# ============================================================================
# cts_tile.tcl
# Tile clock tree, timing and hold repair
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/clock_nets.tcl
set level hillas_tile
open_stage $level 3_place
set reports $build_dir/$level/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most eight sinks. Buffers 200 um apart on the upper levels gave 1.36 ns
# of insertion at the slow corner, against 1.62 ns at 100 um.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets
split_clock_fanout 8
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $level

# Halo and chain inputs come from a neighbour's register across a channel.
# The flow repairs their hold against 0.05 ns more than the budget, which
# with the neighbour's clock-to-output covers the derate on the trunk and
# on both tile trees that the neighbours do not share.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -0.05 [get_ports {west_in_* east_in_* chain_in_*}]

estimate_parasitics -placement
report_clock_arrivals clk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.06

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals clk
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_cell_figures 4_cts
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $reports/4_cts_hold.rpt

save_stage $level 4_cts
