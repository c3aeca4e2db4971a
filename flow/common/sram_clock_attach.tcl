# SRAM CLOCK SCHEDULE
# The SRAM clock pins get a tree of their own, branched from the clock port
# ahead of the registers' tree, and delay buffers ahead of one tree or the
# other then give the planned lead.
if {[llength $sram_clock_pins] == 0} {
  return
}
set block [ord::get_db_block]
set port_net [[lindex [$block findBTerm clk] 0] getNet]
set register_roots [lmap iterm [$port_net getITerms] {$iterm getInst}]

source flow/common/sram_clock_balance.tcl
set bank_clocks [sram_bank_clocks]

# SRAM tree
set root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm X] connect $sram_net
$root setLocation {*}[[lindex $register_roots 0] getLocation]
$root setPlacementStatus PLACED
foreach {iterm net_name} $sram_clock_pins {
  $iterm connect $sram_net
}
detailed_placement
# No non-default rule, as in the registers' tree: its doubled spacing leaves
# one Metal5 track in four between the reserved tracks, and the router then
# ran the trunks on Metal4 against its direction, under the straps on Metal3.
clock_tree_synthesis -clk_nets sram_clock {*}[clock_tree_skew_bound $sram_clock_max_skew] -sink_clustering_size 2 \
  -buf_list $sram_clock_buffers -apply_ndr none
detailed_placement

estimate_parasitics -placement
balance_sram_lead $bank_clocks
dict for {name lead} [sram_leads $bank_clocks] {
  puts [format "SRAM clock: %s leads its %d bank registers by %.3f ns" $name [llength [dict get $bank_clocks $name]] $lead]
}
