# FINISHING A ROUTED STAGE
# The route and repair stages end alike. They set violations, drc_report and
# route_failure, the start of the message with which a layout that keeps
# router violations stops the stage.

# BLOCK PIN LANDINGS
# Wires that stand beside a narrow block pin are listed, for the rule decks
# to judge. The block's abstract shows its own metal beside each pin, so the
# router should leave none.
if {$violations == 0} {
  source flow/common/pin_landings.tcl
  puts "block pin landings: [llength [misaligned_block_pin_nets]] nets beside their pins"
}

# CLOCK TRUNK STUBS
# A way into a pin may leave the trunk layers, and the router can reach a
# tree cell's pin over a Metal3 jog longer than a stub, 2.2 um on one trunk
# net of demod-route-7, to the next free Metal4 track. Such nets are routed
# once more, first and alone, which put that one on a track 1.0 um away.
# A net that still keeps such a jog has its load moved next to its driver
# and is routed once more.
if {$violations == 0} {
  source flow/common/wire_boxes.tcl
  set long_stubs [nets_with_long_clock_stubs $trunk_nets $clock_stub_length]
  if {[llength $long_stubs] > 0} {
    puts "clock trunk stubs: [llength $long_stubs] nets routed again"
    foreach net $long_stubs {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_report -verbose 1 {*}[route_nets_first $long_stubs]
    check_routes $drc_report
    set violations [router_violations $drc_report]
    set long_stubs [nets_with_long_clock_stubs $trunk_nets $clock_stub_length]
  }
  if {[llength $long_stubs] > 0} {
    source flow/common/padding.tcl
    global_route -start_incremental
    set gathered [gather_clock_stub_loads $long_stubs]
    foreach inst $gathered {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    if {[llength $gathered] > 0} {
      detailed_placement
    }
    global_route -end_incremental
    if {[llength $gathered] > 0} {
      detailed_route -output_drc $drc_report -verbose 1 {*}[route_nets_first $long_stubs]
      check_routes $drc_report
      set violations [router_violations $drc_report]
      set long_stubs [nets_with_long_clock_stubs $trunk_nets $clock_stub_length]
    }
  }
  puts "clock trunk stubs: [llength $long_stubs] nets with Metal1 to Metal3 beyond $clock_stub_length um of a pin"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTER VIOLATIONS
# A layout that keeps any violation is saved for study under another name.
puts "router violations: $violations"
if {$violations > 0} {
  write_db $build/$stage.failed.odb
  write_def $build/$stage.failed.def
  error "$route_failure $violations violations, see $drc_report"
}
check_antennas -report_file $build/$stage.antenna.rpt

source flow/common/parasitics.tcl
report_clock_arrivals
source flow/common/report.tcl
source flow/common/save.tcl
