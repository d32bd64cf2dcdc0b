set stage_input 5_1_global_route
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl

# GATE
# Detailed routing starts only on a layout that global routing left without overflow and with timing
# nearly met.
estimate_parasitics -global_routing
read_constraints
set setup [worst_slack_ps max]
set hold [worst_slack_ps min]
puts [format "at global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $route_setup_gate_ps || $hold < $route_hold_gate_ps} {
  error [format "timing at global route (setup %.1f ps, hold %.1f ps) is below the gate of %s and %s ps:\
    repair or re-plan before detailed routing" $setup $hold $route_setup_gate_ps $route_hold_gate_ps]
}

# DETAILED ROUTE
# Signals on M2 to M7, with M1 for pin access only. A route that does not converge stops at the time limit.
route_details M2 M7 $route_time_limit $build/reports/5_2_route.drc.rpt
keep_routing routed

# TIMING ON EXTRACTED WIRES
# Slew and capacitance are judged with the test controls' case analysis lifted.
extract_for_timing $build/5_2_route.spef
read_constraints
set setup [worst_slack_ps max]
set hold [worst_slack_ps min]
lift_test_case_analysis
set limits [limit_violations]
puts [format "after detailed route: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup $hold $limits]

# REPAIR
# Extraction drops the router's patches, so the routed design comes back from its snapshot when no
# repair is needed.
if {$setup < $post_route_setup_margin_ps || $hold < 0 || $limits} {
  repair_extracted_timing $post_route_rounds $post_route_setup_margin_ps $post_route_hold_margin_ps \
    $::env(RCX_RULES) $slew_margin_pct $cap_margin_pct M2 M7
  route_details M2 M7 $route_time_limit $build/reports/5_2_route.drc.rpt
} else {
  restore_routing routed
}
read_constraints
check_test_controls

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check has nothing to hold the wires to; it runs
# so that a kit with rules is not passed over unseen.
set antennas [check_antennas -report_file $build/reports/5_2_route.antenna.rpt]
puts "antenna violations: $antennas (the technology LEF has no antenna rules)"

# ROUTER CHECK
router_check $build/reports/5_2_route.drc.rpt
puts "router violations: [router_violations $build/reports/5_2_route.drc.rpt]"
check_placement -verbose
report_design_area
save_stage 5_2_route
