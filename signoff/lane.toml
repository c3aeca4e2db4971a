include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/9_final.def"
gds = "build/lane/eq_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# PORT BUDGETS
# The crossbar hop of cycle 3 and the wire from the lane to the LLR stage are split between the top and the
# lane. The top takes 6.0 ns of each for its mux and up to 2.5 mm of repeated wire, and the lane keeps the rest
# for its port buffer and the register behind it. The lane takes the crossbar data as arriving at least 0.15 ns
# after its mean clock arrival: the earliest at the fast corner was 0.271 ns on sign-off's extraction of release
# 1.2 (make lane-inputs). The top's hold repair meets the lane's views, not this budget, so flat hold over the top
# and its lanes is what shows that the data arrives late enough.
[[timing.port]]
name = "in_*"
input_ns = [0.15, 6.0]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The lane's bench is the top's, so the top's memories stand in it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_y0[0]", "in_y0[1]", "in_y0[16]", "in_y0[17]", "in_y1[0]", "in_y1[1]", "in_y1[16]", "in_y1[17]",
  "in_h0[0]", "in_h0[1]", "in_h0[16]", "in_h0[17]", "in_h1[0]", "in_h1[1]", "in_h1[16]", "in_h1[17]"]
reason = "the lane keeps the upper LANE_BITS (14) of each 16-bit part of the crossbar words, which stay 16 bits wide so that LANE_BITS can change without a change of the interface"
