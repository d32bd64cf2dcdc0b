set stage_input eco2_2_repair
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source tools/eco.tcl

# DETAILED ROUTE
# The wires of the base stay where they are unless a new route needs their room; the icpl_ nets and any
# net that repair changed are routed on their new guides.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/eco2_3_route.drc.rpt \
  -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check has nothing to hold the wires to; a kit with
# rules gets a repair and a second route.
set antennas [check_antennas -report_file $build/reports/eco2_3_route.antenna.rpt]
if {$antennas} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/eco2_3_route.drc.rpt \
  -verbose 1
  set antennas [check_antennas -report_file $build/reports/eco2_3_route.antenna.rpt]
}
puts "antenna violations: $antennas"

# ROUTER CHECK
eco_check_route $build/reports/eco2_3_route.drc.rpt
puts "router violations: [router_violations $build/reports/eco2_3_route.drc.rpt]"
check_placement -verbose
save_stage eco2_3_route
