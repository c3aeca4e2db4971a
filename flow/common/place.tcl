source flow/common/load.tcl
source flow/common/padding.tcl
source flow/common/bank_registers.tcl
source flow/common/spares.tcl
source flow/common/tie_share.tcl

# SCAN CHAINS
# Stitched by location, now that global placement has put each flop near its logic.
set scan_domains [dict get {eq_lane {clk {0 7}} nutria_demod {clk {0 13} hclk {14 15}}} $::env(TOP)]
# The top's LLR stage interleaves the bits of its 15 gated entries, so that
# tiles of 50 um held about one flop of each entry and every other step of
# a chain changed branch (1,049 steps and 1,122 hold cells in release 1.2).
# Tiles of about 100 um there give each entry a few flops in a row.
set scan_gate_grid [dict get {eq_lane 64 nutria_demod 32} $::env(TOP)]
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
# An input that buffer_ports leaves unbuffered, such as a reset under case
# analysis, gets its buffer by hand.
estimate_parasitics -placement
buffer_ports
source flow/common/port_buffers.tcl
if {$::env(TOP) eq "eq_lane"} {
  source flow/common/port_diodes.tcl
}
repair_design
detailed_placement

# SETUP REPAIR
# Slew and load are repaired once more, since setup repair can leave long
# nets to the SRAM pins that break the macro's input slew limit.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
improve_placement
check_placement -verbose

source flow/common/report.tcl
source flow/common/save.tcl
