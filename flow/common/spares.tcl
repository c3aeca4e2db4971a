# SPARE CELLS
# Clusters of spare cells let a later change be made in the metal and via
# layers alone. They are placed on the globally placed design, legalized and
# then fixed, so that no later stage moves, resizes or removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top $::env(TOP)

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock pin is traced back through buffers, inverters and clock gates to
# its port.
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
        if {[[$input getMTerm] getName] eq "CLK"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A reset pin is traced back through the buffers and inverters of its tree
# to the net that feeds the tree, which must have the pin's polarity.
proc reset_source {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [spare_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}

# REGISTERS AND THEIR DOMAINS
# Each clock domain's reset is the source net that most of its registers'
# resets come from.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {![$master isSequential] || [string match *lgcp* [$master getName]] || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  set port [spare_clock_port [$inst findITerm CLK]]
  set centre [spare_centre $inst]
  set key [list [expr {[lindex $centre 0] / (5 * $dbu)}] [expr {[lindex $centre 1] / (5 * $dbu)}] $port]
  if {![info exists register_seen($key)]} {
    set register_seen($key) 1
    lappend registers [list $centre $port]
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set source [reset_source [$reset getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set driver [spare_driver $source]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict incr reset_votes($port) [$source getName]
}
if {[llength $registers] == 0} {
  error "spares: no registers to serve"
}
foreach port [array names reset_votes] {
  set best ""
  set best_count 0
  dict for {name count} $reset_votes($port) {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  set domain_reset($port) $best
  puts "spares: domain $port takes reset $best ($best_count registers)"
}

# CLOCK NETS
# At the top the core's spares hang below the idle gate, and the cluster
# beside the AHB registers takes hclk. In the lane every spare takes clk.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}
set core_clock [port_net clk]
if {$top eq "nutria_demod"} {
  set core_clock NULL
  foreach inst [$block getInsts] {
    if {[string match $idle_gate_instance [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
      set core_clock [[$inst findITerm GCLK] getNet]
    }
  }
  if {$core_clock eq "NULL"} {
    error "spares: no idle gate output"
  }
}

# CLUSTER CENTRES
# Centres are registers, so that each lies in the rows among the logic it
# serves. The cluster count stays within its share of the level's cells.
set cover [expr {[dict get $spare_cover $top] * $dbu}]
set cluster_cells 1
foreach {kind master count} $spare_mix {
  incr cluster_cells $count
}

# The level's cells at synthesis are the cell instances of its netlist.
set netlist [open $::env(BUILD_DIR)/synth.v]
set design_cells 0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*sg13g2_\S+\s+\S+\s*\(} $line]} {
    incr design_cells
  }
}
close $netlist
lassign [dict get $spare_share $top] share_low share_high
set min_clusters [expr {int(ceil($share_low * $design_cells / $cluster_cells))}]
set max_clusters [expr {int(floor($share_high * $design_cells / $cluster_cells))}]

proc nearest_register {point} {
  set best ""
  set best_distance inf
  foreach register $::registers {
    set centre [lindex $register 0]
    set distance [spare_distance $centre $point]
    if {$distance < $best_distance} {
      set best $centre
      set best_distance $distance
    }
  }
  return $best
}

proc farthest_register {centres} {
  set worst ""
  set worst_distance -1
  foreach register $::registers {
    set centre [lindex $register 0]
    set distance inf
    foreach point $centres {
      set distance [expr {min($distance, [spare_distance $centre $point])}]
    }
    if {$distance > $worst_distance} {
      set worst $centre
      set worst_distance $distance
    }
  }
  return [list $worst $worst_distance]
}

# Each centre moves to the Manhattan middle of the registers nearest to it,
# taken as the register nearest that middle.
proc spread_centres {centres} {
  set groups [lrepeat [llength $centres] {}]
  foreach register $::registers {
    set centre [lindex $register 0]
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $centres]} {incr index} {
      set distance [spare_distance $centre [lindex $centres $index]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $centre]]
  }
  set moved {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    set group [lindex $groups $index]
    if {[llength $group] == 0} {
      lappend moved [lindex $centres $index]
      continue
    }
    set sums [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
    set differences [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
    set u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
    set v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
    lappend moved [nearest_register [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]]
  }
  return $moved
}

# Centres are spread again while the farthest register comes nearer.
proc spread_until_still {centres} {
  set distance [lindex [farthest_register $centres] 1]
  for {set round 0} {$round < 30} {incr round} {
    set moved [spread_centres $centres]
    set moved_distance [lindex [farthest_register $moved] 1]
    if {$moved_distance >= $distance} {
      break
    }
    set centres $moved
    set distance $moved_distance
  }
  return [list $centres $distance]
}

# A first centre is the register nearest the middle of the core. Centres are
# then added at the register farthest from every centre, and all are spread
# again after each, until every register lies within the cover distance.
set core [$block getCoreArea]
set centres [list [nearest_register [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]]
while {1} {
  lassign [spread_until_still $centres] centres best_distance
  if {$best_distance <= $cover && [llength $centres] >= $min_clusters} {
    break
  }
  if {[llength $centres] >= $max_clusters} {
    set centres {}
    break
  }
  lappend centres [lindex [farthest_register $centres] 0]
}

# At the top, the cluster nearest the middle of the AHB registers takes hclk
# and goes first.
if {$top eq "nutria_demod" && [llength $centres] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers {
    if {[lindex $register 1] eq "hclk"} {
      set sum_x [expr {$sum_x + [lindex $register 0 0]}]
      set sum_y [expr {$sum_y + [lindex $register 0 1]}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no hclk registers"
  }
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set nearest 0
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {[spare_distance [lindex $centres $index] $middle] < [spare_distance [lindex $centres $nearest] $middle]} {
      set nearest $index
    }
  }
  set centres [concat [list [lindex $centres $nearest]] [lreplace $centres $nearest $nearest]]
}
if {[llength $centres] == 0} {
  error [format "spares: %d clusters leave a register farther than %.0f um from the nearest" \
    $max_clusters [expr {$cover / $dbu}]]
}
puts [format "spares: %d clusters placed, every register within %.0f um of a centre" [llength $centres] [expr {$best_distance / $dbu}]]

# CELLS
# Every input is tied low by the cluster's own tie cell, but for the flops'
# clock, reset, scan input and scan enable, and the clock gate's clock.
proc spare_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells of cluster index at the point given, as a list
proc spare_cluster {index x y} {
  set block [ord::get_db_block]
  set clock $::core_clock
  set port clk
  if {$::top eq "nutria_demod" && $index == 0} {
    set clock [port_net hclk]
    set port hclk
  }
  if {![info exists ::domain_reset($port)]} {
    error "spares: domain $port has no reset"
  }
  set reset [$block findNet $::domain_reset($port)]
  set row_y [expr {$y - $y % int(round($::row_height * $::dbu))}]

  set tie [spare_inst $::spare_tie_master spare_c${index}_tie_0 $x $row_y]
  set tie_net [odb::dbNet_create $block spare_c${index}_tie_net]
  [$tie findITerm L_LO] connect $tie_net
  set insts [list $tie]

  foreach {kind master count} $::spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [spare_inst $master spare_c${index}_${kind}_$n $x $row_y]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          RESET_B { $iterm connect $reset }
          SCE {
            if {$kind eq "dff"} {
              $iterm connect $::scan_enable
            } else {
              $iterm connect $tie_net
            }
          }
          SCD {}
          default { $iterm connect $tie_net }
        }
      }
    }
  }
  return $insts
}

set scan_enable [port_net scan_en]
set spare_insts {}
set spare_file [open $::env(BUILD_DIR)/spares.txt w]
set cluster 0
foreach centre $centres {
  lappend spare_insts {*}[spare_cluster $cluster {*}$centre]
  incr cluster
}

# LEGALIZED, THEN FIXED
# The legalizer can scatter a cluster whose centre lies in a narrow band of
# rows, once as far as across an SRAM row. Such a cluster is put together
# again at the median of its cells and legalized once more.
proc cluster_spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [spare_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}] \
    [lindex $xs $middle] [lindex $ys $middle]]
}

# Clusters spread over more than the limit are gathered and legalized again
proc gather_clusters {} {
  set block [ord::get_db_block]
  set max_spread [expr {$::spare_max_spread * $::dbu}]
  set names [lmap inst $::spare_insts {$inst getName}]
  for {set round 0} {$round < 2} {incr round} {
    set spread_clusters 0
    for {set index 0} {$index < $::cluster} {incr index} {
      set insts [lmap name [lsearch -all -inline -glob $names spare_c${index}_*] {$block findInst $name}]
      lassign [cluster_spread $insts] spread x y
      if {$spread <= $max_spread} {
        continue
      }
      incr spread_clusters
      puts [format "spares: cluster %d spread over %.0f um, gathered at (%.0f %.0f)" $index [expr {$spread / $::dbu}] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      foreach inst $insts {
        $inst setLocation $x [expr {$y - $y % int(round($::row_height * $::dbu))}]
      }
    }
    if {$spread_clusters == 0} {
      return
    }
    if {$round == 1} {
      error "spares: $spread_clusters clusters still spread over more than $::spare_max_spread um"
    }
    detailed_placement
  }
}

# Centre of each cluster's legalized box, as the floorplan check takes it
proc legalized_centres {} {
  set boxes {}
  foreach inst $::spare_insts {
    regexp {^spare_c([0-9]+)_} [$inst getName] -> index
    set box [$inst getBBox]
    if {[dict exists $boxes $index]} {
      lassign [dict get $boxes $index] x_min y_min x_max y_max
    } else {
      lassign {inf inf -inf -inf} x_min y_min x_max y_max
    }
    dict set boxes $index [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
  set centres {}
  for {set index 0} {$index < $::cluster} {incr index} {
    lassign [dict get $boxes $index] x_min y_min x_max y_max
    lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  }
  return $centres
}

# Functional registers where they now stand
proc register_centres {} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$master isSequential] || [string match *lgcp* [$master getName]]
        || [string match sg13g2_dllrq* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend centres [list [spare_centre $inst] {}]
  }
  return $centres
}

detailed_placement
gather_clusters

# REACH ON THE LEGALIZED CLUSTERS
# A cluster's legalized box can settle some 20 um from the register that it
# was placed at, so the reach is measured again from the boxes, as the
# floorplan check measures it, and a cluster goes to the farthest register
# while any lies beyond the cover.
while {1} {
  set registers [register_centres]
  lassign [farthest_register [legalized_centres]] worst distance
  puts [format "spares: %d clusters legalized, the farthest register %.1f um from one" $cluster [expr {$distance / $dbu}]]
  if {$distance <= $cover} {
    break
  }
  if {$cluster >= $max_clusters} {
    puts [format "spares: %d clusters, the share limit, leave a register %.1f um from the nearest" $cluster [expr {$distance / $dbu}]]
    break
  }
  lappend spare_insts {*}[spare_cluster $cluster {*}$worst]
  incr cluster
  detailed_placement
  gather_clusters
}
set share [expr {double($cluster * $cluster_cells) / $design_cells}]
puts [format "spares: %d clusters of %d cells, %.2f%% of the %d cells at synthesis" $cluster $cluster_cells [expr {100 * $share}] $design_cells]

foreach inst $spare_insts {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^spare_c([0-9]+)_} $name -> cluster
  set location [$inst getLocation]
  puts $spare_file [format "%s %s %s %d %d %s" $cluster $name $master [lindex $location 0] [lindex $location 1] [$inst getOrient]]
  $inst setPlacementStatus FIRM
  if {![string match *_dff_* $name] && ![string match *_icg_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
close $spare_file
set_dont_touch [get_nets spare_c*_tie_net]
puts "spares: [llength $spare_insts] cells fixed, listed in $::env(BUILD_DIR)/spares.txt"
