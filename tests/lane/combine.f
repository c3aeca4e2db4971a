rtl/common/nutria_pkg.sv
rtl/lane/lane_combine.sv
tests/lane/tb_lane_combine.sv
