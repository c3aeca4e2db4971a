# SCAN ENABLE TREE
# The nets of scan_en's tree, found by walking from the port through buffers
# and inverters, each with its depth and its loads.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set tree {}
  set nets [list [list [$block findNet scan_en] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net level
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master_name]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$level + 1}]]
      }
    }
    lappend tree [list $net $level $loads]
  }
  return $tree
}
