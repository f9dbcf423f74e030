# ============================================================================
# clock_balance_top.tcl
# Top gated branches balanced on route parasitics
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/clock_nets.tcl
source flow/scripts/clock_taps.tcl
set level hillas_top
open_stage $level 4_cts

# Layer capacities of the global route stage
source flow/$level/stage_settings.tcl
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The routes serve only as estimates here, so overflow is allowed and the
# extra iterations are few; the global route stage judges the overflow.
global_route -congestion_iterations 20 -allow_congestion -verbose
estimate_parasitics -global_routing
report_clock_arrivals clk
report_block_clock estimate

# The block's skew limit is 0.8 ns after routing, and routing has added up
# to 0.1 ns to the latest branches, so the target here is 0.68 ns. One pass:
# a second one moved 35 more gates onto the same upper nets, whose added
# load made the latest branch 0.18 ns later (0.64 to 0.82 ns of skew). The
# stage ends here, because repair in the same session stopped on an
# inconsistent parasitics state (EST-0104) once buffers had been removed.
balance_gated_taps * 0.08e-9 0.68e-9 300
global_connect
detailed_placement
global_route -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
report_clock_arrivals clk
report_block_clock balanced

check_placement -verbose
save_stage $level 4_cts_balanced
