set clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock_report.tcl
source flow/common/violations.tcl
source flow/common/clock_layers.tcl
set stage $::env(STAGE)

# DETAILED ROUTE
# A call that leaves violations is followed by another, which goes on from
# its wires; on the top the second call cleared what crowding over the
# SRAMs left.
set drc_report $build/$stage.drc.rpt
set route_limits {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_limits [route_time_limit $::env(ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $drc_report -verbose 1 {*}[route_nets_first $trunk_nets] {*}$route_limits
set violations [router_violations $drc_report]
for {set call 2} {$violations > 0 && $call <= $route_calls && $route_limits eq ""} {incr call} {
  puts "router violations: $violations, route call $call"
  detailed_route -output_drc $drc_report -verbose 1
  set violations [router_violations $drc_report]
}

# Markers that the calls leave, such as shorts of wide TopMetal1 wires at
# the SRAM row edges, are mended in place where possible.
if {$violations > 0 && $route_limits eq ""} {
  mend_route_markers
  check_routes $drc_report
  set violations [router_violations $drc_report]
}

set route_failure "detailed route left"
source flow/common/route_finish.tcl
