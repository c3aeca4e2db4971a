# CLOCK TRUNK LAYERS
# Clock nets that drive tree cells or a block's clock pin keep to the trunk
# layers. The router's own clock range leaves out every net that also
# reaches a register, so the nets are named one by one.
proc clock_net_drives_tree {net} {
  set tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {[$master isBlock]} {
      set tree 1
    } elseif {$pin ne "" && ![get_property $pin is_register_clock] && [$master getType] ne "CORE_ANTENNACELL"} {
      set tree 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend ::clock_nets_pending [$output getNet]
        }
      }
    }
  }
  return $tree
}

set block [ord::get_db_block]
set clock_nets_pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend clock_nets_pending [$term getNet]
    }
  }
}
set trunk_nets {}
array unset clock_net_seen
while {[llength $clock_nets_pending] > 0} {
  set net [lindex $clock_nets_pending 0]
  set clock_nets_pending [lrange $clock_nets_pending 1 end]
  if {[info exists clock_net_seen($net)]} {
    continue
  }
  set clock_net_seen($net) 1
  if {[clock_net_drives_tree $net]} {
    lappend trunk_nets [$net getName]
  }
}
keep_nets_on_layers $clock_trunk_layers $trunk_nets
puts "clock trunks: [llength $trunk_nets] nets on $clock_trunk_layers"

# Trunk nets with a shape on Metal1 to Metal3 that lies farther than a stub
# from every pin of the net. A net that the SRAM lead's balance has taken
# out since the list was made is passed over.
proc nets_with_long_clock_stubs {net_names stub_length} {
  set block [ord::get_db_block]
  set stub [expr {round($stub_length * [$block getDbUnitsPerMicron])}]
  set trunk_level [[[[ord::get_db] getTech] findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
  set found {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] >= $trunk_level} {
        continue
      }
      set near 0
      foreach pin $pins {
        if {$x0 >= [$pin xMin] - $stub && $y0 >= [$pin yMin] - $stub && $x1 <= [$pin xMax] + $stub && $y1 <= [$pin yMax] + $stub} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# A trunk net between two cells in adjacent rows, such as a clock gate and
# the root buffer of its tree, can keep a Metal2 jog from pin to pin that no
# route call takes up to Metal4. Its one load is moved beside the driver, on
# the side of the driving pin, for the legalizer to settle, and its wires
# are then drawn anew. Returns the cells moved.
proc gather_clock_stub_loads {nets} {
  set moved {}
  foreach net $nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    set source [$driver getInst]
    if {![[$load getMaster] isCore] || [$load getPlacementStatus] ni {PLACED}} {
      continue
    }
    set source_box [$source getBBox]
    set pin_box [$driver getBBox]
    set width [[$load getMaster] getWidth]
    if {[$pin_box xMin] + [$pin_box xMax] > [$source_box xMin] + [$source_box xMax]} {
      set x [$source_box xMax]
    } else {
      set x [expr {[$source_box xMin] - $width}]
    }
    $load setOrient [$source getOrient]
    $load setLocation $x [$source_box yMin]
    lappend moved $load
    puts [format "clock trunk stubs: %s placed beside %s for net %s" [$load getName] [$source getName] [$net getName]]
  }
  return $moved
}
