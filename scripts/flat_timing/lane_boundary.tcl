source scripts/flat_timing/load.tcl

# LANE PINS
# Pins on a clock net are left out, so that only data, reset and enable
# paths are counted. A hierarchical pin is judged by the cells on its net.
proc on_clock_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  foreach leaf [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
    if {[sta::is_clock $leaf]} {
      return 1
    }
  }
  return 0
}

set lane_inputs {}
foreach pin [get_pins -quiet -of_objects $lane_cells -filter "direction == input"] {
  if {![on_clock_net $pin]} {
    lappend lane_inputs $pin
  }
}
set lane_outputs [get_pins -quiet -of_objects $lane_cells -filter "direction == output"]
if {[llength $lane_inputs] == 0 || [llength $lane_outputs] == 0} {
  puts "$check: FAIL at $corner, [llength $lane_inputs] data inputs and [llength $lane_outputs] outputs on the lanes"
  exit 1
}
puts "lane pins: [llength $lane_inputs] inputs and [llength $lane_outputs] outputs on [llength $lane_cells] lanes, $mode"

# BOUNDARY PATHS
set side [dict get {max setup min hold} $::env(SIDE)]
set summary {}
foreach direction {into "out of"} pins [list $lane_inputs $lane_outputs] {
  set paths [find_timing_paths -path_delay $::env(SIDE) -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$check: FAIL at $corner, no constrained $side path $direction the lanes"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![string is double -strict $slack]} {
    puts "$check: FAIL at $corner, the $side slack $direction the lanes is '$slack'"
    exit 1
  }
  puts "\n$direction lanes, $mode"
  report_checks -path_delay $::env(SIDE) -through $pins -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3
  lappend summary "$direction lanes worst $side slack [format %.3f $slack] ns ($start -> $end)"
}
puts "lane boundary at $corner: [join $summary {, }], $mode"

# VERDICT
if {[llength $failures] > 0} {
  puts "$check: FAIL at $corner, [join $failures {, }]"
  exit 1
}
puts "$check: PASS at $corner"
