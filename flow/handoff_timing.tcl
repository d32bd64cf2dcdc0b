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
# The views carry the budgets signed off, not the flow's margin on the completion ports.
unset -nocomplain flow_completion_budget
extract_for_timing $handoff_dir/${top}_$corner.spef
read_constraints

# TIMING VIEW
set liberty $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
puts [format "%s, ports without driving cells: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [worst_slack_ps max] [worst_slack_ps min]]

# ESTIMATES
# Every corner reads the memories' one typical view, so the note goes into the view itself, where a reader of
# the figures finds it.
set file [open $liberty]
set model [read $file]
close $file
set file [open $liberty w]
puts $file "/* $top at $corner, from the routed layout with extracted wires and the constraints signed off, ports"
puts $file "   without driving cells. The SRAM macros (fakeram_*, fakeregfile_*) have a typical view only, which this"
puts $file "   corner reads with a 10% derate, so every figure that passes through a macro is an estimate. */"
puts -nonewline $file $model
close $file
