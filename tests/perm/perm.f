rtl/top/perm_classify.sv
rtl/top/perm_pilot_map.sv
rtl/top/perm_renumber.sv
rtl/top/perm_subcarrier.sv
rtl/top/perm_read_gen.sv
rtl/top/perm_unit.sv
tests/perm/perm_tb.sv
