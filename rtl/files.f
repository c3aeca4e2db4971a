rtl/common/nutria_pkg.sv
rtl/common/sram_2p_512x32.sv
rtl/top/bank_array.sv
rtl/top/read_seq.sv
rtl/top/read_xbar.sv
rtl/top/llr_out.sv
