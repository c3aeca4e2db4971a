# TARGETS
# Utilization is standard-cell area over the rows left for standard cells.
set utilization_target [dict create eq_lane 0.58 nutria_demod 0.53]
set utilization_below 0.04                 ;# a floorplan this much looser wastes area
set utilization_above 0.02                 ;# buffers of the placer's timing repair, before routing
set least_halo 10.0
set widest_lane_channel 40.0
set top_layer [dict create eq_lane Metal5 nutria_demod TopMetal1]
set chip_layer TopMetal2
set chain_length 600
set chains [dict create eq_lane {clk 8} nutria_demod {clk 14 hclk 2}]
set hclk_chains {14 15}
set spare_reach [dict create eq_lane 250.0 nutria_demod 400.0]   ;# register to a full cluster's centre
set spare_share_bounds [dict create eq_lane {0.01 0.02} nutria_demod {0.01 0.03}]   ;# of the cells at synthesis

# LAYOUT AND FLOW SETTINGS
source flow/common/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]
set die [$block getDieArea]
set faults 0

proc fault {text} {
  if {$::faults < 30} {
    puts "FAIL $text"
  }
  incr ::faults
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![dict exists $utilization_target $top]} {
  error "no targets for $top"
}

# UTILIZATION
# Spare cells count whatever their class, so the spare diodes count too.
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ([$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match spare_* [$inst getName]])} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set target [dict get $utilization_target $top]
set setting [expr {$top eq "eq_lane" ? $lane_utilization : $top_utilization}]
if {$setting != $target} {
  fault "the flow sizes $top at [expr {100 * $setting}]%, not [expr {100 * $target}]%"
}

# The target is a ceiling for a routed layout, which holds the clock tree and
# every repair. A layout without signal wires keeps the margin for the
# placer's repair buffers, because the placed lane already lies at the target.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ceiling [expr {$routed ? $target : $target + $utilization_above}]
set stage [expr {$routed ? "routed" : "placed"}]
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
if {$utilization > $ceiling} {
  fault [format "utilization %.1f%% over the ceiling of %.0f%% for a %s layout" \
    [expr {100 * $utilization}] [expr {100 * $ceiling}] $stage]
} elseif {$utilization < $target - $utilization_below} {
  fault [format "utilization %.1f%% under the target of %.0f%% by more than %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_below}]]
}
puts [format "utilization: %.0f um2 of cells in %.0f um2 of rows, %.1f%%, ceiling %.0f%% for a %s layout" \
  $cell_area $row_area [expr {100 * $utilization}] [expr {100 * $ceiling}] $stage]

# KEEP-OUTS
if {$macro_halo < $least_halo} {
  fault "the flow's macro halo of $macro_halo um is under $least_halo um"
}
set halo [expr {round($least_halo * $dbu) - 1}]
set crowded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        fault "[$inst getName] lies within $least_halo um of [$macro getName]"
      }
    }
  }
}
if {$crowded > 5} {
  fault "$crowded cells in all lie within $least_halo um of a macro"
}

# Every reserved Metal5 track carries a blockage from the west to the east edge.
set metal5 [$tech findLayer Metal5]
set period [expr {round($reserved_period * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set blocked [lsort -integer -unique $blocked]
set reserved 0
set open 0
for {set y [expr {round($reserved_first * $dbu)}]} {$y < [$die yMax]} {incr y $period} {
  if {$y - [$metal5 getWidth] / 2 < [$die yMin]} {
    continue
  }
  incr reserved
  if {[lsearch -sorted -integer $blocked $y] < 0} {
    incr open
  }
}
if {$open > 0} {
  fault "$open of $reserved reserved Metal5 tracks have no blockage"
}
puts "keep-outs: $reserved reserved Metal5 tracks, [llength $macros] macros"

# PIN SIDES
# A lane takes antenna 1 from the north and all else from the south. The top has the FFT link on the west half of
# the south edge and the LLR link east of it, bit 0 westmost, and every other pin on the west edge.
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fault "$name has no pin"
    continue
  }
  set side [pin_side $bterm]
  if {$top eq "eq_lane"} {
    set wanted [expr {[regexp {^in_[yh]1\[} $name] ? "north" : "south"}]
  } else {
    set wanted [expr {[regexp {^(fft|llr)_} $name] ? "south" : "west"}]
  }
  if {$side ne $wanted} {
    fault "$name is on the $side side, not the $wanted"
  }
  dict incr sides $side
}
if {$top eq "nutria_demod"} {
  set fft_east [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {
    expr {[string match fft_* [$bterm getName]] ? [pin_x $bterm] : [continue]}
  }]]
  set llr_west [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
    expr {[string match llr_* [$bterm getName]] ? [pin_x $bterm] : [continue]}
  }]]
  if {$fft_east >= $llr_west || $fft_east > ([$die xMin] + [$die xMax]) / 2} {
    fault "the FFT link does not lie on the west half, west of the LLR link"
  }
  foreach {bus width} {fft_data 256 llr_data 144} {
    for {set bit 1} {$bit < $width} {incr bit} {
      set this [$block findBTerm "$bus\[$bit\]"]
      set last [$block findBTerm "$bus\[[expr {$bit - 1}]\]"]
      if {[pin_x $this] <= [pin_x $last]} {
        fault "$bus\[$bit\] is not east of bit [expr {$bit - 1}]"
      }
    }
  }
}
puts "pin sides: $sides"

# MACRO ORIENTATION
# SRAM rows from south to north face their pins north, south, north and south, toward the channels, and column c
# of every row is centred over lane c. Lanes are never turned or mirrored.
if {$top eq "nutria_demod"} {
  set lanes {}
  set rows {}
  foreach macro $macros {
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$macro getMaster] getName] eq "eq_lane"} {
      lappend lanes [list $centre $macro]
      if {[$macro getOrient] ne "R0"} {
        fault "lane [$macro getName] is placed [$macro getOrient]"
      }
    } else {
      dict lappend rows [$box yMin] [list $centre $macro]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  if {[llength $lanes] != 4 || [dict size $rows] != 4} {
    fault "[llength $lanes] lanes and [dict size $rows] SRAM rows, not 4 and 4"
  }
  set ends [lmap lane $lanes {[lindex $lane 1] getBBox}]
  for {set column 1} {$column < [llength $ends]} {incr column} {
    set gap [um [expr {[[lindex $ends $column] xMin] - [[lindex $ends [expr {$column - 1}]] xMax]}]]
    if {$gap > $widest_lane_channel} {
      fault "channel of $gap um between lanes [expr {$column - 1}] and $column"
    }
  }
  if {$lane_channel > $widest_lane_channel} {
    fault "the flow's lane channel of $lane_channel um is over $widest_lane_channel um"
  }
  set row_index 0
  foreach y [lsort -integer [dict keys $rows]] {
    set wanted [expr {$row_index % 2 == 0 ? "MX" : "R0"}]
    set row [lsort -integer -index 0 [dict get $rows $y]]
    foreach sram $row lane $lanes {
      set macro [lindex $sram 1]
      if {[$macro getOrient] ne $wanted} {
        fault "[$macro getName] in SRAM row $row_index is placed [$macro getOrient], not $wanted"
      }
      if {$lane ne "" && abs([lindex $sram 0] - [lindex $lane 0]) > round($site_width * $dbu)} {
        fault "[$macro getName] is not centred over [[lindex $lane 1] getName]"
      }
    }
    incr row_index
  }
  puts "macro orientation: [llength $lanes] lanes, [dict size $rows] SRAM rows"
}

# CHAINS
# Each flop's clock is traced back through buffers, inverters and clock gates to its port,
# through as many as 64 cells, since the core's tree runs below the idle gate and a unit gate.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set clock_inputs [lmap iterm $inputs {expr {[[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}]
    if {[llength $clock_inputs] != 1} {
      return none
    }
    set net [[lindex $clock_inputs 0] getNet]
  }
  return none
}

proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

set flops {}
set plain 0
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![scan_flop $inst]} {
    incr plain
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict incr flops [expr {$clock eq "NULL" ? "none" : [clock_port $clock]}]
}
if {$plain > 0} {
  fault "$plain flops have no scan input"
}
set wanted_domains [dict get $chains $top]
dict for {domain count} $flops {
  if {![dict exists $wanted_domains $domain]} {
    fault "$count scan flops are clocked from $domain"
  }
}
dict for {domain count} $wanted_domains {
  set capacity [expr {$count * $chain_length}]
  set have [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : 0}]
  if {$have > $capacity} {
    fault "$have scan flops on $domain exceed its chains of $chain_length"
  }
}

# A stitched chain runs from scan_in through the scan inputs of its flops to scan_out. It may pass buffers,
# inverters and lockup latches, and at the top the lane blocks, whose own chains are checked at the lane.
proc data_outputs {inst pin} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      set out [$inst findITerm "scan_out\[$index\]"]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return [list [$out getNet]]
      }
    }
    return {}
  }
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  if {$inputs == 1 || ([$master isSequential] && $pin eq "D")} {
    return $outputs
  }
  return {}
}

# Functional loads on the way are skipped, so the stops are the scan inputs and scan outputs that the net reaches.
proc chain_stops {net} {
  set stops {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 10000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_flop $inst]} {
        if {$pin eq "SCD"} {
          lappend stops [list flop $inst]
        }
        continue
      }
      lappend queue {*}[data_outputs $inst $pin]
    }
  }
  return $stops
}

set chain_count [expr {$top eq "eq_lane" ? 8 : 16}]
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set visited [dict create]
  set end ""
  while {$end eq ""} {
    set stops [chain_stops $net]
    if {[llength $stops] == 0} {
      set end nothing
    } elseif {[llength $stops] > 1} {
      set end "a fork"
    } elseif {[lindex $stops 0 0] eq "port"} {
      set end [lindex $stops 0 1]
    } else {
      set flop [lindex $stops 0 1]
      if {[dict exists $visited $flop]} {
        set end "a loop"
        break
      }
      dict set visited $flop 1
      incr length
      dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
      set net [[$flop findITerm Q] getNet]
    }
  }
  incr on_chains $length
  set expected_domain [expr {$top eq "nutria_demod" && $chain in $hclk_chains ? "hclk" : "clk"}]
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end after $length flops"
  }
  if {$length > $chain_length} {
    fault "chain $chain holds $length flops"
  }
  if {[dict keys $domains] ne [list $expected_domain] && $length > 0} {
    fault "chain $chain runs on [dict keys $domains], not $expected_domain"
  }
}
set scan_flops [tcl::mathop::+ 0 {*}[dict values $flops]]
if {$on_chains != $scan_flops} {
  fault "$on_chains of $scan_flops scan flops lie on the chains"
}
puts "chains: scan flops by clock $flops, $on_chains on $chain_count chains"

# ROUTING LAYERS
set highest [[$tech findLayer [dict get $top_layer $top]] getRoutingLevel]
set settings_layers [expr {$top eq "eq_lane" ? $signal_layers : $top_signal_layers}]
set settings_top [lindex [split $settings_layers -] end]
if {[[$tech findLayer $settings_top] getRoutingLevel] > $highest} {
  fault "the flow routes $top up to $settings_top"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        fault "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest || [$layer getName] eq $chip_layer} {
        fault "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
puts "routing layers: up to [dict get $top_layer $top], flow setting $settings_layers"

# SPARES
# The spare list is written when the clusters are made. Every spare must
# stand where the list puts it, as the same master and fixed, and every
# cluster must hold the whole mix and its own tie cell.
set mix [dict create tie [list $spare_tie_master 1]]
foreach {kind master count} $spare_mix {
  dict set mix $kind [list $master $count]
}
set listed [dict create]
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list eq "" || ![file isfile $spare_list]} {
  fault "spare list '$spare_list' is missing"
} else {
  set channel [open $spare_list]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^([0-9]+) (spare_c([0-9]+)_([a-z0-9]+)_[0-9]+) (\S+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line \
        -> cluster name name_cluster kind master x y orient] || $cluster != $name_cluster || ![dict exists $mix $kind]} {
      fault "spare list line $number is not a known spare: $line"
      continue
    }
    dict set listed $name [list $cluster $master $x $y $orient]
  }
  close $channel
  if {[dict size $listed] == 0} {
    fault "spare list $spare_list is empty"
  }
}

dict for {name entry} $listed {
  lassign $entry cluster master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "spare $name is missing"
    continue
  }
  set placed_master [[$inst getMaster] getName]
  if {$placed_master ne $master} {
    fault "spare $name is $placed_master, listed as $master"
  }
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orient} {
    fault [format "spare %s moved to (%.2f %.2f) %s, listed at (%.2f %.2f) %s" $name \
      [um $placed_x] [um $placed_y] [$inst getOrient] [um $x] [um $y] $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "spare $name is [$inst getPlacementStatus], not fixed"
  }
}

# Clusters are counted on the layout, with the box of their cells.
set level_cells 0
set spare_cells 0
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr level_cells
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  if {![dict exists $listed $name]} {
    fault "$name is not in the spare list"
  }
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $clusters $cluster] x0 y0 x1 y1
  dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  dict incr kinds($cluster) $kind
}
dict for {name entry} $listed {
  if {![dict exists $clusters [lindex $entry 0]]} {
    dict set clusters [lindex $entry 0] {}
  }
}

puts "spare clusters, cells by kind on the layout, centre and size of their box in um"
set header [format "  %7s %9s %9s %7s %7s" cluster x y width height]
foreach kind [dict keys $mix] {
  append header [format " %[expr {max(3, [string length $kind])}]s" $kind]
}
puts $header
set full {}
set diodes {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set box [dict get $clusters $cluster]
  if {[llength $box] == 0} {
    set row [format "  %7d %9s %9s %7s %7s" $cluster - - - -]
  } else {
    lassign $box x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set row [format "  %7d %9.2f %9.2f %7.2f %7.2f" $cluster [um [lindex $centre 0]] [um [lindex $centre 1]] \
      [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  }
  set complete 1
  dict for {kind entry} $mix {
    set count 0
    if {[info exists kinds($cluster)] && [dict exists $kinds($cluster) $kind]} {
      set count [dict get $kinds($cluster) $kind]
    }
    append row [format " %[expr {max(3, [string length $kind])}]d" $count]
    if {$count != [lindex $entry 1]} {
      fault "spare cluster $cluster holds $count $kind cells, not [lindex $entry 1]"
      set complete 0
    }
    if {$kind eq "diode"} {
      lappend diodes "c$cluster $count"
    }
  }
  if {$complete} {
    lappend full [list $cluster $centre]
  } else {
    append row "  incomplete"
  }
  puts $row
}
puts "spares: [dict size $clusters] clusters, [llength $full] full, $spare_cells spare cells on the layout,\
  [dict size $listed] in [file tail $spare_list]"
puts "spare diodes: [join $diodes {, }]"
puts [format "spare share: %d of %d cells, %.2f%%" $spare_cells $level_cells \
  [expr {$level_cells > 0 ? 100.0 * $spare_cells / $level_cells : 0.0}]]

# The share bounds count against the level's cells at synthesis.
set synthesis_cells 0
set synthesis_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$::env(BUILD_DIR)/synth.v"}]
if {![file readable $synthesis_netlist]} {
  fault "cannot read the netlist of synthesis $synthesis_netlist to count the spare share against"
} else {
  set netlist [open $synthesis_netlist]
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*sg13g2_\S+\s+\S+\s*\(} $line]} {
      incr synthesis_cells
    }
  }
  close $netlist
  lassign [dict get $spare_share_bounds $top] share_low share_high
  if {$synthesis_cells == 0} {
    fault "no cells in the netlist of synthesis"
  } else {
    set share [expr {double($spare_cells) / $synthesis_cells}]
    if {$share < $share_low || $share > $share_high} {
      fault [format "spare share %.2f%% of the %d cells at synthesis, outside %.0f%% to %.0f%%" \
        [expr {100 * $share}] $synthesis_cells [expr {100 * $share_low}] [expr {100 * $share_high}]]
    }
    puts [format "spare share at synthesis: %d of %d cells, %.2f%%, bounds %.0f%% to %.0f%%" $spare_cells $synthesis_cells \
      [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]
  }
}

# REACH
# Functional registers leave out clock gates, lockup latches and the spares.
set reach [expr {[dict get $spare_reach $top] * $dbu}]
set registers 0
set worst_distance -1
set worst_register ""
set worst_cluster ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || ![$master isSequential] || [string match *lgcp* $master_name]
      || [string match sg13g2_dllrq* $master_name] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  set nearest_cluster ""
  foreach cluster $full {
    lassign [lindex $cluster 1] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster [lindex $cluster 0]
    }
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_register [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
if {$registers == 0} {
  fault "no functional registers to judge the spares' reach"
} elseif {[llength $full] == 0} {
  fault "no full spare cluster for $registers registers"
} else {
  if {$worst_distance > $reach} {
    fault [format "register %s lies %.1f um from the nearest full spare cluster (c%s), over %.0f um" \
      $worst_register [um $worst_distance] $worst_cluster [um $reach]]
  }
  puts [format "spare reach: %d registers, the worst %s at %.1f um from cluster %s, limit %.0f um" \
    $registers $worst_register [um $worst_distance] $worst_cluster [um $reach]]
}

if {$faults > 0} {
  puts "$faults floorplan faults in [file tail $::env(DEF)]"
  exit 1
}
puts "floorplan of $top meets its targets"
