# SCAN ENABLE FANOUT
# Repairs leave scan_en's nets as they are, because the functional
# constraints hold it constant, but a diode of the antenna repair is one
# more load on a net. A net of its tree with more loads than the
# limit gets buffers, each taking a group of neighbouring loads, until the
# limit is kept.
source flow/common/scan_enable_tree.tcl
set added 0
foreach entry [scan_enable_tree] {
  lassign $entry net level loads
  if {[llength $loads] <= $scan_enable_fanout} {
    continue
  }
  set placed [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }]
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set count [llength $placed]
  while {$count > $scan_enable_fanout} {
    set group [lrange $placed 0 [expr {$scan_enable_fanout - 1}]]
    set placed [lrange $placed $scan_enable_fanout end]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -buffer_name scan_enable_buffer -net_name scan_enable_net
    set count [expr {$count - [llength $group] + 1}]
    incr added
  }
}
puts "scan enable: $added buffers added to keep the fanout limit"
