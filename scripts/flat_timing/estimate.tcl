# PLACED LEVEL
read_db $::env(DB)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

# ESTIMATED WIRES
source $::env(RC_SETTINGS)
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
