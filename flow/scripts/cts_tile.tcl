# ============================================================================
# cts_tile.tcl
# Tile clock tree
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
place_gates_at_sinks u_queue.*
detailed_placement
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
reattach_stray_sinks 8 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals clk

# The gated branches are rebuilt in a session of their own, because the
# timing graph kept pins of the tree's destroyed buffers and repair_design
# then stopped on a segmentation fault.
save_stage $level 4_cts_tree
