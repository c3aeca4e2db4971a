source scripts/flat_timing/load.tcl
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    puts "$::check: FAIL at $::corner, no arrival at [get_full_name $pin]"
    exit 1
  }
  return $latency
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%5d %7.3f %7.3f %7.3f" [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# CLOCK GATES
# Arrival at each gate's clock input and output, and the delay through it.
set clock [get_clocks $::env(CLOCK)]
puts [format "%-44s %7s %7s %7s" "clock gate" "CLK" "GCLK" "through"]
set gate_count 0
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0 || ![string match *lgcp* [get_property $lib_cell name]]} {
    continue
  }
  set name [get_full_name $cell]
  set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {[llength [get_nets -quiet -of_objects $output]] == 0} {
    continue
  }
  set clk [get_property $input arrival_max_rise]
  set gclk [get_property $output arrival_max_rise]
  if {![string is double -strict $clk] || ![string is double -strict $gclk]} {
    continue
  }
  incr gate_count
  puts [format "%-44s %7.3f %7.3f %7.3f" $name $clk $gclk [expr {$gclk - $clk}]]
}
puts "clock gates: $gate_count clocked"

# REGISTERS BY KIND
# Registers are grouped by the unit or lane that holds them, and spare
# flops and gates by themselves. Memory clock pins form a group of their own.
set groups {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_memory]} {
    set group "SRAM clock pins"
  } elseif {[string match *spare_* $name]} {
    set group "spares in [expr {[string match u_lane*/* $name] ? [lindex [split $name /] 0] : {the top}}]"
  } else {
    set group [lindex [split [string map {. /} $name] /] 0]
  }
  dict lappend groups $group [arrival $pin]
}
puts [format "%-44s %5s %7s %7s %7s" "registers" count low mean high]
foreach group [lsort [dict keys $groups]] {
  puts [format "%-44s %s" $group [summary [dict get $groups $group]]]
}

# LANES AGAINST THEIR VIEW
# The top balances each lane's clock pin against the insertion that the
# lane's view gives, read from its max_clock_tree_path arc at the sharpest
# edge.
if {[info exists ::env(LANE_VIEW_LIB)]} {
  set file [open $::env(LANE_VIEW_LIB)]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\)\s*\{\s*values\("([-0-9.]+)[,"]} $text -> view_insertion]} {
    puts "$check: FAIL at $corner, no max_clock_tree_path in $::env(LANE_VIEW_LIB)"
    exit 1
  }
  foreach lane $lanes {
    set pin_arrival [arrival [get_pins -of_objects [get_cells $lane] -filter "lib_pin_name == clk"]]
    set registers [lsort -real [dict get $groups $lane]]
    set sum 0.0
    foreach value $registers {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts [format "%s: clock pin %.3f ns, view insertion %.3f, registers by the view %.3f, flat mean %.3f and latest %.3f" \
      $lane $pin_arrival $view_insertion [expr {$pin_arrival + $view_insertion}] $mean [lindex $registers end]]
  }
}

# LATEST REGISTER
# The clock path of the latest register, stage by stage.
set latest ""
set latest_arrival -1.0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_memory]} {
    continue
  }
  set value [arrival $pin]
  if {$value > $latest_arrival} {
    set latest $pin
    set latest_arrival $value
  }
}
puts [format "latest register: %s at %.3f ns" [get_full_name $latest] $latest_arrival]
report_checks -to [get_full_name [get_cells -of_objects $latest]]/D -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 -group_path_count 1
puts "$check: PASS at $corner"
