source flow/common/settings.tcl

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
# A signal pin belongs to the die edge that its first shape lies nearest,
# and is ordered west to east on the south and north edges and south to
# north on the west and east edges. Supply pins are the TopMetal1 straps,
# listed by the abstract, not here.
set on_edge {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "port [$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {south north} ? $x : $y}]
  dict lappend on_edge $edge [list $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

set file [open $::env(PIN_ORDER) w]
puts $file "edge,order,port,direction,layer,x_um,y_um"
dict for {edge pins} $on_edge {
  set order 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin along name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict lappend sequence $edge $name
    incr order
  }
}
close $file

# NEIGHBORS' ORDER
# The south edge carries the FFT link and then the LLR link, west to east,
# each bus from bit 0, as the interface states. Everything else sits on the
# west edge.
source flow/common/pins.tcl
set expected {}
foreach bus {fft_data fft_valid fft_sos fft_sof fft_ready llr_data llr_valid llr_first llr_last llr_ready} {
  lappend expected {*}[bus_ports $bus]
}
set faults 0
set south [expr {[dict exists $sequence south] ? [dict get $sequence south] : {}}]
if {$south ne $expected} {
  set count [expr {max([llength $south], [llength $expected])}]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $south $index] ne [lindex $expected $index]} {
      puts "pin order: south pin $index is [lindex $south $index], the interface puts [lindex $expected $index] there"
      incr faults
      break
    }
  }
}
foreach edge {north east} {
  if {[dict exists $sequence $edge]} {
    puts "pin order: [llength [dict get $sequence $edge]] ports on the $edge edge, from [lindex [dict get $sequence $edge] 0]"
    incr faults
  }
}
set counts [lmap edge {south west north east} {
  expr {[dict exists $sequence $edge] ? [llength [dict get $sequence $edge]] : 0}
}]
if {$faults > 0} {
  puts "pin order: FAIL, [join $counts { / }] signal pins on the south, west, north and east edges"
  exit 1
}
puts "pin order: PASS, [lindex $counts 0] pins on the south edge in the neighbors' order and [lindex $counts 1] on the west edge"
