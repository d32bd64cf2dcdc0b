set stage_input eco2_3_route
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl
source tools/eco.tcl

# FILL
# The rows are filled as in the base; fill cells are named by row and site, so those away from the ECO
# come back with the base's names and places.
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
foreach net $supply_nets {
  check_power_grid -net $net -error_file $build/reports/6_final.grid_$net.rpt
}
check_test_controls

# Every chain traced from scan_in to scan_out must hold the patch's list, new registers included.
source flow/scan_check.tcl
check_port_buffers
set opens [eco_check_wiring]
puts "wiring faults: $opens"
eco_check_route $build/reports/6_final.drc.rpt
puts "router violations: [router_violations $build/reports/6_final.drc.rpt]"
report_design_area

# RELEASE
# The cells that the patch locked are placed again, as in the base.
set block [ord::get_db_block]
set file [open $build/eco2_1_patch.locked]
set released 0
foreach name [split [string trim [read $file]] \n] {
  [$block findInst $name] setPlacementStatus PLACED
  incr released
}
close $file
puts "eco: $released cells released"

# RESULTS
# The same files as the base's finish, and the functional mode's constraints as the ECO read them.
save_stage 6_final
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final.pg.v
eco_write_mode_sdc func $build/6_final.sdc
