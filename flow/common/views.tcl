source flow/common/settings.tcl
source $::env(PNR_COMMANDS)

# LIBRARIES
# One corner in this session, so that the view gets that corner's delays alone.
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty [dict get [list slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)] $corner]

# DESIGN
set build $::env(BUILD_DIR)
# A routed stage brings its clock tree and extracted wires.
set spef $build/$::env(FROM_STAGE).spef
read_db $build/$::env(FROM_STAGE).odb
if {[file exists $spef]} {
  set clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# The abstract keeps the shapes near the edge, so that the top's router can
# reach the pins, and closes the rest of each layer in use.
set top $::env(TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
if {$corner eq "slow"} {
  write_block_abstract $abstract_edge_detail $build/$top.lef
  source flow/common/abstract_pins.tcl
}
