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

proc mean_arrival {pins {corner slow}} {
  set times [lmap pin $pins {clock_arrival [get_pins $pin] $corner}]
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

# The core's tree starts at the idle gate's output, where a design has one,
# and the SRAM tree branches from there so that it stops with the gate.
proc sram_clock_source_net {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $::idle_gate_instance [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return [[$block findBTerm clk] getNet]
}

# The SRAM and block trees hang from the source net by their roots
# (sram_clock_root, block_clock_root) and the delay buffers ahead of them,
# and every other load of that net starts the registers' tree.
proc clock_side_of {name} {
  foreach tree {sram block} {
    if {$name eq "${tree}_clock_root" || [string match ${tree}_clock_delay* $name]} {
      return $tree
    }
  }
  return registers
}

# One side is delayed against the others. Where each other side has a
# delay buffer at the source net, one of those goes instead, since a buffer
# left on every side only adds to the insertion delay.
proc delay_clock_side {side} {
  set source_net [sram_clock_source_net]
  set loads {}
  set others {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set load_side [clock_side_of [$inst getName]]
    if {$load_side eq $side} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      dict lappend others $load_side $inst
    }
  }
  if {[llength $loads] == 0} {
    error "SRAM clock: no $side loads on [$source_net getName]"
  }
  set delays {}
  dict for {other insts} $others {
    set delay NULL
    foreach inst $insts {
      if {[string match *clock_delay* [$inst getName]]} {
        set delay $inst
      }
    }
    if {$delay eq "NULL"} {
      set delays {}
      break
    }
    lappend delays $delay
  }
  if {[llength $delays] > 0} {
    foreach delay $delays {
      set output [[$delay findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $source_net
        }
      }
      puts "SRAM clock: [$delay getName] taken out, in place of a delay ahead of the $side side"
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
    }
    return
  }
  set prefix [expr {$side eq "registers" ? "clock_delay" : "${side}_clock_delay"}]
  insert_buffer -buffer_cell $::sram_clock_delay_buffer -load_pins [get_pins $loads] \
    -buffer_name $prefix -net_name $prefix
}

# Buffers that bring the mean lead within the tolerance of the schedule.
# Placed wires are estimated anew after each buffer. On routed wires, given
# the router's violation report, the buffer's nets are routed and the wires
# extracted before the lead is measured again.
proc balance_sram_lead {bank_clocks {passes 8} {drc_report ""}} {
  set routed [expr {$drc_report ne ""}]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set lead [mean_lead $bank_clocks]
    puts [format "SRAM clock: %s lead %.3f ns against %.3f ns scheduled, %d delay buffers added" \
      [expr {$routed ? "routed mean" : "mean"}] $lead $::macro_clock_lead $added]
    if {abs($lead - $::macro_clock_lead) <= $::sram_clock_lead_tolerance} {
      break
    }
    if {$routed} {
      global_route -start_incremental
    }
    delay_clock_side [expr {$lead > $::macro_clock_lead ? "sram" : "registers"}]
    incr added
    detailed_placement
    if {$routed} {
      global_route -end_incremental
      detailed_route -output_drc $drc_report -verbose 1
      uplevel #0 source flow/common/parasitics.tcl
    } else {
      estimate_parasitics -placement
    }
  }
  return $added
}

# Mean arrival of the blocks' registers, behind their pins, less that of
# this level's registers, at the slow corner
proc block_offset {block_pins registers} {
  set blocks [expr {[mean_arrival $block_pins] + [block_insertion slow]}]
  return [expr {$blocks - [mean_arrival $registers]}]
}

# Delay buffers ahead of the later side until the offset is within the
# tolerance. Each pass adds as many as the offset needs at 0.2 ns a buffer.
# On global routes, each pass's nets are routed before the offset is
# measured again. A delay buffer moves the offset by more than twice the
# tolerance, so an offset that has just changed sign within twice the
# tolerance is as close as a buffer can bring it.
proc balance_blocks {block_pins registers {routed 0} {passes 8}} {
  set last_offset 0.0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set offset [block_offset $block_pins $registers]
    puts [format "block clock: block registers %+.3f ns from this level's registers" $offset]
    if {abs($offset) <= $::block_clock_tolerance} {
      return
    }
    if {$offset * $last_offset < 0 && abs($offset) <= 2 * $::block_clock_tolerance} {
      return
    }
    set last_offset $offset
    if {$routed} {
      global_route -start_incremental
    }
    set count [expr {max(1, int(abs($offset) / 0.2))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_clock_side [expr {$offset > 0 ? "registers" : "block"}]
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  error [format "block clock: block registers still %+.3f ns from this level's registers" [block_offset $block_pins $registers]]
}

# Clock pins of the hardened blocks, by query
proc block_clock_pin_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      lappend names "[$inst getName]/$::block_clock_pin"
    }
  }
  return $names
}
