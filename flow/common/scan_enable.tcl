# SCAN ENABLE TREE
# Walks scan_en from its port through buffers and inverters, and fails if a
# net of the tree drives more than the fanout limit or if some scan flop's
# SCE is not reached that way.
set block [ord::get_db_block]
set fanout_limit [expr {[info exists ::env(SCAN_ENABLE_FANOUT)] ? $::env(SCAN_ENABLE_FANOUT) : $scan_enable_fanout}]
set tree_nets [list [list [$block findNet scan_en] 0]]
set reached 0
set depth 0
set widest 0
set overloaded 0
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets entry]
  lassign $entry net level
  set depth [expr {max($depth, $level)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set output [[$inst findITerm [expr {[string match sg13g2_buf_* [$master getName]] ? "X" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets [list $output [expr {$level + 1}]]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
  if {$loads > $fanout_limit} {
    incr overloaded
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan enable: $reached of $scan_flops scan flops, depth $depth, widest net $widest loads, limit $fanout_limit"
if {$reached != $scan_flops} {
  error "scan enable: [expr {$scan_flops - $reached}] scan flops are not reached through buffers and inverters"
}
if {$overloaded > 0} {
  error "scan enable: $overloaded nets of the tree drive more than $fanout_limit loads"
}
