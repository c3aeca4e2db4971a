source scripts/flat_timing/load.tcl

# LANE CLOCK
# The lane's constraints count its port delays from the mean clock arrival
# at its registers, so the arrivals here count from the same point.
set lane_names [lmap cell $lane_cells {get_full_name $cell}]
set clock_sum 0.0
set clock_count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $lane_names [lindex [split $name /] 0]] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    puts "$check: FAIL at $corner, no clock arrival at $name"
    exit 1
  }
  dict lappend lane_clock [lindex [split $name /] 0] $arrival
}
foreach lane $lane_names {
  if {![dict exists $lane_clock $lane]} {
    puts "$check: FAIL at $corner, no register clock pins in $lane"
    exit 1
  }
  set arrivals [dict get $lane_clock $lane]
  dict set lane_mean $lane [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "lane clock: %s mean arrival %.3f ns over %d registers" $lane [dict get $lane_mean $lane] [llength $arrivals]]
}

# INPUT ARRIVALS
# The earliest data arrival at the lane cells that each input feeds, after
# the lane's mean clock arrival, by port bus
set groups {}
foreach lane $lane_names {
  foreach pin [get_pins -quiet $lane/* -filter "direction == input"] {
    set port [lindex [split [get_full_name $pin] /] end]
    set bus [regsub {\[[0-9]+\]$} $port {}]
    if {$bus ni $::env(LANE_INPUT_BUSES)} {
      continue
    }
    # The lane's own net of the port carries its name inside the instance.
    set net [get_nets -quiet $lane/$port]
    set loads {}
    foreach leaf [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == input"] {
      if {[string match $lane/* [get_full_name $leaf]]} {
        lappend loads $leaf
      }
    }
    if {[llength $loads] == 0} {
      puts "$check: FAIL at $corner, no cell of $lane takes [get_full_name $pin]"
      exit 1
    }
    foreach leaf $loads {
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $leaf $property]
        if {![string is double -strict $arrival]} {
          puts "$check: FAIL at $corner, no $property at [get_full_name $leaf]"
          exit 1
        }
        set relative [expr {$arrival - [dict get $lane_mean $lane]}]
        if {![dict exists $groups $bus] || $relative < [lindex [dict get $groups $bus] 0]} {
          dict set groups $bus [list $relative [get_full_name $leaf]]
        }
      }
    }
  }
}
set earliest ""
foreach bus $::env(LANE_INPUT_BUSES) {
  if {![dict exists $groups $bus]} {
    puts "$check: FAIL at $corner, no lane input $bus"
    exit 1
  }
  lassign [dict get $groups $bus] relative leaf
  puts [format "lane inputs: %-10s earliest %.3f ns after the lane's mean clock arrival, at %s" $bus $relative $leaf]
  if {$earliest eq "" || $relative < $earliest} {
    set earliest $relative
  }
}
puts [format "lane inputs at %s: earliest %.3f ns after the lane's mean clock arrival" $corner $earliest]
puts "$check: PASS at $corner"
