${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/nutria_pkg.sv
rtl/common/clock_gate.sv
rtl/top/perm_pilot_map.sv
rtl/top/pilot_fetch.sv
tests/pilot/tb_fetch_reset.sv
