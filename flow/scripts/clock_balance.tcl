# ============================================================================
# clock_balance.tcl
# Gated clock branches balanced on route parasitics
# ============================================================================

source flow/scripts/hillas_open.tcl
source flow/scripts/clock_nets.tcl
set level $::env(LEVEL)
open_stage $level 4_cts

# The same layer capacities as the global route stage
set adjustments [dict get {
    hillas_tile {Metal2 0.65 Metal3 0.15 Metal4 0.15}
    hillas_top  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
} $level]
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The routes serve only as estimates here, so overflow is allowed and the
# extra iterations are few; the global route stage judges the overflow.
global_route -congestion_iterations 20 -allow_congestion -verbose
estimate_parasitics -global_routing
report_clock_arrivals clk

# Two passes, since a gate moved up can pass the mean in the second. The
# stage ends here, because repair in the same session stopped on an
# inconsistent parasitics state (EST-0104) once buffers had been removed.
foreach pass {1 2} {
    balance_gated_branches * 0.08e-9
    global_connect
    detailed_placement
    global_route -congestion_iterations 20 -allow_congestion
    estimate_parasitics -global_routing
    report_clock_arrivals clk
}

check_placement -verbose
save_stage $level 4_cts_balanced
