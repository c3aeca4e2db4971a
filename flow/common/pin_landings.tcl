# BLOCK PIN LANDINGS
# A wire on a block pin of the layer's least width must cover the pin's width
# or lie within it. One that stands a few nanometres to the side leaves a
# step against the block's own metal under the pin, which the rule decks
# count as a spacing fault (Metal4 at a lane's edge, 5 nm off), but the
# router does not see, since it knows the pin from the block's abstract
# alone. Wider pins, such as the SRAMs', take such wires without a step.
source flow/common/wire_boxes.tcl

# Nets of this level with a wire on a block pin's layer that overlaps the pin
# but neither covers its width nor lies within it.
proc misaligned_block_pin_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $nets} {
        continue
      }
      # The first shape of the pin is the pin itself; later ones may be the
      # block's own metal beside it. The pin's width runs across its shorter
      # side, and narrow pins lie on blocks that stand unturned (R0).
      set first [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [$first getTechLayer]
      set across_x [expr {[$first xMax] - [$first xMin] <= [$first yMax] - [$first yMin]}]
      set width [expr {$across_x ? [$first xMax] - [$first xMin] : [$first yMax] - [$first yMin]}]
      if {$width > [$layer getWidth]} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        error "block pin landings: [$inst getName] is not placed R0"
      }
      lassign [$inst getLocation] origin_x origin_y
      set px0 [expr {$origin_x + [$first xMin]}]
      set py0 [expr {$origin_y + [$first yMin]}]
      set px1 [expr {$origin_x + [$first xMax]}]
      set py1 [expr {$origin_y + [$first yMax]}]
      foreach box [wire_boxes $net] {
        lassign $box wire_layer x0 y0 x1 y1
        if {$wire_layer ne $layer || $x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
          continue
        }
        if {$across_x} {
          set covers [expr {$x0 <= $px0 && $x1 >= $px1}]
          set within [expr {$x0 >= $px0 && $x1 <= $px1}]
        } else {
          set covers [expr {$y0 <= $py0 && $y1 >= $py1}]
          set within [expr {$y0 >= $py0 && $y1 <= $py1}]
        }
        if {!$covers && !$within} {
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          puts [format "block pin landing: %s on %s/%s, %s wire (%.3f %.3f) to (%.3f %.3f)" [$net getName] [$inst getName] \
            [[$iterm getMTerm] getName] [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}
