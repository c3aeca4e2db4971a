# The lanes are timed flat here, whatever VIEW_LEF and VIEW_LIB hold.
unset -nocomplain ::env(VIEW_LEF) ::env(VIEW_LIB)
source scripts/flat_timing/load.tcl
set_propagated_clock [all_clocks]

# CLOCK PINS
# Latency is the late arrival of the rising edge at a clock pin, derates
# included. Memory clock pins are kept apart from the registers, and the
# registers of each lane are counted with the top's.
set clock [get_clocks $::env(CLOCK)]
set register_latency {}
set memory_latency {}
set bank_latency {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set name [get_full_name $pin]
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    lappend failures "no arrival at $name"
    continue
  }
  if {[get_property $cell is_memory]} {
    lappend memory_latency $name $latency
    continue
  }
  lappend register_latency $name $latency
  if {[string match $::env(BANK_REGISTERS) $name]} {
    lappend bank_latency $name $latency
  }
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      incr lane_registers($lane)
    }
  }
}

# SPARE FLOPS AND GATES
# Spare flops are registers of the tree like any other. The spare clock
# gates drive nothing, so they are no register to the timer, and their clock
# pins join the registers here.
set spare_flops 0
foreach {name latency} $register_latency {
  if {[string match *spare_* $name]} {
    incr spare_flops
  }
}
set spare_gates 0
foreach pin [get_pins -quiet -hierarchical *spare_*_icg_*/CLK] {
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    lappend failures "no arrival at [get_full_name $pin]"
    continue
  }
  if {[lsearch -exact [get_name [get_property $pin clocks]] [get_name $clock]] < 0} {
    continue
  }
  lappend register_latency [get_full_name $pin] $latency
  incr spare_gates
}

proc extremes {pairs} {
  set low {}
  set high {}
  set sum 0.0
  foreach {name latency} $pairs {
    if {$low eq "" || $latency < [lindex $low 1]} {
      set low [list $name $latency]
    }
    if {$high eq "" || $latency > [lindex $high 1]} {
      set high [list $name $latency]
    }
    set sum [expr {$sum + $latency}]
  }
  return [list $low $high [expr {$sum / ([llength $pairs] / 2)}]]
}

# INSERTION DELAY AND SKEW
set registers [expr {[llength $register_latency] / 2}]
foreach lane $lanes {
  if {![info exists lane_registers($lane)]} {
    lappend failures "no register of $lane is clocked by [get_name $clock]"
  }
}
if {$registers == 0} {
  puts "$check: FAIL at $corner, no register is clocked by [get_name $clock]"
  exit 1
}
lassign [extremes $register_latency] low high mean
set skew [expr {[lindex $high 1] - [lindex $low 1]}]
set lane_count 0
foreach lane $lanes {
  if {[info exists lane_registers($lane)]} {
    incr lane_count $lane_registers($lane)
  }
}
puts [format "registers: %d on %s, %d of them in %d lanes, %d spare flops and %d spare clock gates among them" \
  $registers [get_name $clock] $lane_count [llength $lanes] $spare_flops $spare_gates]
puts [format "insertion delay: %.3f ns at %s, at most %.3f" [lindex $high 1] [lindex $high 0] $::env(MAX_LATENCY)]
puts [format "earliest register: %.3f ns at %s, mean %.3f ns" [lindex $low 1] [lindex $low 0] $mean]
puts [format "skew: %.3f ns, at most %.3f" $skew $::env(MAX_SKEW)]
if {[lindex $high 1] > $::env(MAX_LATENCY)} {
  lappend failures [format "insertion delay %.3f ns" [lindex $high 1]]
}
if {$skew > $::env(MAX_SKEW)} {
  lappend failures [format "skew %.3f ns" $skew]
}

# MEMORY CLOCK OFFSET
# The offset is the memory pins' latency less the mean latency of the bank
# registers, negative when the memories are clocked early. At the slow
# corner MEMORY_LEAD gives the scheduled lead, its tolerance on the mean and
# the bounds of every pin's lead, all in ns; at the fast corner the offset
# is only reported.
if {[llength $memory_latency] == 0 || [llength $bank_latency] == 0} {
  lappend failures "no memory clock pins or bank registers to compare"
} else {
  lassign [extremes $bank_latency] bank_low bank_high bank_mean
  lassign [extremes $memory_latency] memory_low memory_high memory_mean
  puts [format "bank registers: %d, latency %.3f to %.3f ns, mean %.3f" [expr {[llength $bank_latency] / 2}] \
    [lindex $bank_low 1] [lindex $bank_high 1] $bank_mean]
  puts [format "memory clock pins: %d, latency %.3f to %.3f ns, mean %.3f" [expr {[llength $memory_latency] / 2}] \
    [lindex $memory_low 1] [lindex $memory_high 1] $memory_mean]
  puts [format "memory clock offset: %.3f ns on the mean, %.3f to %.3f ns by pin, against the bank registers" \
    [expr {$memory_mean - $bank_mean}] [expr {[lindex $memory_low 1] - $bank_mean}] [expr {[lindex $memory_high 1] - $bank_mean}]]
  if {$corner eq "slow" && [info exists ::env(MEMORY_LEAD)]} {
    lassign $::env(MEMORY_LEAD) lead tolerance least most
    set mean_lead [expr {$bank_mean - $memory_mean}]
    set shortest [expr {$bank_mean - [lindex $memory_high 1]}]
    set longest [expr {$bank_mean - [lindex $memory_low 1]}]
    puts [format "memory clock lead: %.3f ns on the mean, %.3f to %.3f ns by pin, against %.2f within %.2f and %.2f to %.2f by pin" \
      $mean_lead $shortest $longest $lead $tolerance $least $most]
    if {abs($mean_lead - $lead) > $tolerance} {
      lappend failures [format "memory clock lead %.3f ns on the mean" $mean_lead]
    }
    if {$shortest < $least || $longest > $most} {
      lappend failures [format "memory clock lead %.3f to %.3f ns by pin" $shortest $longest]
    }
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "$check: FAIL at $corner, [join $failures {, }]"
  exit 1
}
puts [format "%s: PASS at %s, insertion delay %.3f ns, skew %.3f ns" $check $corner [lindex $high 1] $skew]
