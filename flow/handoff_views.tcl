# The constraints handed on carry the budgets signed off, not the flow's margin on the completion ports.
set stage_input 6_final
set clock_tree_built 1
set mode $::env(HANDOFF_MODE)
source flow/setup.tcl
set handoff_dir $build/handoff
unset -nocomplain flow_completion_budget

# The port budgets count from the mean clock arrival at the registers, and the written constraints name a
# register that stands for it. That arrival is taken on the wires extracted for the slow corner's view.
read_spef $handoff_dir/${top}_SS.spef
read_constraints

# CONSTRAINTS
# The shift session writes its constraints and stops, since every other view serves both modes. The func file
# keeps the name that it had before the shift views were added.
if {$mode ne "func"} {
  write_sdc $handoff_dir/${top}_$mode.sdc
  exit
}
write_sdc $handoff_dir/$top.sdc

# VIEWS
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
write_verilog $handoff_dir/$top.v

# PINS
# One line a pin shape: name, direction, layer, edge, and the centre in um from the die's origin. A shape
# more than a micron inside the die, as the supply straps on M9, has no edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set file [open $handoff_dir/$top.pins.tsv w]
puts $file "pin\tdirection\tlayer\tedge\tx_um\ty_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      lassign [lsort -integer -stride 2 -index 1 $gaps] edge gap
      if {$gap > $micron} {
        set edge none
      }
      puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $edge [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
}
close $file
