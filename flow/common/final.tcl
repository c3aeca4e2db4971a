set clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock_report.tcl

# CHECKS
check_placement -verbose
set antenna_violations [check_antennas -report_file $build/9_final.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules, see $build/9_final.antenna.rpt"
}
source flow/common/scan_enable.tcl

# TIMING
source flow/common/parasitics.tcl
report_clock_arrivals
report_clock_min_period
source flow/common/report.tcl

# OUTPUTS
# The netlist leaves out fill, which has no logic.
write_verilog -remove_cells $fill_cells $build/9_final.v
source flow/common/save.tcl
