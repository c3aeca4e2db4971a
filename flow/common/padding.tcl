# PADDING
# Cells with many signal pins get one empty site on each side, so that their
# pins stay reachable. The masters are found by counting pins in the library.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_min_pins} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters, [lsort $padded_masters]"
