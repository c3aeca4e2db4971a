# SCAN STITCHING
# Runs on a globally placed database whose flops are already scan flops.
# The caller sets scan_domains, which maps each clock root (a clock port) to
# the first and last index of its scan_in and scan_out ports, for example
# {clk {0 13} hclk {14 15}}. A range may name several roots as a list, and
# its chains then take a lockup latch wherever they pass from one to the next.
if {![info exists scan_domains]} {
  error "scan_domains is not set"
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_pin SCE
set scan_data_pin SCD
set clock_pin CLK
set data_pin D
set output_pin Q
set chain_limit 600
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_high_master [$db findMaster sg13g2_tiehi]
set async_inputs {rst_n}                   ;# ports, or buses, that reach flop data without a clock

# CLOCK ROOTS
# A pin is traced back through buffers, inverters and clock gates to its
# port. A gate's CLK input is followed, any other cell only when it has a
# single input. Anything else (a flop, a mux) is the root itself. A pin
# reached through the idle gate lies on the core's tree, named by the gate in
# ::traced_tree, and any other on the tree of its port. Unit gates are
# branches of the core's tree, balanced with it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  set ::traced_tree ""
  set ::traced_gate ""
  while {$net ne "NULL"} {
    if {$net in $visited} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies on a loop"
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    set next NULL
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lappend inputs $input
      if {[[$input getMTerm] getName] eq $::clock_pin} {
        set next $input
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    set gate [expr {[[$inst getMaster] getName] in $::clock_gate_masters}]
    if {$next eq "NULL" || ([[$inst getMaster] isSequential] && !$gate)} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {$gate && $::traced_gate eq ""} {
      set ::traced_gate [$inst getName]
    }
    if {$gate && [string match $::idle_gate_instance [$inst getName]]} {
      set ::traced_tree [$inst getName]
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN FLOPS BY ROOT
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $scan_enable_pin] eq "NULL" || ![$master isSequential] || [$master getName] in $clock_gate_masters} {
    continue
  }
  set clock [$inst findITerm $clock_pin]
  set root [trace_root $clock]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock"
  }
  lappend flops($root) $inst
  set flop_root($inst) $root
  set flop_tree($inst) [expr {$traced_tree eq "" ? $root : $traced_tree}]
  set flop_gate($inst) [expr {$traced_gate eq "" ? $root : $traced_gate}]
  incr flop_count
}
puts "scan: $flop_count scan flops on roots [lsort [array names flops]]"

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from an asynchronous port, or from a flop
# on another root, is the first stage of a synchronizer. Such a flop must not
# drive a scan_out port, or the crossing check sees it leave the block.
set first_stages {}
foreach root [array names flops] {
  foreach inst $flops($root) {
    set net [[$inst findITerm $data_pin] getNet]
    set source NULL
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] in $async_inputs} {
          set source port
        }
      }
      set driver [driver_of $net]
      if {$source ne "NULL" || $driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[info exists flop_root($driver_inst)]} {
        if {$flop_root($driver_inst) ne $root} {
          set source flop
        }
        break
      }
      set inputs {}
      foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$source ne "NULL"} {
      lappend first_stages $inst
    }
  }
}
puts "scan: [llength $first_stages] synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# ORDER
# Each range's flops are ordered root by root, and the order is cut into
# chains of balanced length. Two orders are tried and the shorter is kept:
# a serpentine over bands of 1 to 32 rows, which suits flops spread evenly,
# and a Hilbert curve over the flops' extent, which suits flops crowded in
# channels with a few strung along the gaps between macros.
proc tour_length {order} {
  set length 0
  set previous {}
  foreach inst $order {
    set here [centre $inst]
    if {$previous ne ""} {
      incr length [distance $previous $here]
    }
    set previous $here
  }
  return $length
}

proc serpentine {points band} {
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Index of each point on a Hilbert curve over a grid of size by size
# squares spanning the points, as {index inst} pairs
proc hilbert_keys {points size} {
  set x_low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y_low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
  set x_high [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
  set span [expr {max(1, $x_high - $x_low, $y_high - $y_low) + 1}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set x [expr {($x - $x_low) * $size / $span}]
    set y [expr {($y - $y_low) * $size / $span}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
      set right [expr {($x & $step) > 0}]
      set up [expr {($y & $step) > 0}]
      incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$size - 1 - $x}]
          set y [expr {$size - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index $inst]
  }
  return $keyed
}

proc hilbert {points} {
  return [lmap item [lsort -integer -index 0 [hilbert_keys $points 1024]] {lindex $item 1}]
}

# Tiles follow each other along a Hilbert curve, and in each tile the flops
# behind one clock gate follow each other, so that a chain passes from one
# gate's branch to another's a few times a tile and not at most hops. A hop
# between branches has no common clock path below the gates, and the
# derates then ask hold buffers of it.
proc hilbert_by_gate {points} {
  set coarse {}
  foreach item [hilbert_keys $points $::scan_gate_grid] {
    dict set coarse [lindex $item 1] [lindex $item 0]
  }
  set keyed {}
  foreach item [hilbert_keys $points 1024] {
    lassign $item index inst
    lappend keyed [list [dict get $coarse $inst] $::flop_gate($inst) $index $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap item $sorted {lindex $item 3}]
}

# The shorter of a Hilbert curve and serpentines of 1 to 32 rows, or the
# order by gates in tiles where the flops sit behind several clock gates
proc shortest_order {insts row_height} {
  set points [lmap inst $insts {list $inst {*}[centre $inst]}]
  if {[llength [lsort -unique [lmap inst $insts {set ::flop_gate($inst)}]]] > 1} {
    set order [hilbert_by_gate $points]
    return [list "Hilbert curve by gates in tiles" $order [tour_length $order]]
  }
  set trials [list "Hilbert curve" [hilbert $points]]
  foreach rows {1 2 4 8 16 32} {
    lappend trials "serpentine of $rows rows" [serpentine $points [expr {$rows * $row_height}]]
  }
  set best_length -1
  foreach {name order} $trials {
    set length [tour_length $order]
    if {$best_length < 0 || $length < $best_length} {
      set best [list $name $order $length]
      set best_length $length
    }
  }
  return $best
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set chains {}
foreach {roots range} $scan_domains {
  lassign $range first_port last_port
  set ports [expr {$last_port - $first_port + 1}]
  set members {}
  foreach root $roots {
    if {![info exists flops($root)]} {
      error "clock root $root has no scan flops"
    }
    # Flops of one tree stay together, and the trees follow each other
    # along a Hilbert curve over their centres.
    array unset tree_flops
    foreach inst $flops($root) {
      lappend tree_flops($flop_tree($inst)) $inst
    }
    set tree_points {}
    foreach tree [lsort [array names tree_flops]] {
      set centres [lmap inst $tree_flops($tree) {centre $inst}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
      lappend tree_points [list $tree $x $y]
    }
    set root_length 0
    foreach tree [hilbert $tree_points] {
      lassign [shortest_order $tree_flops($tree) $row_height] name order length
      lappend members {*}$order
      incr root_length $length
    }
    puts [format "scan: %s has %d trees, ordered within each, %.1f mm" $root [llength $tree_points] \
      [expr {$root_length / 1000.0 / $dbu}]]
    unset flops($root)
  }

  set count [llength $members]
  set length [expr {($count + $ports - 1) / $ports}]
  if {$length > $chain_limit || $count < $ports} {
    error "$count flops of $roots do not fit $ports chains of 1 to $chain_limit flops"
  }
  set start 0
  for {set index 0} {$index < $ports} {incr index} {
    set size [expr {$count / $ports + ($index < $count % $ports ? 1 : 0)}]
    set chain [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set port [expr {$first_port + $index}]

    # run each chain from the end nearer its scan_in pin
    set in_pin [port_centre scan_in\[$port\]]
    set out_pin [port_centre scan_out\[$port\]]
    set forward [expr {[distance $in_pin [centre [lindex $chain 0]]] + [distance [centre [lindex $chain end]] $out_pin]}]
    set backward [expr {[distance $in_pin [centre [lindex $chain end]]] + [distance [centre [lindex $chain 0]] $out_pin]}]
    if {$backward < $forward} {
      set chain [lreverse $chain]
    }

    # a synchronizer first stage never ends a chain
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {[lindex $chain $last] ni $first_stages} {
        break
      }
    }
    if {$last < 0} {
      error "chain $port holds only synchronizer first stages"
    }
    if {$last < [llength $chain] - 1} {
      set end [lindex $chain $last]
      set chain [linsert [lreplace $chain $last $last] end $end]
    }
    lappend chains $port $chain
  }
}
set unassigned [array names flops]
if {[llength $unassigned] > 0} {
  error "clock roots without scan ports: $unassigned"
}

# STITCHING
proc output_net {inst} {
  set output [$inst findITerm $::output_pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$::output_pin]
    $output connect $net
  }
  return $net
}

set lockups 0
set wire 0
foreach {port chain} $chains {
  set in_bterm [$block findBTerm scan_in\[$port\]]
  set out_bterm [$block findBTerm scan_out\[$port\]]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "no scan_in or scan_out port $port"
  }
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$port\]]
    $in_bterm connect $net
  }
  set position [port_centre scan_in\[$port\]]
  set previous NULL
  foreach inst $chain {
    # lockup latch on the launching clock where the tree changes
    if {$previous ne "NULL" && $flop_tree($previous) ne $flop_tree($inst)} {
      set name scan_lockup_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm $clock_pin] getNet]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set net $latch_net
      incr lockups
    }
    set data [$inst findITerm $scan_data_pin]
    $data disconnect
    $data connect $net
    set net [output_net $inst]
    set here [centre $inst]
    incr wire [distance $position $here]
    set position $here
    set previous $inst
  }
  incr wire [distance $position [port_centre scan_out\[$port\]]]

  # the port leaves its tie cell for the last flop
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    set driver [driver_of $tied]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$port\] is not tied off, so it may be stitched already"
    }
    set tie_inst [$driver getInst]
    $out_bterm disconnect
    $driver disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    set in_use 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set in_use 1
      }
    }
    if {!$in_use} {
      odb::dbInst_destroy $tie_inst
    }
  }
  $out_bterm connect $net
}

# SCAN ENABLE
set scan_enable_net [$block findNet scan_en]
set loose 0
foreach {port chain} $chains {
  foreach inst $chain {
    set enable [[$inst findITerm $scan_enable_pin] getNet]
    if {$enable eq "NULL" || [trace_root [$inst findITerm $scan_enable_pin]] ne "scan_en"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose scan flops do not take scan_en"
}

# CHAIN LIST
set chain_file $::env(BUILD_DIR)/scan_chains.txt
set stream [open $chain_file w]
set lengths {}
foreach {port chain} $chains {
  lappend lengths [llength $chain]
  puts $stream "chain $port [llength $chain] [lsort -unique [lmap inst $chain {set flop_root($inst)}]]"
  foreach inst $chain {
    puts $stream "  [$inst getName]"
  }
}
close $stream
puts [format "scan: %d chains, %d to %d flops, %d lockup latches, %.1f mm of chain wire by Manhattan estimate" \
  [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups [expr {double($wire) / $dbu / 1000}]]
puts "scan: chains listed in $chain_file"
