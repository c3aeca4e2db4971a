# CLOCK
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FUNCTIONAL MODE
# Scan shift is off and the test controls are held low, so only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar inputs, driven from the top's mux after up to 2.5 mm of wire. At
# the fast corner the earliest of them reached a lane pin 0.271 ns after the
# lane's mean clock arrival (release 1.2 on sign-off's extraction, make
# lane-inputs), so the minimum delay is that less a margin of 0.12 ns.
set crossbar_inputs [get_ports {in_valid in_mod[*] in_y0[*] in_y1[*] in_h0[*] in_h1[*] in_sigma2[*]}]
set_input_delay {*}$outside -max 6.0 $crossbar_inputs
set_input_delay {*}$outside -min 0.15 $crossbar_inputs

# LLR outputs, taken by the skid buffer at the south-east of the top
set llr_outputs [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$outside -max 6.0 $llr_outputs
set_output_delay {*}$outside -min 0.0 $llr_outputs

# Synchronized core reset from the top
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
