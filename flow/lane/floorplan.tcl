set load_netlist 1
source flow/common/load.tcl
source flow/common/scan_replace.tcl
source flow/common/area.tcl

# OUTLINE
# A lane and its channel span one SRAM column with its gap, so the width
# follows the memory. The rows fill the outline that the lane's area goal
# allows (140 rows), the lane's locked outline, so that a smaller netlist
# lowers the lane's utilization rather than its outline. The top places the
# lane on its block step, which keeps the lane's tracks and reserved tracks
# on the top's.
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set width [expr {ceil(($sram_width + $sram_gap - $lane_channel) / $site_width) * $site_width}]
set core_width [expr {$width - 2 * $lane_row_margin_x}]
set core_height [expr {floor(($lane_area_goal / $width - 2 * $lane_row_margin_y) / $row_height) * $row_height}]
set height [expr {$core_height + 2 * $lane_row_margin_y}]
puts [format "outline: %.2f x %.2f um, %.0f um2, rows %.2f x %.2f um, utilization %.1f%%" $width $height \
  [expr {$width * $height}] $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name

# ROWS
# The floorplan command starts the rows on a whole row from the die's
# corner, which would cost a row to the margin, so the rows and the core
# are laid again inside the margins, the first row unflipped as before.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set core_x [expr {round($lane_row_margin_x * $dbu)}]
set core_y [expr {round($lane_row_margin_y * $dbu)}]
set row_sites [expr {round($core_width / $site_width)}]
set row_count [expr {round($core_height / $row_height)}]
for {set index 0} {$index < $row_count} {incr index} {
  odb::dbRow_create $block ROW_$index $site $core_x [expr {$core_y + $index * [$site getHeight]}] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites [$site getWidth]
}
set core [odb::Rect]
$core init $core_x $core_y [expr {$core_x + $row_sites * [$site getWidth]}] [expr {$core_y + $row_count * [$site getHeight]}]
$block setCoreArea $core

source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# PINS
# Antenna 0 and the outputs face the south, toward channel A and the LLR stage.
# Antenna 1 comes from the north. Clock, reset and scan join the south group.
# The south buses are interleaved bit by bit over the whole edge, as the two
# north buses fill theirs. In contiguous groups the 64 antenna 0 inputs took
# a third of the edge, and the top's wires to them crossed row D0 on the
# TopMetal1 tracks of that third alone, which overflowed.
source flow/common/pins.tcl
set interleaved {}
set buses {in_sigma2 in_y0 in_h0 out_llr}
set bus_widths [lmap bus $buses {llength [bus_ports $bus]}]
for {set bit 0} {$bit < [tcl::mathfunc::max {*}$bus_widths]} {incr bit} {
  foreach bus $buses bus_width $bus_widths {
    if {$bit < $bus_width} {
      lappend interleaved [lindex [bus_ports $bus] $bit]
    }
  }
}
set middle [expr {[llength $interleaved] / 2}]
set south {}
foreach bus {scan_in scan_en test_mode rst_n in_valid in_mod} {
  lappend south {*}[bus_ports $bus]
}
lappend south {*}[lrange $interleaved 0 [expr {$middle - 1}]] {*}[bus_ports clk] {*}[lrange $interleaved $middle end]
foreach bus {out_valid scan_out} {
  lappend south {*}[bus_ports $bus]
}
set north {}
foreach bus {in_y1 in_h1} {
  lappend north {*}[bus_ports $bus]
}
# Pins keep clear of the Metal4 straps, whose vias on the edge rails reach
# past the outline and would hem in a wire from the top.
set strap_keepouts {}
for {set centre [expr {$metal4_strap_pitch / 4.0}]} {$centre < $width} {set centre [expr {$centre + $metal4_strap_pitch / 2.0}]} {
  set reach [expr {$metal4_strap_width / 2.0 + $strap_pin_clearance}]
  lappend strap_keepouts [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
}
place_edge_pins $south south 0 $width $pin_layer_vertical $strap_keepouts
place_edge_pins $north north 0 $width $pin_layer_vertical $strap_keepouts

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

source flow/common/save.tcl
