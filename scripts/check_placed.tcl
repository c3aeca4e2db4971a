# LAYOUT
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
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  if {$::faults < 20} {
    puts "FAIL $text"
  }
  incr ::faults
}

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, so any line printed while the file is read counts.
# A query with -quiet prints nothing, so a pattern of it that matches nothing still passes.
set sdc $::env(SDC)
if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
  fault "$sdc: $error"
  set messages ""
}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    fault "$sdc: $line"
  }
}

tee -quiet -variable messages {check_setup -verbose -no_clock -generated_clocks}
set lines [lmap line [split $messages "\n"] {expr {[string trim $line] eq "" ? [continue] : $line}}]
if {[llength $lines] > 0} {
  fault "$sdc leaves registers unclocked:\n[join [lrange $lines 0 11] "\n"]"
}

# The timer also lists an endpoint that only a set_max_delay times, so a listed endpoint with a timed path
# passes. A heading line without any endpoint under it still fails.
proc timed {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] == 0} {
    return 0
  }
  return [expr {[llength [find_timing_paths -to $objects -path_delay max]] > 0}]
}

tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
set headings 0
set listed 0
set untimed {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![string is space [string index $line 0]]} {
    incr headings
    continue
  }
  incr listed
  if {![timed $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  fault "$sdc leaves endpoints unconstrained:\n  [join [lrange $untimed 0 11] "\n  "]"
} elseif {$headings > 0 && $listed == 0} {
  fault "$sdc leaves endpoints unconstrained:\n$messages"
}

# MACROS
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  if {[llength [$net getSWires]] == 0} {
    fault "supply net [$net getName] has no grid"
  }
  if {[llength [$net getBTerms]] == 0} {
    fault "supply net [$net getName] has no pin"
  }
}
if {$supply_nets < 2} {
  fault "only $supply_nets supply nets"
}

puts "checked $sdc, [llength $macros] macros, $supply_pins supply pins on $supply_nets nets"
if {$faults > 0} {
  puts "$faults faults in [file tail $::env(DEF)]"
  exit 1
}
