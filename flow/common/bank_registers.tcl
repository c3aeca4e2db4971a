# BANK REGISTERS AT THE SRAM PINS
# Global placement can put a register of the SRAM pins behind its row, and
# its nets then cross the row twice on TopMetal1. Such registers and the
# buffers before them move to the channel that the pins face, at the pin's
# x and a few rows back from the halo, so that the rows next to the pins
# keep room for tie cells and diodes. Detailed placement makes them legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set bank_register_fanout 4
set bank_register_buffers sg13g2_buf_*
set bank_register_rows_back 3

# Data pins only: the clock, supplies and tied pins reach far beyond the row.
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
        && [llength [$net getITerms]] <= $::bank_register_fanout} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# The register on a pin, with the buffers that timing-driven placement put
# between the two.
proc pin_side_cells {iterm macro} {
  set cells {}
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set master [$cell getMaster]
        if {$cell eq $macro || [$cell isFixed] || [[$other getMTerm] getSigType] ne "SIGNAL" || $cell in $cells} {
          continue
        }
        if {[$master isSequential]} {
          lappend cells $cell
        } elseif {[string match $::bank_register_buffers [$master getName]]} {
          lappend cells $cell
          foreach pin [$cell getITerms] {
            set onward [$pin getNet]
            if {$onward ne "NULL" && $onward ne $net && [$onward getSigType] eq "SIGNAL"
                && [llength [$onward getITerms]] <= $::bank_register_fanout} {
              lappend next $onward
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

set moved 0
set macros 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK" || [[$macro getMaster] getName] eq "eq_lane"} {
    continue
  }
  incr macros
  set box [$macro getBBox]
  set iterms [signal_iterms $macro]
  set pin_y 0
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    incr pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set pins_north [expr {$pin_y / max(1, [llength $iterms]) > ([$box yMin] + [$box yMax]) / 2}]

  foreach iterm $iterms {
    set pin [$iterm getBBox]
    foreach cell [pin_side_cells $iterm $macro] {
      set place [$cell getBBox]
      set far [expr {$pins_north ? [$place yMax] <= [$box yMin] : [$place yMin] >= [$box yMax]}]
      if {!$far} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set back [expr {$halo + $bank_register_rows_back * [[$cell getMaster] getHeight]}]
      if {$pins_north} {
        set y [expr {[$box yMax] + $back}]
      } else {
        set y [expr {[$box yMin] - $back - [[$cell getMaster] getHeight]}]
      }
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "bank registers: $moved moved to the pin side of $macros SRAMs"
