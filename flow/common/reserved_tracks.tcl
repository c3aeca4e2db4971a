# RESERVED METAL5 TRACKS
# A routing blockage covers each reserved track across the die, so that no
# signal of this level is routed there.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set half_wire [expr {[$metal5 getWidth] / 2}]
set period [expr {round($reserved_period * $dbu)}]
set blocked 0
for {set y [expr {round($reserved_first * $dbu)}]} {$y < [$die yMax]} {incr y $period} {
  if {$y - $half_wire < [$die yMin]} {
    continue
  }
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_wire}] [$die xMax] [expr {$y + $half_wire}]
  incr blocked
}
puts "reserved tracks: $blocked Metal5 blockages"
