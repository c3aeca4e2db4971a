rtl/common/nutria_pkg.sv
rtl/lane/lane_scale.sv
tests/lane/tb_lane_scale.sv
