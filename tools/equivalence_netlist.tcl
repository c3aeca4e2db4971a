read_db $::env(DB)

# SCAN OUTPUTS
# The RTL ties the scan outputs to zero and the chains drive them here, so neither side keeps them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST)
