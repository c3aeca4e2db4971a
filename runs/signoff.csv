name,figure,value
demod,bench_symbol_cycles,256
demod,cell_area_um2,812877
demod,core_area_um2,6.40232e+06
demod,die_area_um2,6.54061e+06
demod,excepted_endpoints,2014
demod,exceptions,16
demod,hold_slack_ns,0.068085
demod,max_delays_ns,28.695
demod,period_ns,8.695
demod,power_mw,164.538
demod,setup_slack_ns,0.17205
demod,synth_cells,27496
demod,timed_endpoints,33892
demod,wire_length_um,5.8034e+06
demod_idle,bench_symbol_cycles,256
demod_idle,cell_area_um2,812877
demod_idle,core_area_um2,6.40232e+06
demod_idle,die_area_um2,6.54061e+06
demod_idle,excepted_endpoints,2014
demod_idle,exceptions,16
demod_idle,hold_slack_ns,0.068085
demod_idle,max_delays_ns,28.695
demod_idle,period_ns,8.695
demod_idle,power_mw,1.43702
demod_idle,setup_slack_ns,0.17205
demod_idle,synth_cells,27496
demod_idle,timed_endpoints,33892
demod_idle,wire_length_um,5.8034e+06
lane,bench_symbol_cycles,256
lane,cell_area_um2,227878
lane,core_area_um2,391693
lane,die_area_um2,392823
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.113657
lane,period_ns,8.695
lane,power_mw,11.4362
lane,setup_slack_ns,0.554162
lane,synth_cells,16845
lane,timed_endpoints,3940
lane,wire_length_um,574546
lane_idle,bench_symbol_cycles,256
lane_idle,cell_area_um2,227878
lane_idle,core_area_um2,391693
lane_idle,die_area_um2,392823
lane_idle,excepted_endpoints,0
lane_idle,exceptions,4
lane_idle,hold_slack_ns,0.113657
lane_idle,period_ns,8.695
lane_idle,power_mw,0.00292618
lane_idle,setup_slack_ns,0.554162
lane_idle,synth_cells,16845
lane_idle,timed_endpoints,3940
lane_idle,wire_length_um,574546
