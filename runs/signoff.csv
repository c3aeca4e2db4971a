name,figure,value
demod,bench_symbol_cycles,256
demod,cell_area_um2,857113
demod,core_area_um2,6.40232e+06
demod,die_area_um2,6.54061e+06
demod,excepted_endpoints,1994
demod,exceptions,16
demod,hold_slack_ns,0.07145
demod,max_delays_ns,28.695
demod,period_ns,8.695
demod,power_mw,167.664
demod,setup_slack_ns,0.577407
demod,synth_cells,27666
demod,timed_endpoints,33852
demod,wire_length_um,5.78983e+06
demod_idle,bench_symbol_cycles,256
demod_idle,cell_area_um2,857113
demod_idle,core_area_um2,6.40232e+06
demod_idle,die_area_um2,6.54061e+06
demod_idle,excepted_endpoints,1994
demod_idle,exceptions,16
demod_idle,hold_slack_ns,0.07145
demod_idle,max_delays_ns,28.695
demod_idle,period_ns,8.695
demod_idle,power_mw,1.62337
demod_idle,setup_slack_ns,0.577407
demod_idle,synth_cells,27666
demod_idle,timed_endpoints,33852
demod_idle,wire_length_um,5.78983e+06
lane,bench_symbol_cycles,256
lane,cell_area_um2,234927
lane,core_area_um2,391693
lane,die_area_um2,392823
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.114154
lane,period_ns,8.695
lane,power_mw,11.5444
lane,setup_slack_ns,1.00631
lane,synth_cells,17350
lane,timed_endpoints,3948
lane,wire_length_um,624337
lane_idle,bench_symbol_cycles,256
lane_idle,cell_area_um2,234927
lane_idle,core_area_um2,391693
lane_idle,die_area_um2,392823
lane_idle,excepted_endpoints,0
lane_idle,exceptions,4
lane_idle,hold_slack_ns,0.114154
lane_idle,period_ns,8.695
lane_idle,power_mw,0.00300887
lane_idle,setup_slack_ns,1.00631
lane_idle,synth_cells,17350
lane_idle,timed_endpoints,3948
lane_idle,wire_length_um,624337
