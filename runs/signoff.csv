name,figure,value
demod,bench_symbol_cycles,256
demod,cell_area_um2,860300
demod,core_area_um2,6.3901e+06
demod,die_area_um2,6.52831e+06
demod,excepted_endpoints,1884
demod,exceptions,16
demod,hold_slack_ns,0.113089
demod,max_delays_ns,28.695
demod,period_ns,8.695
demod,power_mw,197.889
demod,setup_slack_ns,0.401119
demod,synth_cells,36039
demod,timed_endpoints,33534
demod,wire_length_um,5.97678e+06
lane,bench_symbol_cycles,256
lane,cell_area_um2,226954
lane,core_area_um2,392201
lane,die_area_um2,392201
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.112297
lane,period_ns,8.695
lane,power_mw,13.7139
lane,setup_slack_ns,0.872672
lane,synth_cells,17139
lane,timed_endpoints,3866
lane,wire_length_um,569951
