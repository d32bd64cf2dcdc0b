# Layout steps that take the place-and-route tool's own commands or options, sourced by flow/setup.tcl.

# CLOCK TREE
# -max_skew and -max_slew bound the tree builder, which otherwise spends skew on timing.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
    -apply_ndr none
}

# Takes the hand-built feeds into the tree without building it again
proc rebalance_clock_tree {max_skew} {
  clock_tree_synthesis -keep_tree -max_skew $max_skew -apply_ndr none
}

proc route_net_on_layers {layers net} {
  set_net_routing -layers $layers [get_nets $net]
}

# TIMING
proc write_failing_paths {slack_max scene file} {
  report_failing_paths -format tsv -bits -slack_max $slack_max -scene $scene -file $file
}

# Repair counts the ports that case analysis holds, so the test controls' trees are repaired too.
proc repair_design_held_ports {slew_margin cap_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# An extraction that meets a connection fault goes on, so that the fault shows in the router's check.
proc extract_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# ROUTING
proc route_details {bottom top time_limit report} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $time_limit \
    -output_drc $report -verbose 1
}

proc keep_routing {name} {
  save_snapshot $name
}

proc restore_routing {name} {
  restore_snapshot $name
}

# Repair on extracted wires, rounds of repair, incremental routing and extraction again
proc repair_extracted_timing {rounds setup_margin hold_margin rules slew_margin cap_margin bottom top} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# The router's own check of the routed layout, written to a report
proc router_check {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
}

# Opens and shorts in the wiring
proc wiring_faults {} {
  check_wiring
}

# REPAIR SETTINGS
# Repair keeps the buffer behind every port that switches; without it, repair took the one behind
# treq_valid out and let the port drive logic.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# The price of period in area, and repair that also reaches misses that the tree can close
proc price_repair_area {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}
