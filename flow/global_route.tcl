set stage_input 4_cts
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl

# LAYER ADJUSTMENTS
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow that the router cannot clear stops the stage.
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# PORT BUDGETS
estimate_parasitics -global_routing
read_constraints
tighten_port_holds
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_held_ports $slew_margin_pct $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
source tools/repair.tcl
repair_hold $setup_margin_ps $hold_margin_ps
source flow/test_controls.tcl
lift_test_case_analysis
puts "slew and capacitance violations with the test controls free: [limit_violations]"
repair_design -slew_margin $test_control_slew_margin_pct -cap_margin $cap_margin_pct
read_constraints
source flow/port_buffers.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
check_test_controls
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
foreach scene {SS FF shift_SS shift_FF} {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
save_stage 5_1_global_route
