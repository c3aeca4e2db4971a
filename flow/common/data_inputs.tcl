# DATA INPUTS
# The block's input terms that carry data: signal inputs with a net, other
# than the ports on which a clock is defined.
proc data_input_terms {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] ni $clock_ports} {
      lappend terms $bterm
    }
  }
  return $terms
}
