set stage_input 3_place
source flow/setup.tcl
estimate_parasitics -placement

# SLOW CORNER, IDEAL CLOCKS
set report $build/reports/3_place.timing.rpt
set file [open $report w]
puts $file "Placed design at the slow corner (SS, 0.63 V, 100 C) with the flow's constraints ($::env(SDC_FILE)),"
puts $file "ideal clocks, 5% derates (10% on the memories), 25 ps setup uncertainty and wires estimated from placement."
puts $file "tcpl_* and icpl_* are timed at $flow_completion_budget ps, the flow's margin over the budget signed off."
close $file
set block [ord::get_db_block]
set counts [dict create instances 0 scan_flops 0 plain_flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts instances
  if {[string match SDFH* $master]} { dict incr counts scan_flops }
  if {[string match DFF* $master]} { dict incr counts plain_flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[[$inst getMaster] isBlock]} { dict incr counts macros }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts ${vt}VT }
}
set file [open $report a]
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
dict for {name count} $counts {
  if {[string match *VT $name]} {
    puts $file [format "%-12s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
  } else {
    puts $file [format "%-12s %8d" $name $count]
  }
}
close $file
set file [open $report a]
puts $file "setup violators [sta::endpoint_violation_count max]"
puts $file "hold violators  [sta::endpoint_violation_count min]"
close $file
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
