# One corner and one mode a session: with several corners loaded, each view would take the slow corner's
# clock-to-output.
set stage_input 6_final
set corner $::env(CORNER)
set mode $::env(HANDOFF_MODE)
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
# Only the func session of a corner extracts, and the shift session of that corner reads the same file back.
set spef $handoff_dir/${top}_$corner.spef
if {$mode eq "func"} {
  extract_for_timing $spef
} else {
  read_spef $spef
}
read_constraints

# TIMING VIEW
# The func views keep the names that they had before the shift views were added.
set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set liberty $handoff_dir/$name.lib
write_timing_model -library_name $name -cell_name $top $liberty
puts [format "%s %s, ports without driving cells: worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
  [worst_slack_ps max] [worst_slack_ps min]]

# ESTIMATES
# Every corner reads the memories' one typical view, so the note goes into the view itself, where a reader of
# the figures finds it.
set file [open $liberty]
set model [read $file]
close $file
set file [open $liberty w]
puts $file "/* $top in the $mode mode at $corner, from the routed layout with extracted wires and the $mode constraints"
puts $file "   signed off, ports without driving cells. The SRAM macros (fakeram_*, fakeregfile_*) have a typical view"
puts $file "   only, which this corner reads with a 10% derate, so every figure that passes through a macro is an"
puts $file "   estimate. */"
puts -nonewline $file $model
close $file
