# INPUTS
# A missing file ends the run before anything is read, so that no level is
# timed without its netlist or wires.
set check $::env(CHECK)
set corner $::env(CORNER)
set lanes $::env(LANE_INSTANCES)

# With VIEW_LEF and VIEW_LIB the lanes are read as their abstract and Liberty
# view, as the top's sign-off times them, with the top's netlist and wires
# alone. Otherwise the lanes' netlist and wires are placed in every instance.
if {[info exists ::env(VIEW_LEF)] != [info exists ::env(VIEW_LIB)]} {
  puts "$check: FAIL at $corner, VIEW_LEF and VIEW_LIB are given together or not at all"
  exit 1
}
if {[info exists ::env(VIEW_LIB)]} {
  set mode views
  set lefs [concat $::env(LEFS) $::env(VIEW_LEF)]
  set libs [concat $::env(LIBS) $::env(VIEW_LIB)]
  set netlists [list $::env(TOP_NETLIST)]
  set spefs [list $::env(TOP_SPEF)]
} else {
  set mode flat
  set lefs $::env(LEFS)
  set libs $::env(LIBS)
  set netlists [list $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
  set spefs [list $::env(LANE_SPEF) $::env(TOP_SPEF)]
}
foreach file [concat $lefs $libs $netlists $spefs [list $::env(SDC)]] {
  if {![file readable $file]} {
    puts "$check: FAIL at $corner, cannot read $file"
    exit 1
  }
}

# Every warning or error of a reader fails the run, since a SPEF or netlist
# that is read only in part would leave nets without wires.
source flow/common/read_checked.tcl
set read_fault "$check: FAIL at $corner,"

# LIBRARIES AND NETLISTS
foreach lef $lefs {
  read_checked $read_fault read_lef $lef
}
foreach lib $libs {
  read_checked $read_fault read_liberty $lib
}
foreach netlist $netlists {
  read_checked $read_fault read_verilog $netlist
}
read_checked $read_fault link_design -hier $::env(TOP)

# LANE INSTANCES
set lane_cells {}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] == 0} {
    puts "$check: FAIL at $corner, no lane instance $lane"
    exit 1
  }
  lappend lane_cells $cell
}

# PARASITICS AND CONSTRAINTS
# The SDC places its port delays from the clock arrivals, so the wires are
# read first. They are read once more after it, because a load that is set
# after the SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  read_checked $::read_fault read_spef $::env(TOP_SPEF)
  if {$::mode eq "flat"} {
    foreach lane $::lanes {
      read_checked $::read_fault read_spef -path $lane $::env(LANE_SPEF)
    }
  }
}

read_parasitics
set clock_tree_built $::env(CLOCK_TREE)
read_checked $read_fault read_sdc $::env(SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# ANNOTATION
# A tie cell or a pin that drives no load is no timing path and is left out
# of the count. Drivers without wires do not end the run, so that the slack
# is still reported.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "$check: FAIL at $corner, the annotation report was not understood"
  puts $text
  exit 1
}

proc timed_driver {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return [expr {[llength [get_ports -quiet $name]] > 0}]
  }
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] > 0}]
}

set failures {}
set missing_wires {}
set untimed 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[timed_driver $name]} {
    lappend missing_wires $name
  } else {
    incr untimed
  }
}
if {[llength $missing_wires] + $untimed != $unannotated + $partial} {
  puts "$check: FAIL at $corner, the annotation report lists [expr {[llength $missing_wires] + $untimed}]\
    drivers, not [expr {$unannotated + $partial}]"
  exit 1
}
puts "parasitics: [llength $missing_wires] timed drivers without full wires, at most $::env(UNANNOTATED_MAX) allowed,\
  and $untimed tie cells or unloaded pins"
if {[llength $missing_wires] > $::env(UNANNOTATED_MAX)} {
  foreach name [lrange $missing_wires 0 19] {
    puts "  no wires: $name"
  }
  lappend failures "[llength $missing_wires] timed drivers without full wires"
}
