# SRAM CLOCK LEAD
# The SRAM clock pins lead their bank registers by macro_clock_lead at the
# slow corner, on the mean over the SRAMs. Where the lead is short, buffers
# go in ahead of the registers' tree, and where it is long, ahead of the
# SRAM tree. The bank registers of an SRAM are those that read its outputs
# or write its inputs.
proc sram_bank_clocks {} {
  set bank_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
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
  return $bank_clocks
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {clock_arrival [get_pins $pin] slow}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Lead of each SRAM over its bank registers, and the mean over all
proc sram_leads {bank_clocks} {
  set leads {}
  dict for {name clocks} $bank_clocks {
    dict set leads $name [expr {[mean_arrival $clocks] - [mean_arrival [list $name/A_CLK $name/B_CLK]]}]
  }
  return $leads
}

proc mean_lead {bank_clocks} {
  set leads [dict values [sram_leads $bank_clocks]]
  return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}

# The SRAM tree hangs from the clock port's net by sram_clock_root and the
# delay buffers ahead of it; every other load of that net starts the
# registers' tree. One more buffer goes in ahead of the named side.
proc delay_clock_side {side} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    set on_sram_side [expr {$name eq "sram_clock_root" || [string match sram_clock_delay* $name]}]
    if {$on_sram_side == ($side eq "sram") && ![$iterm isOutputSignal]} {
      lappend loads "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} {
    error "SRAM clock: no $side loads on the clock port's net"
  }
  set prefix [expr {$side eq "sram" ? "sram_clock_delay" : "clock_delay"}]
  insert_buffer -buffer_cell $::sram_clock_delay_buffer -load_pins [get_pins $loads] \
    -buffer_name $prefix -net_name $prefix
}

# Buffers that bring the mean lead within the tolerance of the schedule,
# on wires estimated anew after each one. The repair stage keeps a loop of
# its own, since it must route and extract after each buffer.
proc balance_sram_lead {bank_clocks {passes 8}} {
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set lead [mean_lead $bank_clocks]
    puts [format "SRAM clock: mean lead %.3f ns against %.3f ns scheduled, %d delay buffers added" \
      $lead $::macro_clock_lead $added]
    if {abs($lead - $::macro_clock_lead) <= $::sram_clock_lead_tolerance} {
      break
    }
    delay_clock_side [expr {$lead > $::macro_clock_lead ? "sram" : "registers"}]
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  return $added
}
