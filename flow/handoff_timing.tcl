# One corner a session: with several loaded, each view would take the slow corner's clock-to-output.
set stage_input 6_final
set corner $::env(CORNER)
set clock_tree_built 1

# A driving cell on the clock port would count into every arc of the view, and those of the constraints
# name the slow library, so the view is written without them.
rename set_driving_cell ""
proc set_driving_cell {args} {}

source flow/setup.tcl
source flow/timing.tcl
set handoff_dir $build/handoff
file mkdir $handoff_dir

# PARASITICS
extract_for_timing $handoff_dir/${top}_$corner.spef
read_constraints

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
puts [format "%s, ports without driving cells: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [worst_slack_ps max] [worst_slack_ps min]]
