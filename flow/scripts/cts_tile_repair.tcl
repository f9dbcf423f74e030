# ============================================================================
# cts_tile_repair.tcl
# Tile gated branches, timing and hold repair
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/clock_nets.tcl
set level hillas_tile
open_stage $level 4_cts_tree
set reports $build_dir/$level/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
rebuild_gated_branches u_queue.* 8
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
remove_gate_pads u_queue.* 0.05e-9
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The stage opens with propagated clocks, so port delays count from the
# mean clock arrival at the registers.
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
source flow/$level/stage_settings.tcl
set_dont_use $hold_dont_use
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
