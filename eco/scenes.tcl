# Worst slack and total negative slack of each scene, and the worst slack of the completion ports at SS
# (setup) and FF (hold). A path's slack is in the constraints' unit, ps.
proc report_scenes {title {channel stdout}} {
  puts $channel "eco timing $title:"
  foreach scene {SS FF shift_SS shift_FF} {
    set line [format "  %-9s" $scene]
    foreach {check side} {setup max hold min} {
      set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
      append line [format "  %-5s %7.1f ps tns %7.1f ps" $check [worst_slack_ps $side $scene] $tns]
    }
    puts $channel $line
  }
  foreach {name direction ports} {
    icpl_in from {icpl_valid icpl_data[*]}
    icpl_out to icpl_ready
    tcpl_in from tcpl_ready
    tcpl_out to {tcpl_valid tcpl_data[*]}
  } {
    set line [format "  %-9s" $name]
    foreach {check side scene} {setup max SS hold min FF} {
      set path [find_timing_paths -$direction [get_ports $ports] -path_delay $side -scenes $scene]
      append line [format "  %-5s %7.1f ps" $check [get_property $path slack]]
    }
    puts $channel $line
  }
}
