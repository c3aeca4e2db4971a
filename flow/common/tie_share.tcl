# SHARED TIE CELLS
# Tied pins of one macro, or of the cells of one row, share a tie cell, up to
# tie_max_pins pins over the span that tie_max_span gives a row or a macro. The
# new nets are kept from repair, which would give each pin a tie of its own.
# Ties of spare clusters and ties that drive a port stay as they are. The
# place stage shares the ties of synthesis, and the clock tree stage shares
# them again, once its moves have taken cells into other rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {int(round($row_height * $dbu))}]

proc tie_level {master_name} {
  return [dict get {sg13g2_tiehi hi sg13g2_tielo lo} $master_name]
}

# The loads of a tie are found through the buffers and inverters that
# synthesis put behind it, which then go.
proc tie_loads {net level} {
  set loads {}
  set buffers {}
  set queue [list [list $net $level]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master_name -> kind] && ![string match spare_* [$inst getName]]} {
        lappend buffers $inst
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "buf" ? $level : ($level eq "hi" ? "lo" : "hi")}]]
        }
        continue
      }
      lappend loads [list $iterm $level]
    }
  }
  return [list $loads $buffers]
}

set old_cells {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  if {[$output getNet] eq "NULL"} {
    lappend old_cells $inst
    continue
  }
  set found [tie_loads [$output getNet] [tie_level $master_name]]
  if {[llength $found] == 0} {
    continue
  }
  lassign $found loads buffers
  lappend old_cells $inst {*}$buffers
  foreach load $loads {
    lassign $load iterm level
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [list $level macro [$cell getName]]
    } else {
      set box [$cell getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMin]
      set key [list $level row [expr {($y - [$core yMin]) / $row_step}]]
    }
    dict lappend groups $key [list $x $y $iterm]
  }
}

# Pins of a macro get their tie in the channel in front of them.
proc tie_position {key segment} {
  set xs [lsort -integer [lmap pin $segment {lindex $pin 0}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $segment 0 1]
  if {[lindex $key 1] eq "macro"} {
    set macro [[ord::get_db_block] findInst [lindex $key 2]]
    set box [$macro getBBox]
    set reach [expr {int(($::macro_halo + $::row_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $reach}]
    } else {
      set y [expr {[$box yMax] + $reach}]
    }
  }
  return [list $x $y]
}

# The old ties, the buffers behind them and their nets go first, so that
# their names are free when the ties are shared again at a later stage.
set old_ties 0
set old_nets {}
foreach inst $old_cells {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr old_ties
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $old_nets} {
      lappend old_nets $net
    }
  }
}
foreach net $old_nets {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}

set new_ties 0
set pins 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  set max_span [expr {[dict get $tie_max_span $::env(TOP) [lindex $key 1]] * $dbu}]
  set segments {}
  set segment {}
  foreach member $members {
    if {[llength $segment] > 0 && ([llength $segment] >= $tie_max_pins || [lindex $member 0] - [lindex $segment 0 0] > $max_span)} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $member
  }
  lappend segments $segment
  foreach segment $segments {
    set level [lindex $key 0]
    set name tie_${level}_$new_ties
    set master [[ord::get_db] findMaster sg13g2_tie$level]
    set tie [odb::dbInst_create $block $master $name]
    lassign [tie_position $key $segment] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_step))}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    foreach member $segment {
      [lindex $member 2] connect $net
      incr pins
    }
    incr new_ties
  }
}

if {$new_ties > 0} {
  set_dont_touch [get_nets tie_*_net]
}
puts "ties: $old_ties tie cells and [expr {[llength $old_cells] - $old_ties}] buffers behind them replaced by $new_ties tie cells, for $pins pins"
