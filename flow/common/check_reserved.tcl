# RESERVED TRACK CHECK
# Supply wires and pins on Metal5 must keep clear of every reserved track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [expr {round($reserved_period * $dbu)}]
set first [expr {round($reserved_first * $dbu)}]
set clearance [expr {round($reserved_clearance * $dbu)}]

set boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[[$via_box getTechLayer] getName] eq "Metal5"} {
            lappend boxes [$net getName] [$via_box yMin] [$via_box yMax]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        lappend boxes [$net getName] [$box yMin] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal5"} {
        lappend boxes [$bterm getName] [$box yMin] [$box yMax]
      }
    }
  }
}

set violations 0
foreach {name low high} $boxes {
  # first reserved track above low - clearance
  set k [expr {int(floor(double($low - $clearance - $first) / $period)) + 1}]
  set track [expr {$first + $k * $period}]
  if {$track < $high + $clearance} {
    if {$violations < 10} {
      puts "reserved track at [expr {double($track) / $dbu}] um: $name from [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}]"
    }
    incr violations
  }
}
if {$violations > 0} {
  error "$violations Metal5 supply shapes or pins lie on reserved tracks"
}
puts "reserved tracks: [expr {[llength $boxes] / 3}] Metal5 supply shapes and pins clear"
