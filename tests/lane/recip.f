rtl/common/nutria_pkg.sv
rtl/lane/lane_recip.sv
tests/lane/tb_lane_recip.sv
