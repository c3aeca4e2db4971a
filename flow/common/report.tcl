# TIMING REPORT
set report $build/$::env(STAGE)
if {![info exists parasitics_ready]} {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3 > $report.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_design_area
source flow/common/hold_repair.tcl
report_hold_cells
source flow/common/area.tcl
