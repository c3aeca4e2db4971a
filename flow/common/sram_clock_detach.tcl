# SRAM CLOCK PINS OFF THE TREE
# The tree is built for the registers and blocks alone. The SRAM clock pins
# are found by query and hung on an earlier point of the tree afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "SRAM clock: [expr {[llength $sram_clock_pins] / 2}] pins taken off the clock net"
