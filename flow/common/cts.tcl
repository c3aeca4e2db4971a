source flow/common/load.tcl
source flow/common/padding.tcl
source flow/common/clock_report.tcl
source flow/common/hold_repair.tcl

# ROUTER SETTINGS
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# IDLE GATE
# The idle gate goes to the row nearest the clock pin, so that its clock
# pin is early and the whole core tree is built below it. Once legalized it
# is fixed there: the timing repair moves cells off the rails that sag
# most, and in one layout it took the gate 900 um into the core, with the
# core's whole tree behind it.
set block [ord::get_db_block]
set idle_gates {}
foreach inst [$block getInsts] {
  if {![string match $idle_gate_instance [$inst getName]] || ![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], [$pin_box xMin])}]
  set y [expr {min(max([$core yMin], [$pin_box yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend idle_gates $inst
  puts "idle gate: [$inst getName] moved beside the clock pin"
}
detailed_placement
foreach inst $idle_gates {
  $inst setPlacementStatus FIRM
}

# CLOCK TREE
# Nets above the leaves keep to Metal4 and Metal5. Leaf nets may use the
# lower layers to reach the register pins.
set_routing_layers -clock $clock_trunk_layers
source flow/common/sram_clock_detach.tcl
source flow/common/sram_clock_balance.tcl
source flow/common/always_on_balance.tcl
clock_tree_synthesis {*}[clock_tree_skew_bound $clock_max_skew] -sink_clustering_size $clock_cluster_size -apply_ndr none
detailed_placement

# IDLE GATE AT THE ROOT
# The tree builder takes the idle gate for one more sink of the port's tree
# and hangs it from a leaf, four buffers and 0.94 ns below the port in
# release 1.1, which the whole core tree then carries. The gate's clock pin
# moves to the port's own net. The always-on registers, which stay on the
# leaves, are balanced to the core below.
set idle_gate [idle_gate_inst]
if {$idle_gate ne "NULL"} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set gate_clock [$idle_gate findITerm CLK]
  set leaf_net [$gate_clock getNet]
  if {$leaf_net ne $port_net} {
    $gate_clock disconnect
    $gate_clock connect $port_net
    puts "idle gate: clock pin moved from [$leaf_net getName] to [$port_net getName]"
    if {[llength [$leaf_net getITerms]] == 1} {
      set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
      puts "idle gate: [$leaf_buffer getName] drives nothing now and goes"
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/sram_clock_attach.tcl
balance_always_on

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again, so that port delays count from the
# registers' mean clock arrival.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP AND HOLD REPAIR
# Hold is met at the fast corner with margin, which the SRAM inputs need.
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $routed_setup_margins $::env(TOP)]
repair_hold $hold_margin
source flow/common/scan_enable_split.tcl
detailed_placement

# TIES AGAIN
# The repairs and legalizations since the place stage have moved some tied
# cells into other rows, so the ties are shared again from where the cells
# now stand.
source flow/common/tie_share.tcl
detailed_placement
check_placement -verbose

source flow/common/scan_enable.tcl
report_clock_arrivals
source flow/common/report.tcl
source flow/common/save.tcl
