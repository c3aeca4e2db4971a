# INPUTS
proc fail {message} {
  puts "repair pools: FAIL, $message"
  exit 1
}

foreach name {LAYOUT FAST_LIB RC_SETTINGS} {
  if {![info exists ::env($name)]} {
    fail "no $name given"
  }
}
set db_file $::env(LAYOUT)
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

set libraries [list $::env(FAST_LIB)]
if {[info exists ::env(MACRO_FAST_LIBS)]} {
  lappend libraries {*}$::env(MACRO_FAST_LIBS)
}
foreach lib $libraries {
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    fail "cannot read $lib"
  }
}
if {![file readable $::env(RC_SETTINGS)]} {
  fail "cannot read $::env(RC_SETTINGS)"
}
source $::env(RC_SETTINGS)
estimate_parasitics -placement

# NETLIST HELPERS
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc area_of {inst} {
  return [master_area [$inst getMaster]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driver of a net, as {iterm ITERM}, {port NAME} or {none}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

# Loads of a net, as {iterm ITERM} and {port NAME}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc bus_of {name} {
  regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {[*]} bus
  return $bus
}

# TIE TREES
# Buffers and inverters behind a tie cell carry its constant, so they count
# with the ties.
source scripts/tie_tree.tcl
set tie_tree [tie_tree_names $block]

# CAUSES
# Each repair names its cells after the step that made them, with a number
# from a counter that the database keeps for all steps.
set repair_names {
  {^hold[0-9]+$}                 hold
  {^fanout[0-9]+$}               fanout
  {^scan_enable_buffer[0-9]*$}   fanout
  {^load_slew[0-9]+$}            "slew and capacitance"
  {^max_cap[0-9]+$}              "slew and capacitance"
  {^wire[0-9]+$}                 "slew and capacitance"
  {^rebuffer[0-9]+$}             rebuffer
  {^split[0-9]+$}                "setup, buffers"
  {^remap[0-9]+$}                "setup, rebuilt logic"
  {^input[0-9]+$}                "port buffers and diodes"
  {^output[0-9]+$}               "port buffers and diodes"
  {^port_buffer_.+[0-9]+$}       "port buffers and diodes"
  {^block_output_buffer[0-9]*$}  "port buffers and diodes"
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc first_cause {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    return "not repair"
  }
  if {[string match spare_* $name] || [dict exists $::tie_tree $name] || [drives_clock $inst]} {
    return "not repair"
  }
  if {[string match _* $name] || [$master isSequential]} {
    return "not repair"
  }
  if {$master_name eq "sg13g2_antennanp"} {
    return "port buffers and diodes"
  }
  foreach {pattern cause} $::repair_names {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  return unknown
}

set unknown {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set cause [first_cause $inst]
  dict set cause_of [$inst getName] $cause
  if {$cause eq "unknown"} {
    lappend unknown $inst
  }
}
if {[llength $unknown] > 0} {
  set first [lindex $unknown 0]
  fail "[llength $unknown] cells of unknown cause, such as [$first getName] [[$first getMaster] getName]"
}

proc cause {inst} {
  return [dict get $::cause_of [$inst getName]]
}

# HOLD ENDS
# A hold cell's ends are the pins that its output reaches through buffers,
# inverters and delay cells. Scan data pins of registers, and the scan
# inputs of blocks and scan outputs of the level, end shift paths.
proc hold_ends {inst} {
  set ends {}
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach load [loads_of [$output getNet]] {
    lassign $load kind object
    if {$kind eq "iterm" && [is_buffer [$object getInst]]} {
      lappend ends {*}[hold_ends [$object getInst]]
    } else {
      lappend ends $load
    }
  }
  return $ends
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return $object
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc end_kind {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $object] ? "scan output" : "output port"}]
  }
  set master [[$object getInst] getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match scan_in* $pin] ? "block scan input" : "block pin"}]
  }
  if {[$master isSequential]} {
    return "register $pin"
  }
  return "logic input"
}

proc is_shift_end {end} {
  expr {[end_kind $end] in {"register SCD" "block scan input" "scan output"}}
}

# The smaller of the rise and fall delays, from the timing arc through the cell
proc cell_delay {inst} {
  set from [input_of $inst]
  set to [output_of $inst]
  set pins "[$inst getName]/[[$from getMTerm] getName] [$inst getName]/[[$to getMTerm] getName]"
  set edges [get_timing_edges -from [get_pins [lindex $pins 0]] -to [get_pins [lindex $pins 1]]]
  if {[llength $edges] == 0} {
    fail "no timing arc from [lindex $pins 0] to [lindex $pins 1]"
  }
  set delay ""
  foreach edge $edges {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {![string is double -strict $value]} {
        fail "no $property on [lindex $pins 0] to [lindex $pins 1]"
      }
      if {$delay eq "" || $value < $delay} {
        set delay $value
      }
    }
  }
  return $delay
}

set ends_of {}
set hold_delay {}
foreach inst [$block getInsts] {
  if {![dict exists $cause_of [$inst getName]] || [cause $inst] ne "hold"} {
    continue
  }
  set ends [hold_ends $inst]
  if {[llength $ends] == 0} {
    fail "hold cell [$inst getName] reaches no end, so its path cannot be told"
  }
  set shift 0
  foreach end $ends {
    incr shift [is_shift_end $end]
  }
  if {$shift == [llength $ends]} {
    set kind "hold, scan shift"
  } elseif {$shift == 0} {
    set kind "hold, functional"
  } else {
    set kind "hold, both"
  }
  dict set cause_of [$inst getName] $kind
  dict set ends_of [$inst getName] $ends
  dict set hold_delay [$inst getName] [cell_delay $inst]
}

# PLACEMENT BUFFERING
# Timing-driven global placement keeps the buffers of its repair_design
# call, which go by the rebuffering's name. The counter dates them: they
# come before every cell of the later repairs.
proc name_number {name} {
  if {[regexp {([0-9]+)$} $name -> number]} {
    return [scan $number %d]
  }
  return ""
}
set first_later ""
foreach inst [$block getInsts] {
  if {![dict exists $cause_of [$inst getName]] || [cause $inst] in {"not repair" rebuffer}
    || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    continue
  }
  set number [name_number [$inst getName]]
  if {$number ne "" && ($first_later eq "" || $number < $first_later)} {
    set first_later $number
  }
}
dict for {name cause} $cause_of {
  if {$cause eq "rebuffer"} {
    if {$first_later eq ""} {
      fail "no cell of a later repair dates the rebuffering, such as $name"
    }
    dict set cause_of $name [expr {[name_number $name] < $first_later ? "placement buffering" : "setup, buffers"}]
  }
}

# BUFFER TREES
# Cells of fanout, slew and setup buffering and port buffers make the trees
# that stand between an original driver and its loads.
proc in_tree {inst} {
  if {![is_buffer $inst]} {
    return 0
  }
  expr {[cause $inst] in {fanout "slew and capacitance" "placement buffering" "setup, buffers" "port buffers and diodes"}}
}

# Root of a net, as {net driver}, through the tree cells ahead of it
proc root_of {net} {
  if {[dict exists $::roots [$net getName]]} {
    return [dict get $::roots [$net getName]]
  }
  lassign [driver_of $net] kind object
  if {$kind eq "iterm" && [in_tree [$object getInst]] && [[input_of [$object getInst]] getNet] ne "NULL"} {
    set root [root_of [[input_of [$object getInst]] getNet]]
  } elseif {$kind eq "iterm"} {
    set root [list $net "[[$object getInst] getName] [[[$object getInst] getMaster] getName]"]
  } elseif {$kind eq "port"} {
    set root [list $net "port $object"]
  } else {
    set root [list $net "no driver"]
  }
  dict set ::roots [$net getName] $root
  return $root
}
set roots {}

# Loads at the end of a tree, and its cells
proc tree_count {net} {
  set loads 0
  set cells {}
  foreach load [loads_of $net] {
    lassign $load kind object
    if {$kind eq "iterm" && [in_tree [$object getInst]] && [[output_of [$object getInst]] getNet] ne "NULL"} {
      set inst [$object getInst]
      lassign [tree_count [[output_of $inst] getNet]] below below_cells
      incr loads $below
      lappend cells $inst {*}$below_cells
    } else {
      incr loads
    }
  }
  return [list $loads $cells]
}

# POOLS
# A pool is what a group of cells serves: the tree's original net for
# buffering, the bus of the ends for hold, the port for port buffers.
set totals {}
set pools {}
proc add {dict_name key cause area} {
  upvar #0 $dict_name table
  if {![dict exists $table $cause $key]} {
    dict set table $cause $key {0 0.0}
  }
  lassign [dict get $table $cause $key] count sum
  dict set table $cause $key [list [expr {$count + 1}] [expr {$sum + $area}]]
}

# Port of a port buffer or diode, or the net of a diode elsewhere
proc port_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      return [bus_of [$bterm getName]]
    }
  }
  if {[llength $nets] == 0} {
    return unconnected
  }
  return [bus_of [[lindex $nets 0] getName]]
}

set patterns {}
set repair_buffers {0 0.0}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [$inst getName]
  set cause [cause $inst]
  set area [area_of $inst]
  add totals all $cause $area
  if {$cause eq "not repair"} {
    continue
  }
  regsub -all {[0-9]+} $name {#} pattern
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} family
  add patterns "$pattern $family" $cause $area
  if {[is_buffer $inst] && ![regexp {^(input|output)[0-9]+$} $name]} {
    lassign $repair_buffers count sum
    set repair_buffers [list [expr {$count + 1}] [expr {$sum + $area}]]
  }
  # A hold cell's area is shared among its ends, and it counts once in each pool.
  if {[string match "hold, *" $cause]} {
    set ends [dict get $ends_of $name]
    set shares {}
    foreach end $ends {
      set key [expr {[end_kind $end] eq "logic input" ? "logic inputs" : [bus_of [end_name $end]]}]
      if {![dict exists $shares $key]} {
        dict set shares $key 0.0
      }
      dict set shares $key [expr {[dict get $shares $key] + $area / [llength $ends]}]
    }
    dict for {key share} $shares {
      add pools $key $cause $share
    }
    continue
  }
  if {$cause eq "port buffers and diodes"} {
    add pools [port_of $inst] $cause $area
  } elseif {[in_tree $inst]} {
    lassign [root_of [[input_of $inst] getNet]] root driver
    add pools [bus_of [$root getName]] $cause $area
  } else {
    add pools "rebuilt cones" $cause $area
  }
}

# REPORT BY CAUSE
set causes {"hold, functional" "hold, scan shift" "hold, both" fanout "slew and capacitance" \
  "placement buffering" "setup, buffers" "setup, rebuilt logic" "port buffers and diodes"}
set repair_count 0
set repair_area 0.0
foreach cause $causes {
  if {[dict exists $totals $cause]} {
    lassign [dict get $totals $cause all] count sum
    incr repair_count $count
    set repair_area [expr {$repair_area + $sum}]
  }
}
puts "repair pools: $level, [file normalize $db_file]"
puts [format "repair pools: %-34s %7s %11s %7s" cause cells "area um2" share]
foreach cause $causes {
  set count 0
  set sum 0.0
  if {[dict exists $totals $cause]} {
    lassign [dict get $totals $cause all] count sum
  }
  puts [format "repair pools: %-34s %7d %11.1f %6.1f%%" $cause $count $sum [expr {$repair_area > 0 ? 100.0 * $sum / $repair_area : 0.0}]]
}
puts [format "repair pools: %-34s %7d %11.1f" "repair total" $repair_count $repair_area]
lassign [dict get $totals "not repair" all] count sum
puts [format "repair pools: %-34s %7d %11.1f" "not repair" $count $sum]
puts [format "repair pools: %-34s %7d %11.1f" "repair buffers, as the area report" {*}$repair_buffers]

# The library's fanout limit tells which placement buffers split a net.
set file [open $::env(FAST_LIB)]
set liberty [read $file]
close $file
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)\s*;} $liberty -> max_fanout]} {
  fail "no default_max_fanout in the fast Liberty"
}
set tree_loads {}
set over {0 0.0}
foreach inst [$block getInsts] {
  if {![dict exists $cause_of [$inst getName]] || [cause $inst] ne "placement buffering"} {
    continue
  }
  lassign [root_of [[input_of $inst] getNet]] root driver
  if {![dict exists $tree_loads [$root getName]]} {
    dict set tree_loads [$root getName] [lindex [tree_count $root] 0]
  }
  if {[dict get $tree_loads [$root getName]] > $max_fanout} {
    lassign $over count sum
    set over [list [expr {$count + 1}] [expr {$sum + [area_of $inst]}]]
  }
}
puts [format "repair pools: %-34s %7d %11.1f" "placement buffering, over $max_fanout loads" {*}$over]

# NAME PATTERNS
puts ""
puts [format "%-28s %-20s %-34s %7s %11s" pattern masters cause cells "area um2"]
set rows {}
dict for {cause keys} $patterns {
  dict for {key value} $keys {
    lappend rows [list {*}$key $cause {*}$value]
  }
}
foreach row [lsort -integer -decreasing -index 3 $rows] {
  puts [format "%-28s %-20s %-34s %7d %11.1f" {*}$row]
}

# LARGEST POOLS
set pool_rows 5
puts ""
puts [format "%-34s %-48s %7s %11s" cause pool cells "area um2"]
foreach cause $causes {
  if {![dict exists $pools $cause]} {
    continue
  }
  set rows {}
  dict for {key value} [dict get $pools $cause] {
    lappend rows [list $key {*}$value]
  }
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$pool_rows - 1}]] {
    puts [format "%-34s %-48s %7d %11.1f" $cause {*}$row]
  }
}

# HOLD FIXES BY END
# Each hold cell's area is shared among the ends that it reaches, so the
# bins add up to the hold cells' area.
proc net_of_end {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [[[ord::get_db_block] findBTerm $object] getNet]
  }
  return [$object getNet]
}

proc chain_of {end} {
  set holds {}
  set net [net_of_end $end]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind object
    if {$kind ne "iterm" || ![is_buffer [$object getInst]]} {
      break
    }
    set inst [$object getInst]
    if {[string match "hold, *" [cause $inst]]} {
      lappend holds [$inst getName]
    }
    set net [[input_of $inst] getNet]
  }
  return $holds
}

set hold_ends {}
dict for {name ends} $ends_of {
  foreach end $ends {
    dict set hold_ends [end_name $end] $end
  }
}
set end_kinds {}
set fixes {}
dict for {end_name end} $hold_ends {
  dict incr end_kinds [end_kind $end]
  set delay 0.0
  set full 0.0
  set share 0.0
  set chain [chain_of $end]
  foreach name $chain {
    set inst [$block findInst $name]
    set delay [expr {$delay + [dict get $hold_delay $name]}]
    set full [expr {$full + [area_of $inst]}]
    set share [expr {$share + [area_of $inst] / [llength [dict get $ends_of $name]]}]
  }
  lappend fixes [list [expr {[is_shift_end $end] ? "shift" : "functional"}] [llength $chain] $delay $full $share]
}
puts ""
puts "repair pools: hold ends: [join [lmap {kind count} $end_kinds {format "%d %s" $count $kind}] {, }]"

set bins {{1 1} {2 2} {3 3} {4 4} {5 8} {9 16} {17 100000}}
proc bin_name {bin} {
  lassign $bin low high
  if {$low == $high} {
    return $low
  }
  return [expr {$high > 10000 ? ">[expr {$low - 1}]" : "$low-$high"}]
}
puts [format "repair pools: %-10s %9s %10s %9s %9s %10s %9s" "hold cells" "func ends" "area um2" "delay ns" "shift ends" "area um2" "delay ns"]
set sums {}
foreach bin $bins {
  lassign $bin low high
  set line [format "repair pools: %-10s" [bin_name $bin]]
  foreach kind {functional shift} {
    set count 0
    set area 0.0
    set delay 0.0
    foreach fix $fixes {
      lassign $fix fix_kind cells fix_delay full share
      if {$fix_kind eq $kind && $cells >= $low && $cells <= $high} {
        incr count
        set area [expr {$area + $share}]
        set delay [expr {$delay + $fix_delay}]
      }
    }
    dict incr sums "$kind count" $count
    if {![dict exists $sums "$kind area"]} {
      dict set sums "$kind area" 0.0
    }
    dict set sums "$kind area" [expr {[dict get $sums "$kind area"] + $area}]
    append line [format " %9d %10.1f %9.3f" $count $area [expr {$count > 0 ? $delay / $count : 0.0}]]
  }
  puts $line
}
puts [format "repair pools: %-10s %9d %10.1f %9s %9d %10.1f" total [dict get $sums "functional count"] [dict get $sums "functional area"] "" \
  [dict get $sums "shift count"] [dict get $sums "shift area"]]

# DELAY CELL PREDICTION
# The model's cells are timed from the fast Liberty at 0.05 ns input slew
# and 3 fF, as the smaller of rise and fall.
# Index of the breakpoint below a value, kept inside the table
proc lower_point {points value} {
  set index 0
  while {$index < [llength $points] - 2 && [lindex $points $index+1] < $value} {
    incr index
  }
  return $index
}

proc table_value {group slew load} {
  if {![regexp {index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);} $group -> index_1 index_2 values]} {
    fail "no delay table indices in the fast Liberty"
  }
  set slews [split [string map {" " ""} $index_1] ,]
  set loads [split [string map {" " ""} $index_2] ,]
  set rows {}
  foreach row [regexp -all -inline {"[^"]+"} $values] {
    lappend rows [split [string map {" " "" \" ""} $row] ,]
  }
  set i [lower_point $slews $slew]
  set j [lower_point $loads $load]
  set x [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
  set y [expr {($load - [lindex $loads $j]) / ([lindex $loads $j+1] - [lindex $loads $j])}]
  set value 0.0
  foreach {di dj weight} [list 0 0 [expr {(1 - $x) * (1 - $y)}] 1 0 [expr {$x * (1 - $y)}] 0 1 [expr {(1 - $x) * $y}] 1 1 [expr {$x * $y}]] {
    set value [expr {$value + $weight * [lindex $rows $i+$di $j+$dj]}]
  }
  return $value
}

if {![regexp {time_unit\s*:\s*"1ns"} $liberty] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $liberty]} {
  fail "the fast Liberty is not in ns and pF"
}
proc model_delay {cell} {
  set start [string first "cell ($cell)" $::liberty]
  if {$start < 0} {
    fail "no $cell in the fast Liberty"
  }
  set end [string first "\n  cell (" $::liberty [expr {$start + 1}]]
  set text [string range $::liberty $start [expr {$end < 0 ? "end" : $end}]]
  set delay ""
  foreach arc {cell_rise cell_fall} {
    if {![regexp [format {%s\s*\(([A-Za-z0-9_]+)\)\s*\{([^\}]*)\}} $arc] $text -> template group]} {
      fail "no $arc table for $cell in the fast Liberty"
    }
    set template_head [format {lu_table_template \(%s\) \{\s*variable_1 : input_net_transition;\s*variable_2 : total_output_net_capacitance;} $template]
    if {![regexp $template_head $::liberty]} {
      fail "table $template of $cell is not slew by load"
    }
    set value [table_value $group 0.05 0.003]
    if {$delay eq "" || $value < $delay} {
      set delay $value
    }
  }
  return $delay
}
set delay_cell sg13g2_dlygate4sd3_1
set small_buffer sg13g2_buf_1
set cell_delay [model_delay $delay_cell]
set buffer_delay [model_delay $small_buffer]
set cell_area [master_area [[ord::get_db] findMaster $delay_cell]]
set buffer_area [master_area [[ord::get_db] findMaster $small_buffer]]

# Model: an end's hold delay D becomes floor((D - buf_1)/sd3) delay cells and whole buf_1 for the rest, each at its delay for 0.05 ns slew and 3 fF, shared among the ends as the present chain is.
puts [format "repair pools: model cells %s %.3f ns %.2f um2, %s %.3f ns %.2f um2, at the fast corner" \
  $delay_cell $cell_delay $cell_area $small_buffer $buffer_delay $buffer_area]
puts [format "repair pools: %-18s %7s %12s %14s %11s %8s" "delay cell saving" ends "present um2" "predicted um2" "saving um2" saving]
set all {0 0.0 0.0}
foreach kind {functional shift} {
  set count 0
  set present 0.0
  set predicted 0.0
  foreach fix $fixes {
    lassign $fix fix_kind cells delay full share
    if {$fix_kind ne $kind || $full <= 0.0} {
      continue
    }
    set delay_cells [expr {max(0, int(floor(($delay - $buffer_delay) / $cell_delay)))}]
    set rest [expr {$delay - $delay_cells * $cell_delay}]
    set buffers [expr {$rest > 0.0 ? int(ceil($rest / $buffer_delay)) : 0}]
    incr count
    set present [expr {$present + $share}]
    set predicted [expr {$predicted + ($delay_cells * $cell_area + $buffers * $buffer_area) * $share / $full}]
  }
  lassign $all all_count all_present all_predicted
  set all [list [expr {$all_count + $count}] [expr {$all_present + $present}] [expr {$all_predicted + $predicted}]]
  puts [format "repair pools: %-18s %7d %12.1f %14.1f %11.1f %7.1f%%" [expr {$kind eq "shift" ? "scan shift" : $kind}] \
    $count $present $predicted [expr {$present - $predicted}] [expr {$present > 0 ? 100.0 * ($present - $predicted) / $present : 0.0}]]
}
lassign $all count present predicted
puts [format "repair pools: %-18s %7d %12.1f %14.1f %11.1f %7.1f%%" total $count $present $predicted [expr {$present - $predicted}] \
  [expr {$present > 0 ? 100.0 * ($present - $predicted) / $present : 0.0}]]

# FANOUT NETS
# Each net that fanout repair served, from its original driver, with the
# loads at the end of its tree.
set served {}
foreach inst [$block getInsts] {
  if {[dict exists $cause_of [$inst getName]] && [cause $inst] eq "fanout"} {
    lassign [root_of [[input_of $inst] getNet]] net driver
    dict lappend served [$net getName] $inst
    dict set root_nets [$net getName] [list $net $driver]
  }
}
set rows {}
dict for {name cells} $served {
  lassign [dict get $root_nets $name] net driver
  lassign [tree_count $net] loads tree
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [area_of $inst]}]
  }
  lappend rows [list $loads [llength $cells] $area [expr {[llength $tree] - [llength $cells]}] \
    [string map {\\ ""} $name] [string map {\\ ""} $driver]]
}
puts ""
puts "[dict size $served] nets served by fanout repair"
puts [format "%6s %7s %9s %7s  %-40s %s" loads fanout "area um2" others net driver]
foreach row [lsort -integer -decreasing -index 0 [lsort -index 4 $rows]] {
  puts [format "%6d %7d %9.1f %7d  %-40s %s" {*}$row]
}

puts ""
puts [format "repair pools: PASS, %s, %d repair cells, %.0f um2" $level $repair_count $repair_area]
