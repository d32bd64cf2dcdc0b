# BUILD_DIR holds the layout to time, the base or the ECO's; the report goes to ECO_DIR.
set stage_input 6_final
set both_corners 1
set clock_tree_built 1
source flow/setup.tcl
source flow/timing.tcl
source flow/test_controls.tcl
source eco/scenes.tcl
set layout $build
set build $::env(ECO_DIR)
set name $::env(REPORT_NAME)

# PARASITICS
extract_for_timing $build/$name.spef
read_constraints

# SUMMARY
set report $build/reports/$name.timing.rpt
set file [open $report w]
puts $file "Layout $layout/6_final.odb on extracted wires, propagated clocks, with the ECO's constraints"
puts $file "($::env(SDC_FILE), $::env(SHIFT_SDC_FILE)): tcpl_* and icpl_* at 425 ps in func."
puts $file ""
report_scenes "on extracted wires" $file
foreach {mode corner scene} {func SS SS func FF FF shift SS shift_SS shift FF shift_FF} {
  foreach {check side} {setup max hold min} {
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
    puts $file [format "slack %-5s %-5s %-2s %9.1f ps  tns %10.1f ps" $check $mode $corner \
      [worst_slack_ps $side $scene] $tns]
  }
}
lift_test_case_analysis
puts $file "slew and capacitance violations [limit_violations]"
read_constraints
puts $file "router violations [router_violations $layout/reports/6_final.drc.rpt]"
puts $file "wiring faults [wiring_faults]"
foreach corner {SS FF} {
  puts $file [format "mean clock arrival at %s: clk %.1f ps, cfg_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival cfg_clk $corner]]
}
puts $file ""
close $file

# PATHS
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end >> $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
}
report_checks -scenes SS -path_delay max -from [get_ports {icpl_valid icpl_data[*]}] -fields {slew cap} -digits 1 >> $report
report_checks -scenes FF -path_delay min -from [get_ports {icpl_valid icpl_data[*]}] -fields {slew cap} -digits 1 >> $report
report_checks -scenes SS -path_delay max -to [get_ports icpl_ready] -fields {slew cap} -digits 1 >> $report
