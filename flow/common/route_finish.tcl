# FINISHING A ROUTED STAGE
# The route and repair stages end alike. They set violations, drc_report and
# route_failure, the start of the message with which a layout that keeps
# router violations stops the stage.

# BLOCK PIN LANDINGS
# Wires that stand beside a narrow block pin are listed, for the rule decks
# to judge. The block's abstract shows its own metal beside each pin, so the
# router should leave none.
if {$violations == 0} {
  source flow/common/pin_landings.tcl
  puts "block pin landings: [llength [misaligned_block_pin_nets]] nets beside their pins"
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
