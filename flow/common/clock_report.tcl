# CLOCK ARRIVALS
# Latest arrival at each clock pin, by corner, read from the timer's arrival
# report. Registers of this level, SRAM clock pins and block clock pins are
# kept apart; a block's pins also get the insertion that its view states.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
  }
  return $late
}

proc clock_sinks {clock} {
  set registers {}
  set macros {}
  set blocks {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {![$master isBlock]} {
      lappend registers $pin
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
      lappend macros $pin
    } else {
      lappend blocks $pin
    }
  }
  return [list $registers $macros $blocks]
}

proc arrival_summary {pins corner {extra 0.0}} {
  set times [lmap pin $pins {expr {[clock_arrival $pin $corner] + $extra}}]
  set count [llength $times]
  if {$count == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [format "%d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" $count $low $high $mean [expr {$high - $low}]]
}

# Insertion inside a hardened block, from the max_clock_tree_path arc of its
# view, at the sharpest clock edge of the table.
proc block_insertion {corner} {
  set insertion 0.0
  foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp {max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\)\s*\{\s*values\("([-0-9.]+)[,"]} $text -> value]} {
      set insertion [expr {max($insertion, $value)}]
    }
  }
  return $insertion
}

proc report_clock_arrivals {} {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    lassign [clock_sinks $clock] registers macros blocks
    foreach corner {slow fast} {
      puts "$clock $corner registers: [arrival_summary $registers $corner]"
      if {[llength $macros] > 0} {
        puts "$clock $corner SRAM pins: [arrival_summary $macros $corner]"
      }
      if {[llength $blocks] > 0} {
        set insertion [block_insertion $corner]
        puts "$clock $corner block registers: [arrival_summary $blocks $corner $insertion] (insertion $insertion ns in the view)"
      }
    }
  }
  report_sram_margins
}

# Worst slacks at the SRAMs by corner: setup and hold at their inputs, which
# the clock schedule must keep without hold buffers, and the read paths
# from their clock pins to the bank registers.
proc worst_slack_at {side corner args} {
  with_output_to_variable text [list report_checks -path_delay $side -scene $corner {*}$args -format end -group_path_count 1]
  if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path at the SRAMs in the $corner corner"
  }
  return $slack
}

proc report_sram_margins {} {
  set inputs {}
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -filter "direction == input" [$inst getName]/*] {
      if {[string match *CLK [get_name $pin]]} {
        lappend clocks $pin
      } elseif {[get_property $pin slack_min] ne ""} {
        lappend inputs $pin
      }
    }
  }
  if {[llength $inputs] == 0} {
    return
  }
  foreach corner {slow fast} {
    puts [format "SRAM margins %s: input setup %.3f ns, input hold %.3f ns, read %.3f ns over %d inputs" $corner \
      [worst_slack_at max $corner -to $inputs] [worst_slack_at min $corner -to $inputs] \
      [worst_slack_at max $corner -from $clocks] [llength $inputs]]
  }
}
