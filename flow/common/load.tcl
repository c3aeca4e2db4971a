source flow/common/settings.tcl
source $::env(PNR_COMMANDS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DESIGN
set build $::env(BUILD_DIR)
if {[info exists load_netlist]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} else {
  read_db $build/$::env(FROM_STAGE).odb
}
# A stage that starts from routed wires reads their extraction ahead of the
# constraints, so that the port delays refer to the register nearest the
# mean of the real clock arrivals, as at sign-off. Read before any wires,
# they referred to a register 0.04 ns late at the fast corner, which hid as
# much of the hold margin at the FFT inputs.
if {[info exists routed_spef]} {
  read_spef -corner slow $routed_spef
  read_spef -corner fast $routed_spef
}
read_sdc $::env(SDC)
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
