# VIA RESISTANCE
# The platform's RC script gives each via a tenth of the resistance in the
# technology LEF, and the database keeps it for extraction. That hid much
# of the delay of long clock nets and the slew at the ends of long nets.
# These are the LEF's values.
set tech_lef [open $::env(TECH_LEF)]
set cut_layer ""
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer_name $name
    set cut_layer ""
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut_layer $layer_name
  } elseif {[regexp {^END\s} $line]} {
    set cut_layer ""
  } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[[ord::get_db] getTech] findLayer $cut_layer] setResistance $ohms
  }
}
close $tech_lef
