set clock_tree_built 1
source flow/common/load.tcl
source flow/common/padding.tcl
source flow/common/clock_report.tcl
source flow/common/hold_repair.tcl

# CAPACITY
# The reserved Metal5 tracks stay blocked by the obstructions of the grid stage.
dict for {layer adjustment} $routing_adjustments {
  if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# Clock nets above the leaves keep to the trunk layers.
set_routing_layers -signal [expr {$::env(TOP) eq "eq_lane" ? $signal_layers : $top_signal_layers}] -clock $clock_trunk_layers
source flow/common/clock_layers.tcl
global_route -congestion_report_file $build/7_grt.congestion.rpt -verbose

# ALWAYS-ON REGISTERS AND BLOCKS ON GLOBAL ROUTES
# The long branches below the idle gate slow down more on routed wires than
# the short ones of the always-on registers and of the blocks' own tree,
# which then fall early again.
estimate_parasitics -global_routing
source flow/common/sram_clock_balance.tcl
source flow/common/always_on_balance.tcl
if {[llength [block_clock_pin_names]] > 0} {
  lassign [clock_sinks clk] register_pins macros blocks
  balance_blocks [block_clock_pin_names] [lmap pin $register_pins {get_full_name $pin}] 1
}
balance_always_on 1

# REPAIR ON GLOBAL ROUTES
# Changed nets are routed again when the session of edits ends.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $routed_setup_margins $::env(TOP)]
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
source flow/common/scan_enable_split.tcl
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPAIR AFTER REROUTING
# Nets that the reroute leads round crowded areas can break slew limits again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $routed_setup_margins $::env(TOP)]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set parasitics_ready 1
report_clock_arrivals
source flow/common/report.tcl
source flow/common/save.tcl
