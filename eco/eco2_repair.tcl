set stage_input eco2_1_patch
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl
source eco/scenes.tcl
source tools/eco.tcl
set block [ord::get_db_block]

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
read_constraints
report_scenes "at global route, before repair"

# HELD CELLS AND NETS
# Repair may act on the nets that the patch changed, on the other nets of the cells that those nets meet, and
# on those cells. Every other net and cell, the clock network and every register are held.
set free_nets [dict create]
set free_cells [dict create]
set file [open $build/eco2_1_patch.changed]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  if {$kind eq "net"} {
    dict set free_nets $name 1
    foreach iterm [[$block findNet $name] getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  } else {
    dict set free_cells $name 1
  }
}
close $file
foreach name [dict keys $free_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  if {[$net getSigType] eq "CLOCK" || ![dict exists $free_nets [$net getName]]} {
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || ![dict exists $free_cells [$inst getName]]} {
    lappend held_cells $inst
  }
}
foreach net $held_nets { $net setDoNotTouch 1 }
foreach inst $held_cells { $inst setDoNotTouch 1 }
puts "eco2: [dict size $free_nets] nets and [dict size $free_cells] cells free for repair;\
  [llength $held_nets] nets and [llength $held_cells] cells held"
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

# LEGALIZATION
# Only new and resized cells may move; the cells that the patch locked stay locked.
set changed 0
set locked 0
set relock {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
      incr locked
    }
  } else {
    incr changed
  }
}
puts "eco2: $changed cells added or resized by repair, $locked more locked"
detailed_placement
check_placement -verbose
foreach inst $relock { $inst setPlacementStatus PLACED }
global_route -end_incremental -verbose -congestion_report_file $build/reports/eco2_2_congestion.rpt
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
  error [format "eco2: timing at global route (setup %.1f ps, hold %.1f ps) is below the gate of %s and %s ps" \
    $setup $hold $route_setup_gate_ps $route_hold_gate_ps]
}
save_stage eco2_2_repair
