# PIN METAL IN THE ABSTRACT
# Wire of a pin's own net that lands on the pin comes out as an
# obstruction, which the top's router then keeps away from that same pin.
# Where an obstruction overlaps a pin, the part within the pin moves into
# the pin's port, a gap of the layer's spacing all round the pin is left
# open, and the rest stays an obstruction. Metal of another net can't lie
# in that gap, since it would break the spacing to the pin, and a wire that
# lands on the pin's inner end keeps its spacing to the obstruction.
proc box {x1 y1 x2 y2} {
  return [list [format %.3f $x1] [format %.3f $y1] [format %.3f $x2] [format %.3f $y2]]
}

proc split_at_pin {piece pin_box gap abutting} {
  lassign $piece x1 y1 x2 y2
  lassign $pin_box px1 py1 px2 py2
  set gx1 [expr {$px1 - ("west" in $abutting ? 0 : $gap)}]
  set gy1 [expr {$py1 - ("south" in $abutting ? 0 : $gap)}]
  set gx2 [expr {$px2 + ("east" in $abutting ? 0 : $gap)}]
  set gy2 [expr {$py2 + ("north" in $abutting ? 0 : $gap)}]
  if {!($x1 < $gx2 && $gx1 < $x2 && $y1 < $gy2 && $gy1 < $y2)} {
    return {}
  }
  set middle {}
  if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
    set middle [box [expr {max($x1, $px1)}] [expr {max($y1, $py1)}] [expr {min($x2, $px2)}] [expr {min($y2, $py2)}]]
  }
  set rest {}
  if {$x1 < $gx1} {
    lappend rest [box $x1 $y1 $gx1 $y2]
  }
  if {$x2 > $gx2} {
    lappend rest [box $gx2 $y1 $x2 $y2]
  }
  if {$y1 < $gy1} {
    lappend rest [box [expr {max($x1, $gx1)}] $y1 [expr {min($x2, $gx2)}] $gy1]
  }
  if {$y2 > $gy2} {
    lappend rest [box [expr {max($x1, $gx1)}] $gy2 [expr {min($x2, $gx2)}] $y2]
  }
  return [list $middle $rest]
}

set layer_spacing {}
set layer_width {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_spacing [$layer getName] [expr {double([$layer getSpacing]) / [[ord::get_db] getDbuPerMicron]}]
    dict set layer_width [$layer getName] [expr {double([$layer getMinWidth]) / [[ord::get_db] getDbuPerMicron]}]
  }
}

set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file

# Pin shapes by layer, and the line that ends each pin's first port
set pin_shapes {}
set port_end {}
set pin ""
set layer ""
set in_port 0
set index 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+PORT} $line]} {
    set in_port 1
  } elseif {$pin ne "" && $in_port && [regexp {^\s+END\s*$} $line]} {
    set in_port 0
    if {![dict exists $port_end $pin]} {
      dict set port_end $pin $index
    }
  } elseif {$in_port && [regexp {LAYER (\S+)} $line -> layer]} {
  } elseif {$in_port && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend pin_shapes $layer [list $pin [list $x1 $y1 $x2 $y2]]
  }
  incr index
}

# Obstructions that overlap a pin of their layer
# The pins come ahead of the obstructions in the abstract, so the lines that
# end the ports keep their place when obstructions are rewritten.
source flow/common/lef_obstructions.tcl
set moved {}
set split_obstructions 0
proc split_at_pins {layer x1 y1 x2 y2} {
  set pieces [list [list $x1 $y1 $x2 $y2]]
  if {![dict exists $::pin_shapes $layer]} {
    return $pieces
  }
  foreach shape [dict get $::pin_shapes $layer] {
    lassign $shape pin pin_box abutting
    set kept {}
    foreach piece $pieces {
      set parts [split_at_pin $piece $pin_box [dict get $::layer_spacing $layer] $abutting]
      if {[llength $parts] == 0} {
        lappend kept $piece
        continue
      }
      lassign $parts middle rest
      if {$middle ne ""} {
        dict lappend ::moved [dict get $::port_end $pin] "      LAYER $layer ;" "        RECT  $middle ;"
      }
      lappend kept {*}$rest
    }
    set pieces $kept
  }
  # Slivers thinner than the layer's narrowest wire are left over by the
  # rounding of the gaps and hold no metal, but a wire beside one breaks
  # the spacing to it.
  if {$pieces ne [list [list $x1 $y1 $x2 $y2]]} {
    incr ::split_obstructions
    set pieces [lmap piece $pieces {
      lassign $piece px1 py1 px2 py2
      if {min($px2 - $px1, $py2 - $py1) < [dict get $::layer_width $layer]} continue
      set piece
    }]
  }
  return $pieces
}

# Same-net metal beside a pin
# A via or wire of the pin's own net may stand out beside the pin or run on
# past its inner end. Its parts within a micron of the pin join the pin's
# port, so that the top's router sees the metal that the rule decks see and
# does not land a wire a few nanometres off it. They open a gap of their own
# in the obstructions, or a wire on them would stand against an obstruction.
# Where the wire runs on past that micron, the obstruction abuts the part
# instead. A gap there held the rest of the wire unseen, and in release 1.2
# a via pad of the top's 5 nm past the end of such a part made a Metal4
# notch with it. A whole wire in the port let the top's router into the lane.
source flow/common/wire_boxes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set widened 0
set same_net_reach 1.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![dict exists $port_end [$bterm getName]]} {
    continue
  }
  set wires [wire_boxes $net]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      set reach [expr {round($same_net_reach * $dbu)}]
      lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px1 py1 px2 py2
      lassign [list [expr {$px1 - $reach}] [expr {$py1 - $reach}] [expr {$px2 + $reach}] [expr {$py2 + $reach}]] gx1 gy1 gx2 gy2
      foreach wire $wires {
        lassign $wire wire_layer x1 y1 x2 y2
        if {$wire_layer ne $layer} {
          continue
        }
        set abutting {}
        foreach side {west south east north} beyond [list [expr {$x1 < $gx1}] [expr {$y1 < $gy1}] [expr {$x2 > $gx2}] [expr {$y2 > $gy2}]] {
          if {$beyond} {
            lappend abutting $side
          }
        }
        set x1 [expr {max($x1, $gx1)}]
        set y1 [expr {max($y1, $gy1)}]
        set x2 [expr {min($x2, $gx2)}]
        set y2 [expr {min($y2, $gy2)}]
        if {$x1 >= $x2 || $y1 >= $y2 || ($x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2)} {
          continue
        }
        set rect [box {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]]
        dict lappend moved [dict get $port_end [$bterm getName]] "      LAYER [$layer getName] ;" "        RECT  $rect ;"
        dict lappend pin_shapes [$layer getName] [list [$bterm getName] $rect $abutting]
        incr widened
      }
    }
  }
}
puts "abstract: $widened shapes of a pin's own net beside the pin added to its port"

# LAYERS BELOW THE PINS
# Routing layers below the lowest signal pin are closed over the whole
# outline. The edge detail left the row margin open on Metal2 and Metal3,
# where the top's router ran wires and vias of its own to the Metal4 pins.
# That metal met the width and area rules only with the lane's merged in.
set lowest_pin_level {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend lowest_pin_level [[$pin_box getTechLayer] getRoutingLevel]
    }
  }
}
set lowest_pin_level [tcl::mathfunc::min {*}$lowest_pin_level]
set closed_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_pin_level} {
    lappend closed_layers [$layer getName]
  }
}
set die [$block getDieArea]
set outline [box {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
set closed {}
proc close_or_split {layer x1 y1 x2 y2} {
  if {$layer ni $::closed_layers} {
    return [split_at_pins $layer $x1 $y1 $x2 $y2]
  }
  if {$layer in $::closed} {
    return {}
  }
  lappend ::closed $layer
  return [list $::outline]
}

set first_obstruction [lsearch -regexp $lines {^  OBS}]
if {$first_obstruction >= 0 && [tcl::mathfunc::max -1 {*}[dict values $port_end]] > $first_obstruction} {
  error "$lef_file has a pin after its obstructions"
}
set lines [rewrite_obstructions $lines close_or_split]

set file [open $lef_file w]
set index 0
foreach line $lines {
  if {[dict exists $moved $index]} {
    puts $file [join [dict get $moved $index] "\n"]
  }
  puts -nonewline $file $line[expr {$index < [llength $lines] - 1 ? "\n" : ""}]
  incr index
}
close $file
puts "abstract: $split_obstructions obstructions over pins split at their pins"
puts "abstract: closed over the outline: $closed"
