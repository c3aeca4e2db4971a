# NETLIST FOR THE SHIFT CHECK
read_db $::env(DB)
write_verilog $::env(NETLIST)
