# Names of the tie cells of the block and of the buffers and inverters
# behind them, which carry a tie's constant, as a dict
proc tie_tree_names {block} {
  set tree {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    dict set tree [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && [string match {sg13g2_[bi][un][fv]_*} [[$next getMaster] getName]] \
          && ![dict exists $tree [$next getName]]} {
          lappend queue $next
        }
      }
    }
  }
  return $tree
}
