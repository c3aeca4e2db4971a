name,figure,value
lane,bench_symbol_cycles,256
lane,cell_area_um2,227727
lane,core_area_um2,392201
lane,die_area_um2,392201
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.106006
lane,period_ns,8.695
lane,power_mw,13.7584
lane,setup_slack_ns,0.923263
lane,synth_cells,17139
lane,timed_endpoints,3866
lane,wire_length_um,573967
