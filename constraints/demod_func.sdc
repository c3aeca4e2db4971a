# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FUNCTIONAL MODE
# Scan shift is off and the reset synchronizer is in use, so only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# FFT link
set fft_inputs [get_ports {fft_data[*] fft_valid fft_sos fft_sof}]
set_input_delay {*}$core_outside -max 3.5 $fft_inputs
set_input_delay {*}$core_outside -min 0.0 $fft_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports fft_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fft_ready]

# LLR link
set llr_outputs [get_ports {llr_data[*] llr_valid llr_first llr_last}]
set_output_delay {*}$core_outside -max 4.3 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

# AHB-Lite slave
# hresetn is released on an hclk edge, so it is timed like the other AHB inputs, which keeps its recovery and
# removal checks.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Scan ports, idle in this mode
# Chains 14 and 15 run on hclk, the top's other chains and the lanes' chains on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain == 14 || $chain == 15} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2.0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ahb_outside -max 2.0 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$ahb_outside -max 2.0 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[14] scan_out[15]}]

# CORE RESET
# rst_n may change at any time and enters only the first stage of the reset synchronizer, so it has no input
# delay. Its wire to that stage is bounded to one core period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.695
# The synchronizer resolves the arrival time, so there is no hold requirement on rst_n.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# From hclk come the parameter request toggle into a two-flop synchronizer and the held parameter set, which
# stays stable until the core has seen that toggle. The bound of one core period lets the set settle before the
# toggle leaves the synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 8.695
# The clocks are asynchronous, so the synchronizers and the handshake stand in for a hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# From clk come the acknowledge and status toggles into two-flop synchronizers and the QUEUED and SUBFRAME
# snapshots, held stable by their own toggle. The same bound of one core period applies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 8.695
# The clocks are asynchronous, so the synchronizers and the handshake stand in for a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
