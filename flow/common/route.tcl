set clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock_report.tcl
set stage $::env(STAGE)

# DETAILED ROUTE
set drc_report $build/$stage.drc.rpt
set route_limits {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_limits [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $drc_report -verbose 1 {*}$route_limits

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTER VIOLATIONS
# A route that leaves any violation is kept for study under another name.
set file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "router violations: $violations"
if {$violations > 0} {
  write_db $build/$stage.failed.odb
  error "detailed route left $violations violations, see $drc_report"
}
check_antennas -report_file $build/$stage.antenna.rpt

source flow/common/parasitics.tcl
report_clock_arrivals
source flow/common/report.tcl
source flow/common/save.tcl
