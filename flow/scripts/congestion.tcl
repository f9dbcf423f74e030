# ============================================================================
# congestion.tcl
# Global routing preview of a placed level
# ============================================================================

source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
open_stage $level $stage
set reports $build_dir/$level/reports
file mkdir $reports

# Metal2 is kept lightly loaded, because crowding it slowed detailed
# routing more than any other layer on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {$level eq "hillas_top" ? 0.3 : 0.5}]
set_global_routing_layer_adjustment Metal4 0.15
if {$level eq "hillas_top"} {
    set_global_routing_layer_adjustment Metal5 0.15
}
global_route -verbose -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
