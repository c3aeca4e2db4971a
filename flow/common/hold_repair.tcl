# HOLD REPAIR
# Hold is repaired in two passes. The first may use the kit's delay cells
# alone, to a margin lowered by about one buffer's delay, so that only the
# endpoints that lack more than a buffer's delay take one. The second uses
# buffers alone, to the full margin. The repair takes, for a whole pass, the
# one cell that gives the most delay per area, so both kinds in one pass
# would make every fix a delay cell, also the fixes of one or two buffers.
#
# Delay cells stay off the paths from the level's inputs to their first
# registers: those paths are left out of the first pass, and a delay cell
# that the first pass put where an input's path also runs becomes a buffer
# before the second. Every hold cell keeps its master once inserted, since
# sizing treats delay cells and buffers as one family.

# Names of the instances of the block, as a dict
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Instances that are not in the dict of names given, as a list
proc new_instances {names} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Input ports whose paths are timed for hold, as port objects. Clock ports,
# ports held by case analysis and ports whose hold the constraints already
# cut are left out, so that the first pass's own exception can be taken back
# without taking theirs.
proc hold_timed_inputs {} {
  set ports {}
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set clock_names [lmap port $clock_ports {get_full_name $port}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_names} {
      continue
    }
    if {[llength [find_timing_paths -from $port -path_delay min -group_path_count 1]] == 0} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

# Instances in the combinational cones of the input ports given, up to the
# first registers and blocks, as a dict of names
proc input_cones {ports} {
  set block [ord::get_db_block]
  set cone {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

# Hold cells by master at the end of a stage: count and area of the
# instances that the hold repairs of the flow inserted, by their names
proc report_hold_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set areas {}
  foreach inst [$block getInsts] {
    if {![string match $::hold_cell_names [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts $name
    if {![dict exists $areas $name]} {
      dict set areas $name 0.0
    }
    dict set areas $name [expr {[dict get $areas $name] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set total_count 0
  set total_area 0.0
  foreach name [lsort [dict keys $counts]] {
    puts [format "hold cells: %-24s %6d %10.1f um2" $name [dict get $counts $name] [dict get $areas $name]]
    incr total_count [dict get $counts $name]
    set total_area [expr {$total_area + [dict get $areas $name]}]
  }
  puts [format "hold cells: %-24s %6d %10.1f um2" total $total_count $total_area]
}

# Two passes to the margin given; the hold cells inserted keep their masters
proc repair_hold {margin} {
  set before [instance_names]
  set buffers [get_lib_cells $::hold_buffer_cells]
  set delay_cells [get_lib_cells $::hold_delay_cells]
  set lowered [expr {$margin - $::hold_delay_lowering}]
  if {[llength $::hold_delay_cells] > 0} {
    set inputs [hold_timed_inputs]
    if {[llength $inputs] > 0} {
      set_false_path -hold -from $inputs
    }
    set_dont_use $buffers
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $lowered
    unset_dont_use $buffers
    set_dont_use $delay_cells
    if {[llength $inputs] > 0} {
      unset_path_exceptions -hold -from $inputs
    }
    # A delay cell where an input's path also runs becomes a buffer.
    set cone [input_cones $inputs]
    set delay_count 0
    set swapped 0
    foreach inst [new_instances $before] {
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      incr delay_count
      if {[dict exists $cone [$inst getName]]} {
        replace_cell [$inst getName] $::hold_input_buffer
        incr swapped
      }
    }
    puts [format "hold repair: %d delay cells to %.3f ns, %d of them on an input's path became %s" \
      $delay_count $lowered $swapped $::hold_input_buffer]
  }
  repair_timing -hold -hold_margin $margin
  set kept [keep_hold_cells $before]
  puts "hold repair: $kept hold cells added to $margin ns"
}

# The hold cells added since the dict of names given keep their masters
proc keep_hold_cells {before} {
  set kept 0
  foreach inst [new_instances $before] {
    if {[string match $::hold_cell_names [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
  puts "hold cells: $kept new ones kept at their masters"
  return $kept
}
