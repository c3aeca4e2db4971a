# PIN HELPERS

# Ports of one bus, bit 0 first, or the scalar port of that name.
proc bus_ports {bus} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port named $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads the ports evenly over one edge between two coordinates along it,
# in the given order (west to east, or south to north), on track centres.
# A pin that falls in one of the keepouts, each {low high} along the edge,
# moves to the nearest track outside it.
proc place_edge_pins {ports edge from to layer {keepouts {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$edge in {south north}} {
    set pitch $::vertical_pitch
  } else {
    set pitch $::horizontal_pitch
  }
  set first_track [expr {$pitch / 2.0}]
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "[llength $ports] pins do not fit on the $edge edge between $from and $to"
  }
  set position [expr {$from + $step / 2.0}]
  set last ""
  foreach port $ports {
    set along [expr {$first_track + round(($position - $first_track) / $pitch) * $pitch}]
    foreach keepout $keepouts {
      lassign $keepout low high
      if {$along > $low && $along < $high} {
        if {$along - $low < $high - $along} {
          set along [expr {$first_track + floor(($low - $first_track) / $pitch) * $pitch}]
        } else {
          set along [expr {$first_track + ceil(($high - $first_track) / $pitch) * $pitch}]
        }
      }
    }
    if {$last ne "" && $along - $last < 2 * $pitch - 1e-6} {
      error "pin $port on the $edge edge at $along comes too close to the one before it"
    }
    set last $along
    switch $edge {
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
