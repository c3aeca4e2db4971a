rtl/common/nutria_pkg.sv
rtl/top/perm_classify.sv
rtl/top/perm_pilot_map.sv
rtl/top/pilot_prbs.sv
rtl/top/pilot_interp.sv
rtl/top/pilot_noise.sv
rtl/top/pilot_fetch.sv
rtl/top/write_path.sv
rtl/top/pilot_unit.sv
tests/pilot/pilot_tb.sv
