set stage_input eco_1_pins
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl
source eco/scenes.tcl
source tools/eco.tcl
set block [ord::get_db_block]

# FILL
# Repair may need room in the rows; the finish fills them again.
remove_fillers

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
read_constraints
report_scenes "at global route, before repair"

# HELD CELLS
# The clock network is frozen: its nets, the cells that drive them and every register are left as they
# are. Repair moves no cell and rebuilds no logic. Only what the base did not hold already is released
# after the repair.
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} { lappend held_nets $net }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend held_cells [$iterm getInst] }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isSequential] || [$master isBlock]) && ![$inst isDoNotTouch]} { lappend held_cells $inst }
}
set held_cells [lsort -unique $held_cells]
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }
puts "eco: [llength $held_nets] clock nets and [llength $held_cells] clock drivers, registers and macros held"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
eco_repair_setup $setup_margin_ps
eco_repair_hold $setup_margin_ps $hold_margin_ps
source flow/port_buffers.tcl

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell stays locked through legalization, routing,
# antenna repair and fill; their names go to a list from which the finish releases them.
set locked [open $build/eco_2_repair.locked w]
set count 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      puts $locked $name
      incr count
    }
  } else {
    incr changed
  }
}
close $locked
puts "eco: $changed cells added or resized, $count locked"
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build/reports/eco_2_congestion.rpt
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

# GATE
# Detailed routing starts only with timing at global route nearly met, as in the base flow.
estimate_parasitics -global_routing
read_constraints
report_scenes "at global route, after repair"
check_test_controls
check_port_buffers
set setup [worst_slack_ps max]
set hold [worst_slack_ps min]
if {$setup < $route_setup_gate_ps || $hold < $route_hold_gate_ps} {
  error [format "eco: timing at global route (setup %.1f ps, hold %.1f ps) is below the gate of %s and %s ps" \
    $setup $hold $route_setup_gate_ps $route_hold_gate_ps]
}
save_stage eco_2_repair
