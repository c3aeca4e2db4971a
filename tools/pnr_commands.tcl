# ROUTER COMMANDS
# The stages in flow/ call these procs for the steps that OpenROAD's own
# commands do not cover. Each proc holds the router's command or options, so
# that another router that reads the stages needs only its own copy of this
# file.

# Nets that keep to a range of routing layers in global and detailed
# routing. Ways into pins may leave the range.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Options of clock_tree_synthesis that bound the tree's own skew, since the
# builder otherwise spends skew on timing.
proc clock_tree_skew_bound {max_skew} {
  return [list -max_skew $max_skew]
}

# Options of detailed_route that route the given nets first.
proc route_nets_first {nets} {
  return [list -first_nets $nets]
}

# Options of detailed_route that stop it after the given seconds; the bad
# input of the route stage uses them.
proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}

# Counts the router's violations of the routed layout into the report,
# without changing any wire.
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Mends in place the markers that the detailed router's calls left.
proc mend_route_markers {} {
  finish_route
}

# Setup and hold repair on wires extracted with the given rules, with the
# limit margins for the electrical repair, and the routing of the changed
# nets, whose violations go to drc_report.
proc repair_on_extraction {setup_margin hold_margin rules limit_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -output_drc $drc_report]
}

# A block's abstract that keeps its shapes within edge_detail microns of
# the outline and closes the rest of each layer in use.
proc write_block_abstract {edge_detail file} {
  write_abstract_lef -edge_detail $edge_detail $file
}
