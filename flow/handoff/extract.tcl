source flow/common/settings.tcl

# LAYOUT
set top $::env(TOP)
set out $::env(HANDOFF_DIR)
read_db $::env(LAYOUT)
if {[[ord::get_db_block] getName] ne $top} {
  error "the layout holds [[ord::get_db_block] getName], not $top"
}

# PARASITICS
# Vias take the technology LEF's resistance, as at sign-off, where the flow's
# own extraction keeps the platform's tenth of it. The rules are nominal, and
# each corner's file is scaled from this one.
source flow/common/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $out/work/$top.spef

# NETLISTS
# Fill has no devices and stays out of both.
write_verilog -remove_cells $fill_cells $out/work/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/work/$top.pg.v
puts "handoff: $top extracted and written"
