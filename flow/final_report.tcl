set stage_input 6_final
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl

# PARASITICS
# Both corners read the same extraction: the kit has one set of rules.
extract_for_timing $build/6_final.spef
read_constraints

# SUMMARY
# One line a check for each mode and corner, in ps, for the flow check
set report $build/reports/6_final.timing.rpt
set file [open $report w]
puts $file "Final layout on extracted wires ($::env(RCX_RULES)), propagated clocks, 5% derates (10% on the memories)."
puts $file "Modes func ($::env(SDC_FILE)) and shift ($::env(SHIFT_SDC_FILE)); corners SS (setup and hold) and FF (hold)."
puts $file "tcpl_* and icpl_* are timed at $flow_completion_budget ps, the flow's margin over the budget signed off."
puts $file ""
set scenes {SS {func SS} FF {func FF} shift_SS {shift SS} shift_FF {shift FF}}
dict for {scene names} $scenes {
  lassign $names mode corner
  foreach {check side} {setup max hold min} {
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
    puts $file [format "slack %-5s %-5s %-2s %9.1f ps  tns %10.1f ps" $check $mode $corner \
      [worst_slack_ps $side $scene] $tns]
  }
}

# Slew and capacitance limits, with the test controls free so that their trees count
lift_test_case_analysis
puts $file "slew and capacitance violations [limit_violations]"
read_constraints

# Router violations as the router's own check counted them on the finished layout, and the opens and
# dead ends that the wiring check finds on it
puts $file "router violations [router_violations $build/reports/6_final.drc.rpt]"
puts $file "wiring faults [wiring_faults]"
puts $file ""
foreach corner {SS FF} {
  puts $file [format "mean clock arrival at %s: clk %.1f ps, cfg_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival cfg_clk $corner]]
}
set cells 0
set fill 0
set area 0.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  incr cells
  if {![$master isBlock]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
puts $file [format "instances %d, and %d fill cells; standard-cell area %.0f um2 with taps, without fill" $cells $fill $area]
puts $file ""
close $file

# PATHS
foreach scene [dict keys $scenes] {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end >> $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
}
report_checks -scenes SS -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes FF -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -scenes SS -digits 1 >> $report
lift_test_case_analysis
report_check_types -max_slew -max_capacitance -violators >> $report
read_constraints
report_design_area >> $report
