set stage_input 5_route
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
foreach net $supply_nets {
  check_power_grid -net $net -error_file $build/reports/6_final.grid_$net.rpt
}
source flow/test_controls.tcl
check_test_controls
check_port_buffers
set opens [wiring_faults]
puts "wiring faults: $opens"
router_check $build/reports/6_final.drc.rpt
report_design_area

# RESULTS
# The netlist without supplies is for timing and the register checks; the one with them is for equivalence
# with the supplies seen and for layout checks.
save_stage 6_final
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final.pg.v
