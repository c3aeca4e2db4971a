source flow/common/settings.tcl

set stub_distance 2.0                      ;# um around a pin in which a clock wire may use Metal1 to Metal3
set listed_offenders 10

# LIBRARIES AND LAYOUT
# Every message of the readers counts, because a DEF reader that skips an
# unknown master or via only warns and would leave cells unjudged.
source flow/common/read_checked.tcl
set layout $::env(LAYOUT)
set read_commands [list [list read_lef $::env(TECH_LEF)] [list read_lef $::env(SC_LEF)]]
foreach lef $::env(MACRO_LEFS) {
  lappend read_commands [list read_lef $lef]
}
foreach lib [concat [list $::env(SLOW_LIB)] $::env(MACRO_LIBS)] {
  lappend read_commands [list read_liberty $lib]
}
if {[file extension $layout] eq ".odb"} {
  set read_commands [list [list read_db $layout]]
  foreach lib [concat [list $::env(SLOW_LIB)] $::env(MACRO_LIBS)] {
    lappend read_commands [list read_liberty $lib]
  }
} else {
  lappend read_commands [list read_def $layout]
}
lappend read_commands [list read_sdc $::env(SDC)]
foreach command $read_commands {
  if {![file exists [lindex $command 1]]} {
    puts "rules report: cannot read [lindex $command 1]"
    exit 1
  }
  read_checked "rules report:" {*}$command
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set report {}
set failed {}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc line {text} {
  lappend ::report $text
  puts $text
}

source flow/common/wire_boxes.tcl

# CLOCK NETS
# The tree is traced from the clock sources through every cell that is not
# a register or a memory. A net is above the leaf level when it drives a
# cell of the tree or the clock pin of a hardened partition, whose own tree
# starts there. A pin is a leaf when Liberty calls it a register clock, so
# clock gates, buffers and muxes belong to the tree.
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {[info exists ::kinds($key)]} {
    return $::kinds($key)
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  set pin [get_lib_pins -quiet */$key]
  if {[llength $cell] == 0 || [llength $pin] == 0} {
    set kind unknown
  } elseif {[get_property $cell is_memory]} {
    set kind leaf
  } elseif {[$master isBlock]} {
    set kind partition
  } elseif {[get_property $pin is_register_clock]} {
    set kind leaf
  } else {
    set kind tree
  }
  set ::kinds($key) $kind
  return $kind
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      line "rules report: clock [get_name $clock] has no net at $name"
      exit 1
    }
    lappend pending [$term getNet]
  }
}
if {[llength $pending] == 0} {
  line "rules report: the constraints define no clock"
  exit 1
}

set clock_nets {}
set upper_nets {}
set leaf_pins 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists traced([$net getName])]} {
    continue
  }
  set traced([$net getName]) 1
  lappend clock_nets $net
  set upper 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch [pin_kind $iterm] {
      leaf {
        incr leaf_pins
      }
      partition {
        set upper 1
      }
      tree {
        set upper 1
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
      unknown {
        line "rules report: [[$inst getMaster] getName]/[[$iterm getMTerm] getName] of [$inst getName] on clock net\
          [$net getName] has no Liberty view"
        exit 1
      }
    }
  }
  if {$upper} {
    lappend upper_nets $net
  }
}

# A clock shape on Metal1 to Metal3 is a pin stub when it lies within
# stub_distance of a pin of its own net.
set stub [expr {round($stub_distance * $dbu)}]
set routed_signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_signal_nets
  }
}
set unrouted_upper 0
set low_shapes 0
set stub_shapes 0
set clock_faults 0
foreach net $upper_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [wire_boxes $net]
  if {[llength $boxes] == 0} {
    incr unrouted_upper
    continue
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getRoutingLevel] >= [$metal4 getRoutingLevel]} {
      continue
    }
    incr low_shapes
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $stub && $y0 >= $py0 - $stub && $x1 <= $px1 + $stub && $y1 <= $py1 + $stub} {
        set near 1
        break
      }
    }
    if {$near} {
      incr stub_shapes
      continue
    }
    if {$clock_faults < $listed_offenders} {
      line "  clock net [$net getName]: [$layer getName] ([um $x0] [um $y0]) to ([um $x1] [um $y1]) beyond the pin stubs"
    }
    incr clock_faults
  }
}
line "clock layers: a net is above the leaf level when it drives a cell of the tree or a partition's clock pin,\
  and its shape on Metal1 to Metal3 is a pin stub when it lies within a pin of its own net grown by $stub_distance um on each side"
if {$routed_signal_nets == 0} {
  line "clock layers: NOT JUDGED, the layout has no signal routing ([llength $upper_nets] nets above the leaf level)"
  lappend failed "clock layers"
} elseif {$unrouted_upper > 0 || $clock_faults > 0} {
  line "clock layers: FAIL, checked [llength $upper_nets] of [llength $clock_nets] clock nets above the leaf level\
    with $low_shapes shapes on Metal1 to Metal3, [expr {$clock_faults + $unrouted_upper}] at fault:\
    $clock_faults shapes beyond the pin stubs, $unrouted_upper nets without wires"
  lappend failed "clock layers"
} else {
  line "clock layers: PASS, checked [llength $upper_nets] of [llength $clock_nets] clock nets above the leaf level\
    with $low_shapes shapes on Metal1 to Metal3, 0 at fault"
}

# RESERVED METAL5 TRACKS
# The reserved tracks are the flow's own. The DEF's Metal5 tracks must
# agree with them, or the check judges the wrong positions. A shape is on a
# reserved track when a minimum-width wire there could not keep the
# spacing that the technology asks of that shape.
set first [expr {[$die yMin] + round($reserved_first * $dbu)}]
set period [expr {round($reserved_period * $dbu)}]
set pitch [expr {round($horizontal_pitch * $dbu)}]
set grid [$block findTrackGrid $metal5]
if {$grid eq "NULL"} {
  line "reserved tracks: NOT JUDGED, the layout has no Metal5 tracks"
  lappend failed "reserved tracks"
} else {
  set tracks [lsort -integer -unique [$grid getGridY]]
  set reserved 0
  set previous {}
  set grid_faults {}
  foreach y $tracks {
    if {$previous ne "" && $y - $previous != $pitch} {
      lappend grid_faults "step [um [expr {$y - $previous}]] um at [um $y]"
    }
    if {($y - $first) % $period == 0} {
      incr reserved
    }
    set previous $y
  }
  if {($first - [lindex $tracks 0]) % $pitch != 0} {
    lappend grid_faults "first reserved track [um $first] um is off the Metal5 grid from [um [lindex $tracks 0]] um"
  }
  line "reserved tracks: Metal5 track n lies at [um [expr {$first - [$die yMin]}]] + [um $pitch] n um above the die edge\
    and is reserved where n is a multiple of [expr {$period / $pitch}], $reserved of [llength $tracks] tracks;\
    a shape is at fault when a wire of minimum width on a reserved track could not keep its spacing to it"
  foreach fault [lrange $grid_faults 0 [expr {$listed_offenders - 1}]] {
    line "  track grid: $fault"
  }
}

set half_wire [expr {[$metal5 getWidth] / 2}]
set metal5_shapes 0
set track_faults 0
proc on_reserved {name kind x0 y0 x1 y1} {
  incr ::metal5_shapes
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set clearance [expr {$::half_wire + [$::metal5 getSpacing $width [expr {$x1 - $x0}]]}]
  set track [expr {$::first + (($y0 - $clearance - $::first) / $::period + 1) * $::period}]
  if {$track < $y1 + $clearance} {
    if {$::track_faults < $::listed_offenders} {
      line "  $kind $name: Metal5 ([um $x0] [um $y0]) to ([um $x1] [um $y1]) on the reserved track at [um $track]"
    }
    incr ::track_faults
  }
}

foreach net [$block getNets] {
  foreach box [wire_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq $metal5} {
      on_reserved [$net getName] [string tolower [$net getSigType]] $x0 $y0 $x1 $y1
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            on_reserved [$net getName] strap [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        on_reserved [$net getName] strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        on_reserved [$bterm getName] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Each hardened partition keeps its own reserved tracks free, so its
# placement must map them onto the outline's.
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]] == 0
      || [get_property [get_lib_cells */[$master getName]] is_memory]} {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  set own_first [expr {round($reserved_first * $dbu)}]
  if {[$inst getOrient] in {R0 MY}} {
    set mapped [expr {[$box yMin] + $own_first}]
  } else {
    set mapped [expr {[$box yMax] - $own_first}]
  }
  if {($mapped - $first) % $period != 0} {
    line "  partition [$inst getName]: its reserved tracks fall at [um $mapped] um, off the outline's"
    incr track_faults
  }
}

if {$grid eq "NULL"} {
} elseif {[llength $grid_faults] > 0} {
  line "reserved tracks: NOT JUDGED, the DEF's Metal5 tracks disagree with the reserved track definition"
  lappend failed "reserved tracks"
} elseif {$track_faults > 0} {
  line "reserved tracks: FAIL, checked $metal5_shapes Metal5 shapes and $partitions partitions, $track_faults at fault"
  lappend failed "reserved tracks"
} elseif {$routed_signal_nets == 0} {
  line "reserved tracks: NOT JUDGED for signals, the layout has no signal routing ($metal5_shapes Metal5 supply shapes\
    and pins, $partitions partitions clear)"
  lappend failed "reserved tracks"
} else {
  line "reserved tracks: PASS, checked $metal5_shapes Metal5 shapes and $partitions partitions, 0 at fault"
}

# PADDING
# Masters with padding_min_pins signal pins or more are found in the
# libraries. Their neighbours in the row, and any macro beside them, must
# leave one site free on each side. Fill and decap cells count as free.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_min_pins} {
      set padded([$master getName]) 1
      lappend padded_masters [$master getName]
    }
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName] [info exists padded([$master getName])]]
  }
}

set padded_cells 0
set padding_faults 0
foreach y [array names rows] {
  set cells [lsort -integer -index 0 $rows($y)]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 name is_padded
    if {!$is_padded} {
      continue
    }
    incr padded_cells
    set gaps {}
    if {$i > 0} {
      lappend gaps left [expr {$x0 - [lindex $cells $i-1 1]}] [lindex $cells $i-1 2]
    }
    if {$i < $count - 1} {
      lappend gaps right [expr {[lindex $cells $i+1 0] - $x1}] [lindex $cells $i+1 2]
    }
    set y1 [expr {$y + [[[$block findInst $name] getMaster] getHeight]}]
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$my0 < $y1 && $my1 > $y} {
        if {$mx1 <= $x0} {
          lappend gaps left [expr {$x0 - $mx1}] macro
        } elseif {$mx0 >= $x1} {
          lappend gaps right [expr {$mx0 - $x1}] macro
        } else {
          lappend gaps over 0 macro
        }
      }
    }
    foreach {side gap neighbour} $gaps {
      if {$gap < $site} {
        if {$padding_faults < $listed_offenders} {
          line "  padding: $name has [um $gap] um to $neighbour on its $side side, at ([um $x0] [um $y])"
        }
        incr padding_faults
      }
    }
  }
}
line "padding: cells found by a query of the libraries for core masters with $padding_min_pins or more signal pins,\
  [llength $padded_masters] masters ([join [lsort $padded_masters] {, }])"
if {$unplaced > 0} {
  line "padding: NOT JUDGED, $unplaced instances are not placed"
  lappend failed padding
} elseif {$padding_faults > 0} {
  line "padding: FAIL, checked $padded_cells cells on [expr {2 * $padded_cells}] sides for one site ([um $site] um) free,\
    $padding_faults sides at fault"
  lappend failed padding
} else {
  line "padding: PASS, checked $padded_cells cells on [expr {2 * $padded_cells}] sides for one site ([um $site] um) free,\
    0 at fault"
}

# TIES
# A tie's wire is summed from point to point along its net's routed paths,
# because the shapes' boxes carry end extensions and the router's patches.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set point [odb::dbWirePathShape_point_get $path_shape]
      set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $length
}

# The loads of a tie must be pins of one macro, cells of the rows of one
# band or cells of one spare cluster.
# Every tie gets a line in the report, and the log lists the ties at fault.
set row_step [expr {round($row_height * $dbu)}]
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set max_wire [expr {round($tie_max_wire * $dbu)}]
set ties 0
set tie_pins 0
set tie_faults 0
set most_pins 0
set longest 0
set fault_kinds [dict create pins 0 wire 0 unrouted 0 loads 0]
set tie_lines {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tie_outputs $master_name]} {
    continue
  }
  incr ties
  set faults {}
  set output [$inst findITerm [dict get $tie_outputs $master_name]]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    set text "[$inst getName] $master_name: no net"
    lappend faults loads
  } else {
    set groups {}
    set pins 0
    set row_ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      incr pins
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set group "macro [$load getName]"
      } elseif {[regexp {^spare_c([0-9]+)_} [$load getName] -> cluster]} {
        set group "spare cluster $cluster"
      } else {
        lappend row_ys [[$load getBBox] yMin]
        continue
      }
      if {$group ni $groups} {
        lappend groups $group
      }
    }
    if {[llength $row_ys] > 0} {
      set low [tcl::mathfunc::min {*}$row_ys]
      set high [tcl::mathfunc::max {*}$row_ys]
      if {$high - $low <= $tie_row_band * $row_step} {
        lappend groups "rows at [um $low] to [um $high] um"
      } else {
        lappend groups "rows at [um $low] um" "rows at [um $high] um"
      }
    }
    foreach bterm [$net getBTerms] {
      incr pins
      lappend groups "port [$bterm getName]"
    }
    incr tie_pins $pins
    set most_pins [expr {max($most_pins, $pins)}]
    set length [wire_length $net]
    if {$length eq ""} {
      set wire "no wire"
      lappend faults unrouted
    } else {
      set wire "[um $length] um of wire"
      set longest [expr {max($longest, $length)}]
      if {$length > $max_wire} {
        lappend faults wire
      }
    }
    if {$pins > $tie_max_pins} {
      lappend faults pins
    }
    if {[llength $groups] != 1} {
      lappend faults loads
    }
    set text "[$inst getName] $master_name: $pins pins, $wire, loads on [expr {$pins > 0 ? [join $groups {, }] : {nothing}}]"
  }
  if {[llength $faults] > 0} {
    foreach kind $faults {
      dict incr fault_kinds $kind
    }
    append text ", at fault: [join $faults {, }]"
    incr tie_faults
  }
  lappend tie_lines [list [llength $faults] "  tie $text"]
}
line "ties: a tie's wire is the length of its net's routed paths, and its loads must be pins of one macro,\
  cells within [expr {$tie_row_band + 1}] adjacent rows or cells of one spare cluster, within $tie_max_pins pins and $tie_max_wire um"
set listed 0
foreach tie_line $tie_lines {
  lassign $tie_line fault_count text
  lappend report $text
  if {$fault_count > 0 && $listed < $listed_offenders} {
    puts $text
    incr listed
  }
}
if {$ties == 0} {
  line "ties: NOT JUDGED, the layout has no tie cells"
  lappend failed ties
} elseif {$tie_faults > 0} {
  line "ties: FAIL, checked $ties tie cells with $tie_pins pins, $tie_faults at fault:\
    [dict get $fault_kinds pins] over $tie_max_pins pins, [dict get $fault_kinds wire] over $tie_max_wire um of wire,\
    [dict get $fault_kinds unrouted] without wire, [dict get $fault_kinds loads] with loads beyond one macro, [expr {$tie_row_band + 1}] rows or one cluster"
  lappend failed ties
} else {
  line "ties: PASS, checked $ties tie cells with $tie_pins pins, at most $most_pins pins and [um $longest] um of wire,\
    0 at fault"
}

# VERDICT
if {[llength $failed] > 0} {
  line "rules report: FAIL ([join $failed {, }]) on [$block getName], $layout"
} else {
  line "rules report: PASS on [$block getName], $layout"
}
set output [open $::env(REPORT) w]
puts $output [join $report "\n"]
close $output
exit [expr {[llength $failed] > 0}]
