source constraints/lane_func.sdc

# A port that the lane does not have
set_false_path -hold -from [get_ports in_gain]
