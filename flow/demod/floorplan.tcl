set load_netlist 1
source flow/common/load.tcl
source flow/common/scan_replace.tcl
source flow/common/area.tcl

# MACROS BY QUERY
# Lanes are the instances of the hardened block and SRAMs those of the
# memory; the bank name (D or H, antenna, column) gives each SRAM its slot.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "eq_lane"} {
    if {![regexp {u_lane([0-3])} $name -> column]} {
      error "lane $name has no column in its name"
    }
    set lane($column) $inst
    set lane_master $master
  } elseif {[$master getName] eq $sram_master} {
    if {![regexp {u_([dh])([01])_c([0-3])} $name -> kind antenna column]} {
      error "SRAM $name has no bank in its name"
    }
    set sram([string toupper $kind]$antenna,$column) $inst
    set sram_size [list [$master getWidth] [$master getHeight]]
  }
}
if {[array size lane] != 4 || [array size sram] != 16} {
  error "found [array size lane] lanes and [array size sram] SRAMs, not 4 and 16"
}
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_width [expr {double([lindex $sram_size 0]) / $dbu}]
set sram_height [expr {double([lindex $sram_size 1]) / $dbu}]

# OUTLINE
# Four columns, each a lane under one SRAM per row, plus a margin at each end.
# From south to north: the south strip, H0, channel A, D0, the lane row, D1,
# channel B, H1. Rows are kept out of the SRAM gaps and lane channels, which
# carry the crossings, and the end margins are wide enough for a strap of
# each net. The channels share a height set so that the rows hold the
# cells at the top's utilization: each pass measures the rows and corrects
# the height by what is missing. Channel A takes channel_a_extra of channel
# B's height, because it also carries the write data to all four columns
# and the LLRs on their way east, besides its half of the crossbar.
set column_pitch [expr {$lane_width + $lane_channel}]
set least_pitch [expr {$sram_width + 2 * $macro_halo}]
if {$column_pitch < $least_pitch} {
  error [format "lane pitch %.2f um does not clear the SRAMs, which need %.2f um" $column_pitch $least_pitch]
}
set column_width [expr {max($lane_width, $sram_width)}]
set cut_x [expr {max($macro_halo, $lane_channel / 2.0, ($column_pitch - $sram_width) / 2.0)}]
set end_margin [expr {max($top_end_margin, $cut_x + $top_metal4_strap_pitch + $top_metal4_strap_width)}]
set core_width [expr {2 * $end_margin + 3 * $column_pitch + $column_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $top_core_space_x}]
set least_channel [expr {2 * $macro_halo + $top_metal5_strap_pitch + 2 * $row_height}]

proc step_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc step_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Lane c and column c of every SRAM row share their centre. H0 and D1 are
# mirrored so that every row's pins face its channel. The lane row starts on
# the block step and the SRAM rows on the reserved-track period, so that
# Metal5 straps of lanes and SRAMs miss the reserved tracks. The south strip
# takes up what the step leaves over. Returns the row area in um2.
proc build_floorplan {channel} {
  upvar #0 y_h0 y_h0 y_d0 y_d0 y_lanes y_lanes y_d1 y_d1 y_h1 y_h1 core core die_height die_height
  set channel_a [expr {$channel + $::channel_a_extra}]
  set channel_b [expr {$channel - $::channel_a_extra}]
  set low [expr {$::top_core_space_y + $::south_strip + 2 * $::sram_height + $channel_a + $::lane_gap}]
  set y_lanes [step_up $low $::block_step_y]
  set y_d0 [step_down [expr {$y_lanes - $::lane_gap - $::sram_height}] $::reserved_period]
  set y_h0 [step_down [expr {$y_d0 - $channel_a - $::sram_height}] $::reserved_period]
  set y_d1 [step_up [expr {$y_lanes + $::lane_height + $::lane_gap}] $::reserved_period]
  set y_h1 [step_up [expr {$y_d1 + $::sram_height + $channel_b}] $::reserved_period]
  set core_top [expr {$::top_core_space_y + [step_up [expr {$y_h1 + $::sram_height + $::macro_halo - $::top_core_space_y}] $::row_height]}]
  set die_height [expr {$core_top + $::top_core_space_y}]
  set core [list $::top_core_space_x $::top_core_space_y [expr {$::top_core_space_x + $::core_width}] $core_top]
  initialize_floorplan -die_area [list 0 0 $::die_width $die_height] -core_area $core -site $::site_name

  set row_y [dict create H0 $y_h0 D0 $y_d0 D1 $y_d1 H1 $y_h1]
  set row_orientation [dict create H0 MX D0 R0 D1 MX H1 R0]
  # Lanes are counted in whole sites, so that every channel is the same.
  set pitch_sites [expr {round($::column_pitch / $::site_width)}]
  set first_site [expr {round(($::top_core_space_x + $::end_margin + ($::column_width - $::lane_width) / 2.0) / $::site_width)}]
  for {set column 0} {$column < 4} {incr column} {
    set lane_x [expr {($first_site + $column * $pitch_sites) * $::site_width}]
    set centre [expr {$lane_x + $::lane_width / 2.0}]
    place_fixed $::lane($column) $lane_x $y_lanes R0
    set sram_x [snap [expr {$centre - $::sram_width / 2.0}] $::site_width]
    dict for {row y} $row_y {
      place_fixed $::sram($row,$column) $sram_x $y [dict get $row_orientation $row]
    }
  }
  cut_rows -halo_width_x $::cut_x -halo_width_y $::macro_halo

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  return $row_area
}

set channel $least_channel
set row_area [build_floorplan $channel]
for {set pass 0} {$pass < 2} {incr pass} {
  set missing [expr {$cell_area * (1.0 + $top_growth) / $top_utilization - $row_area}]
  set channel [expr {max($least_channel, $channel + $missing / (2 * $core_width))}]
  set channel [step_up $channel $row_height]
  set row_area [build_floorplan $channel]
}
source flow/common/tracks.tcl
set_routing_layers -signal $top_signal_layers

# CHANNELS
set channels {}
for {set column 1} {$column < 4} {incr column} {
  set gap [expr {double([[$lane($column) getBBox] xMin] - [[$lane([expr {$column - 1}]) getBBox] xMax]) / $dbu}]
  lappend channels [format %.2f $gap]
}
puts "outline: lane channels $channels um"
if {[llength [lsort -unique $channels]] != 1 || [lindex $channels 0] > 40.0} {
  error "lane channels $channels um are unequal or wider than 40 um"
}

puts [format "outline: die %.2f x %.2f um, channels A %.2f and B %.2f um, lane row at %.2f um, end margins %.2f um" \
  $die_width $die_height [expr {$channel + $channel_a_extra}] [expr {$channel - $channel_a_extra}] $y_lanes $end_margin]
puts [format "outline: row area %.0f um2, utilization %.1f%%" $row_area [expr {100.0 * $cell_area / $row_area}]]

# PINS
# The FFT link takes the west half of the south edge and the LLR link the east
# half, bit 0 westmost. AHB-Lite sits at the south end of the west edge beside
# its registers, scan above it and the core clock and reset at the lane row.
source flow/common/pins.tcl
set fft {}
foreach bus {fft_data fft_valid fft_sos fft_sof fft_ready} {
  lappend fft {*}[bus_ports $bus]
}
set llr {}
foreach bus {llr_data llr_valid llr_first llr_last llr_ready} {
  lappend llr {*}[bus_ports $bus]
}
set middle [expr {$die_width / 2.0}]
place_edge_pins $fft south [lindex $core 0] $middle $pin_layer_vertical
place_edge_pins $llr south $middle [lindex $core 2] $pin_layer_vertical

set ahb {}
foreach bus {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hready hwdata hreadyout hresp hrdata} {
  lappend ahb {*}[bus_ports $bus]
}
set scan {}
foreach bus {scan_in scan_out} {
  lappend scan {*}[bus_ports $bus]
}
set core_controls {}
foreach bus {test_mode scan_en clk rst_n} {
  lappend core_controls {*}[bus_ports $bus]
}
place_edge_pins $ahb west [lindex $core 1] $y_d0 $pin_layer_horizontal
place_edge_pins $scan west $y_d0 $y_lanes $pin_layer_horizontal
place_edge_pins $core_controls west [expr {$y_lanes + $lane_height / 2.0 - 20.0}] [expr {$y_lanes + $lane_height / 2.0 + 20.0}] $pin_layer_horizontal

# CLOCK PINS
# The clock pins move to the nearest Metal5 track midway between reserved
# tracks and clear of the straps, so that each tree leaves its pin on a
# trunk layer.
set strap_first [expr {[lindex $core 1] + $top_metal5_vdd_offset}]
set strap_step [expr {$top_metal5_strap_pitch / 2.0}]
set strap_reach [expr {$metal5_strap_width / 2.0 + 0.8}]
foreach port {clk hclk} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set y [expr {double([[$pin getBBox] yCenter]) / $dbu}]
  set track [expr {round(($y - $reserved_first) / $horizontal_pitch)}]
  for {set offset 0} {$offset < 40} {incr offset} {
    set candidate [expr {$track + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]
    set along [expr {$reserved_first + $candidate * $horizontal_pitch}]
    set strap_distance [expr {abs(fmod($along - $strap_first + 100 * $strap_step, $strap_step))}]
    set strap_distance [expr {min($strap_distance, $strap_step - $strap_distance)}]
    if {$candidate % 4 == 2 && $strap_distance > $strap_reach} {
      break
    }
  }
  place_pin -pin_name $port -layer $clock_pin_layer -location [list 0 $along] -force_to_die_boundary
  puts [format "pins: %s on %s at %.2f um" $port $clock_pin_layer $along]
}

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
