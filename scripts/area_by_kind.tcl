# INPUTS
set db_file $::env(LAYOUT)
if {![file readable $db_file]} {
  puts "area by kind: FAIL, cannot read $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE TREES
# Buffers and inverters behind a tie cell carry its constant, so they count
# with the ties.
source scripts/tie_tree.tcl
set tie_tree [tie_tree_names $block]

# KINDS
# Clock tree cells are the tree builder's buffers and the flow's SRAM and
# always-on balance buffers, which all drive clock nets. Buffers and
# inverters that keep synthesis's names are logic.
proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    return spares
  }
  if {[dict exists $::tie_tree $name]} {
    return ties
  }
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    return fill
  }
  if {[string match sg13g2_antennanp $master]} {
    return diodes
  }
  if {[string match *lgcp* $master]} {
    return "clock gates"
  }
  if {[[$inst getMaster] isSequential]} {
    return registers
  }
  if {[string match {sg13g2_[bi][un][fv]_*} $master] || [string match sg13g2_dlygate* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return "clock tree"
      }
    }
    if {[string match input* $name] || [string match output* $name]} {
      return "port buffers"
    }
    if {[string match _* $name]} {
      return logic
    }
    return "repair buffers"
  }
  return logic
}

set kinds {registers "clock gates" "clock tree" logic "port buffers" "repair buffers" ties diodes spares fill}
foreach kind $kinds {
  dict set area $kind 0.0
  dict set count $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set kind [kind $inst]
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr count $kind
}

# REPORT
# Fill stays out of the total, as in the floorplan check's utilization.
set total 0.0
set total_count 0
puts [format "%-16s %8s %12s" kind cells "area um2"]
foreach kind $kinds {
  puts [format "%-16s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ne "fill"} {
    set total [expr {$total + [dict get $area $kind]}]
    incr total_count [dict get $count $kind]
  }
}
puts [format "%-16s %8d %12.0f" "total, no fill" $total_count $total]
