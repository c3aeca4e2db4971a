# SRAM CLOCK SCHEDULE
# The SRAM clock pins get a tree of their own, branched from the clock port
# ahead of the registers' tree. Where that tree alone does not give the
# planned lead over the bank registers, buffers go in ahead of the
# registers' tree until it does. The bank registers of an SRAM are those
# that read its outputs or write its inputs.
if {[llength $sram_clock_pins] == 0} {
  return
}
set block [ord::get_db_block]
set port_net [[lindex [$block findBTerm clk] 0] getNet]
set register_roots [lmap iterm [$port_net getITerms] {$iterm getInst}]

set sram_insts {}
foreach {iterm net_name} $sram_clock_pins {
  set inst [$iterm getInst]
  if {$inst ni $sram_insts} {
    lappend sram_insts $inst
  }
}

# Bank registers of each SRAM
set bank_clocks {}
foreach inst $sram_insts {
  set name [$inst getName]
  set outputs [get_pins "$name/A_DOUT* $name/B_DOUT*"]
  set inputs [get_pins "$name/A_DIN* $name/B_DIN* $name/A_ADDR* $name/B_ADDR* $name/A_BM* $name/B_BM*"]
  set clocks {}
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend clocks [get_full_name $clock_pin]
    }
  }
  if {[llength $clocks] == 0} {
    error "SRAM clock: no bank registers found for $name"
  }
  dict set bank_clocks $name [lsort -unique $clocks]
}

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

proc mean_arrival {pins} {
  set times [lmap pin $pins {clock_arrival [get_pins $pin] slow}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_lead {} {
  global sram_insts bank_clocks
  set leads {}
  foreach inst $sram_insts {
    set name [$inst getName]
    set sram_arrival [mean_arrival [list $name/A_CLK $name/B_CLK]]
    dict set leads $name [expr {[mean_arrival [dict get $bank_clocks $name]] - $sram_arrival}]
  }
  return $leads
}

# Delay ahead of the registers' tree
set delay_buffers 0
for {set step 0} {$step < 8} {incr step} {
  estimate_parasitics -placement
  set leads [sram_lead]
  set lead [expr {[tcl::mathop::+ {*}[dict values $leads]] / [dict size $leads]}]
  puts [format "SRAM clock: mean lead %.3f ns with %d delay buffers" $lead $delay_buffers]
  if {$lead > $macro_clock_lead - $sram_clock_delay_step / 2} {
    break
  }
  set loads [lmap inst $register_roots {
    set pin [$inst findITerm A]
    expr {$pin eq "NULL" ? [continue] : "[$inst getName]/A"}
  }]
  set delay [insert_buffer -buffer_cell $sram_clock_delay_buffer -load_pins [get_pins $loads] \
    -buffer_name clock_delay -net_name clock_delay]
  set register_roots [list [$block findInst [get_full_name $delay]]]
  incr delay_buffers
  detailed_placement
}

estimate_parasitics -placement
dict for {name lead} [sram_lead] {
  puts [format "SRAM clock: %s leads its %d bank registers by %.3f ns" $name [llength [dict get $bank_clocks $name]] $lead]
}
