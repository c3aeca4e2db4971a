# FINISHING A ROUTED STAGE
# The route and repair stages end alike. They set violations, drc_report and
# route_failure, the start of the message with which a layout that keeps
# router violations stops the stage.

# BLOCK PIN LANDINGS
# Nets whose wire stands beside a narrow block pin are routed once more from
# their guides, which put most of them on the pin. Those left are listed;
# the rule decks judge whether their step breaks a spacing rule.
if {$violations == 0} {
  source flow/common/pin_landings.tcl
  set landings [misaligned_block_pin_nets]
  if {[llength $landings] > 0} {
    puts "block pin landings: [llength $landings] nets routed again"
    foreach net $landings {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_report -verbose 1
    check_routes $drc_report
    set violations [router_violations $drc_report]
    puts "block pin landings: [llength [misaligned_block_pin_nets]] nets left beside their pins"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTER VIOLATIONS
# A layout that keeps any violation is saved for study under another name.
puts "router violations: $violations"
if {$violations > 0} {
  write_db $build/$stage.failed.odb
  write_def $build/$stage.failed.def
  error "$route_failure $violations violations, see $drc_report"
}
check_antennas -report_file $build/$stage.antenna.rpt

source flow/common/parasitics.tcl
report_clock_arrivals
source flow/common/report.tcl
source flow/common/save.tcl
