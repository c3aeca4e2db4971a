# The lanes are timed flat here, whatever VIEW_LEF and VIEW_LIB hold.
unset -nocomplain ::env(VIEW_LEF) ::env(VIEW_LIB)
source scripts/flat_timing/load.tcl

# SLACK
# Setup and recovery are judged at the slow corner, hold and removal at the
# fast one, each in a session of its own as sign-off times them.
set side [dict get {max setup min hold} $::env(SIDE)]
with_output_to_variable worst_text [list report_worst_slack -$::env(SIDE) -digits 3]
with_output_to_variable total_text [list report_tns -$::env(SIDE) -digits 3]
if {![regexp {worst slack \S+ (\S+)} $worst_text -> worst] || ![string is double -strict $worst]
    || ![regexp {tns \S+ (\S+)} $total_text -> total] || ![string is double -strict $total]} {
  puts "$check: FAIL at $corner, no constrained $side path, or the slack report was not understood"
  puts "$worst_text\n$total_text"
  exit 1
}
report_checks -path_delay $::env(SIDE) -group_path_count 5 -fields {slew cap fanout} -digits 3
puts "$side at $corner: worst slack $worst ns, total negative slack $total ns, flat over the top and [llength $lanes] lanes"
if {$worst < 0} {
  lappend failures "$side slack $worst ns"
}

# CLOCK GATES
# The gates' enables are few among the endpoints, so their worst paths are
# reported apart. A design without a gate cell means the netlists are not
# the gated ones.
set gate_cells [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == GATE"]
if {[llength $gate_enables] == 0} {
  lappend failures "no clock gate enable found"
} else {
  set gate_paths [find_timing_paths -path_delay $::env(SIDE) -to $gate_enables -group_path_count 1 -sort_by_slack]
  if {[llength $gate_paths] == 0} {
    lappend failures "no constrained $side path to a clock gate enable"
  } else {
    report_checks -path_delay $::env(SIDE) -to $gate_enables -group_path_count 3 -digits 3
    set gate_worst [format %.3f [get_property [lindex $gate_paths 0] slack]]
    puts "clock gates at $corner: [llength $gate_enables] enables, worst $side slack $gate_worst ns at [get_full_name [get_property [lindex $gate_paths 0] endpoint]]"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "$check: FAIL at $corner, [join $failures {, }]"
  exit 1
}
puts "$check: PASS at $corner, $side slack $worst ns"
