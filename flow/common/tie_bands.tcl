# TIE BANDS
# Repairs and legalizations after the ties were last shared can carry a
# tied cell several rows away from the other loads of its tie. A row tie
# whose loads span more than tie_row_band row steps keeps the largest band
# of them, and each other band gets a tie of its own in its middle row.
# Returns the ties added.
proc split_tie_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_step [expr {round($::row_height * $dbu)}]
  set band [expr {$::tie_row_band * $row_step}]
  set added {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
      continue
    }
    set level [expr {[$master getName] eq "sg13g2_tiehi" ? "hi" : "lo"}]
    set output_pin [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
    set output [$inst findITerm $output_pin]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock] || [string match spare_* [$cell getName]]} {
        set loads {}
        break
      }
      set box [$cell getBBox]
      lappend loads [list [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    if {[llength $loads] == 0 || [lindex $loads end 0] - [lindex $loads 0 0] <= $band} {
      continue
    }

    # Bands are taken from the bottom up, each as wide as allowed.
    set bands {}
    set current {}
    foreach load $loads {
      if {[llength $current] > 0 && [lindex $load 0] - [lindex $current 0 0] > $band} {
        lappend bands $current
        set current {}
      }
      lappend current $load
    }
    lappend bands $current
    set kept 0
    for {set index 1} {$index < [llength $bands]} {incr index} {
      if {[llength [lindex $bands $index]] > [llength [lindex $bands $kept]]} {
        set kept $index
      }
    }

    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    for {set index 0} {$index < [llength $bands]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set members [lindex $bands $index]
      set number [llength [$block getInsts]]
      while {[$block findInst tie_${level}_$number] ne "NULL" || [$block findNet tie_${level}_${number}_net] ne "NULL"} {
        incr number
      }
      set name tie_${level}_$number
      set tie [odb::dbInst_create $block $master $name]
      set middle [lindex $members [expr {[llength $members] / 2}]]
      set xs [lsort -integer [lmap member $members {lindex $member 1}]]
      $tie setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $middle 0]
      $tie setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output_pin] connect $new_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      $new_net setDoNotTouch 1
      lappend added $tie
      puts [format "tie bands: %s takes %d loads of %s, rows %.2f to %.2f um" $name [llength $members] [$inst getName] \
        [expr {double([lindex $members 0 0]) / $dbu}] [expr {double([lindex $members end 0]) / $dbu}]]
    }
    $net setDoNotTouch 1
  }
  return $added
}
