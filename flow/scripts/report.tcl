# ============================================================================
# report.tcl
# Timing, area and electrical reports of a stage
# ============================================================================

source flow/scripts/hillas_open.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
open_stage $level $stage
set reports $build_dir/$level/reports
file mkdir $reports

estimate_parasitics -placement
report_cell_figures $stage

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/${stage}_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# ----------------------------------------------------------------------------
# Functional timing
# ----------------------------------------------------------------------------
# The flow times shift paths too; with scan_en held low, as sign-off's
# functional mode holds it, only the functional paths remain.
set_case_analysis 0 [get_ports scan_en]
puts "functional:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_func.rpt
report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 > $reports/${stage}_setup_func_ends.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
report_design_area
