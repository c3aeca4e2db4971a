set clock_tree_built 1
set routed_spef $::env(BUILD_DIR)/$::env(FROM_STAGE).spef
source flow/common/load.tcl
source flow/common/padding.tcl
source flow/common/clock_report.tcl
source flow/common/violations.tcl
set stage $::env(STAGE)

# ROUTER SETTINGS
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
source flow/common/clock_layers.tcl

# REPAIR ON EXTRACTED WIRES
# Sign-off raises the extracted capacitance by 12% for setup and slew and
# lowers it by 12% for hold, so the repair keeps margins beyond the flow's
# extraction. Fillers leave first to make room, and come back once the
# routes are final. Paths whose stages drive long wires at a slow slew lose
# most to that 12%: the worst flat path of release 1.2 lost 0.40 ns from this
# extraction to sign-off's, and with a margin of 0.45 ns a path of the next
# draw at +0.666 ns here missed sign-off by 0.041 ns, so the margin is 0.75 ns.
set drc_report $build/$stage.drc.rpt
set eco_setup_margin 0.75
set eco_hold_margin 0.05
set eco_limit_margin 20
remove_fillers
source flow/common/via_resistance.tcl

# SRAM CLOCK LEAD ON ROUTED WIRES
# The tree stage set the lead from estimated wires. It is measured again on
# the extracted wires, and where it has moved off the schedule a buffer goes
# in ahead of one tree, its nets are routed and the lead is measured again.
source flow/common/sram_clock_balance.tcl
set bank_clocks [sram_bank_clocks]
source flow/common/parasitics.tcl
balance_sram_lead $bank_clocks 4 $drc_report

define_process_corner -ext_model_index 0 X
source flow/common/hold_repair.tcl
set before_repair [instance_names]
repair_on_extraction $eco_setup_margin $eco_hold_margin $::env(EXTRACTION_RULES) $eco_limit_margin $drc_report
keep_hold_cells $before_repair

# LIMITS ON EXTRACTED WIRES
# The repair above calls for slew and load repair only where a limit itself
# is broken, so nets within 12% of a limit, which sign-off's capacitance
# takes over, are repaired here with the margin.
# test_mode and scan_en are held constant by the functional constraints,
# so repair would pass their nets by. They are let free for it, since
# test_mode now reaches every clock gate across the die.
source flow/common/parasitics.tcl
global_route -start_incremental

# BLOCK OUTPUTS
# A lane output's wire must cross the SRAM row below the lane before any
# buffer can stand. Where TopMetal1 over the row is full, the router takes
# it along the row's edge to the gap between two SRAMs, down the gap and
# back along channel A to its load, and sign-off put one such wire at
# 318 fF against the 300 fF of the lane's view. An output loaded past the
# margin of its limit gets a strong buffer where its wire comes out below
# the row, so that the way back along the channel is the buffer's.
set output_limits {}
foreach lib $::env(MACRO_SLOW_LIBS) {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach group [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    if {[regexp {^([^"]+)"\)} $group -> pin] && [regexp {direction\s*:\s*output} $group] &&
        [regexp {max_capacitance\s*:\s*([0-9.]+)} $group -> limit]} {
      dict set output_limits $pin $limit
    }
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_output_buffer sg13g2_buf_8
set block_outputs 0
set sram_boxes [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  $inst getBBox
}]

# The x where a vertical piece of the net's routed wire crosses the height
# y, or an empty string
source flow/common/wire_boxes.tcl
proc wire_crossing {net y} {
  foreach box [wire_boxes $net] {
    lassign $box layer x_min y_min x_max y_max
    if {$y_max - $y_min > $x_max - $x_min && $y_min < $y && $y_max > $y} {
      return [expr {($x_min + $x_max) / 2}]
    }
  }
  return ""
}
proc buffer_block_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $::output_limits $pin]} {
        error "block outputs: no max_capacitance for [$master getName]/$pin in the slow views"
      }
      set limit [dict get $::output_limits $pin]
      if {[get_property [get_nets [$net getName]] capacitance] > $limit * (1.0 - $::eco_limit_margin / 100.0)} {
        set pin_box [$iterm getBBox]
        set row ""
        foreach box $::sram_boxes {
          if {[$box yMax] < [$pin_box yMin] && ($row eq "" || [$box yMax] > [$row yMax])} {
            set row $box
          }
        }
        if {$row eq ""} {
          error "block outputs: no SRAM row under [$inst getName]/$pin"
        }
        set x_exit [wire_crossing $net [$row yMin]]
        if {$x_exit eq ""} {
          error "block outputs: the wire of [$net getName] does not come out below the SRAM row under [$inst getName]/$pin"
        }
        set exit [expr {[$row yMin] - round($::macro_halo * $dbu)}]
        insert_buffer -net [$net getName] -buffer_cell $::block_output_buffer \
          -location [list [expr {double($x_exit) / $dbu}] [expr {double($exit) / $dbu}]] \
          -buffer_name block_output_buffer -net_name block_output_net
        puts [format "block outputs: %s/%s buffered at %.1f %.1f" [$inst getName] $pin [expr {double($x_exit) / $dbu}] [expr {double($exit) / $dbu}]]
        incr buffered
      }
    }
  }
  return $buffered
}
set block_outputs [buffer_block_outputs]
puts "block outputs: $block_outputs buffers where the wires of outputs over the margin of their limit leave the SRAM row"

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS
# Nets that the route or the repair left over the antenna ratio get diodes or
# bridges, and the changed nets are routed again.
if {[check_antennas] > 0} {
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  source flow/common/scan_enable_split.tcl
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
# BLOCK OUTPUTS, ROUTED
# The route above can take a lane output's wire a longer way than it had
# when the outputs were measured, so they are measured once more on the
# new wires, and any output now over its margin is buffered and routed.
source flow/common/parasitics.tcl
global_route -start_incremental
set late_outputs [buffer_block_outputs]
puts "block outputs: $late_outputs more buffers after the route"
detailed_placement

# TIE BANDS, ROUTED
# The legalizations of this stage are the last, so the ties whose loads
# they spread beyond a band are split here, and their nets routed again.
source flow/common/tie_bands.tcl
set band_ties [split_tie_bands]
puts "tie bands: [llength $band_ties] ties added"
if {[llength $band_ties] > 0} {
  detailed_placement
}
global_route -end_incremental
if {$late_outputs > 0 || [llength $band_ties] > 0} {
  detailed_route -output_drc $drc_report -verbose 1
}
check_routes $drc_report
set violations [router_violations $drc_report]

set route_failure "the repair left"
source flow/common/route_finish.tcl
