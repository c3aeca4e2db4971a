name,figure,value
demod,bench_symbol_cycles,256
demod,cell_area_um2,853227
demod,core_area_um2,6.46341e+06
demod,die_area_um2,6.60208e+06
demod,excepted_endpoints,1884
demod,exceptions,16
demod,hold_slack_ns,0.059792
demod,max_delays_ns,28.695
demod,period_ns,8.695
demod,power_mw,198.759
demod,setup_slack_ns,0.468793
demod,synth_cells,35950
demod,timed_endpoints,33534
demod,wire_length_um,6.20738e+06
lane,bench_symbol_cycles,256
lane,cell_area_um2,227773
lane,core_area_um2,392201
lane,die_area_um2,392201
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.11581
lane,period_ns,8.695
lane,power_mw,13.7563
lane,setup_slack_ns,0.936959
lane,synth_cells,17139
lane,timed_endpoints,3866
lane,wire_length_um,574221
