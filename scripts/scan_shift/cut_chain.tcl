# CUT ONE CHAIN
# Copies a netlist with the scan data pin of one flop tied low, the flop at
# a given place of a given chain of the chain list.
lassign $argv netlist chain_file chain position copy

set stream [open $chain_file]
set name ""
set place -1
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set place [expr {$number == $chain ? 0 : -1}]
  } elseif {$place >= 0} {
    if {$place == $position} {
      set name [string map {\\ {}} [string trim $line]]
      break
    }
    incr place
  }
}
close $stream
if {$name eq ""} {
  puts stderr "no flop $position in chain $chain of $chain_file"
  exit 1
}

# escaped identifiers end in a space
if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
  set pattern " $name ("
} else {
  set pattern " \\$name  ("
}

set input [open $netlist]
set output [open $copy w]
set state search
while {[gets $input line] >= 0} {
  if {$state eq "search" && [string first $pattern $line] >= 0} {
    set state found
  }
  if {$state eq "found" && [regsub {\.SCD\([^()]*\)} $line ".SCD(1'b0)" line]} {
    set state done
  }
  puts $output $line
}
close $input
close $output
if {$state ne "done"} {
  puts stderr "no scan data pin of $name in $netlist"
  exit 1
}
puts "cut chain $chain at flop $position ($name)"
