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
set macro_libs MACRO_[string toupper $corner]_LIBS
if {[info exists ::env($macro_libs)]} {
  foreach lib $::env($macro_libs) {
    read_liberty $lib
  }
}

# DESIGN
set build $::env(BUILD_DIR)
# A routed stage brings its clock tree and extracted wires. The hand-off
# names its own extraction and folder.
set spef $build/$::env(FROM_STAGE).spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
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
set views $build
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "slow"} {
  set lef_file $views/$top.lef
  write_block_abstract $abstract_edge_detail $lef_file
  source flow/common/abstract_pins.tcl
}
