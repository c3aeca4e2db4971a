include = "signoff/demod.limits.toml"
design = "designs/demod.json"

[files]
synth = "build/demod/synth.v"
def = "build/demod/9_final.signoff.def"
gds = "build/demod/nutria_demod.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "eq_lane"
lef = "build/lane/eq_lane.lef"
gds = "build/lane/eq_lane.gds"
lib = { slow = "build/lane/eq_lane_slow.lib", typical = "build/lane/eq_lane_typ.lib", fast = "build/lane/eq_lane_fast.lib" }
report = "build/so_lane_full/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

# PORT BUDGETS
# hresetn is released on an hclk edge, so it keeps the AHB inputs' budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The links and the AHB ports keep their functional budgets while shifting.
[[timing.port]]
name = ["fft_*", "llr_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
