# Commands of the late ECO that only laypnr takes, sourced by eco/repair.tcl, eco/route.tcl and eco/finish.tcl.

# Setup repair changes a few cells at a time (-few_cells): sized together, as laypnr's repair does by
# default, the whole die changed over a thousand cells for a miss of 0.4 ps on paths that met. It moves
# no cell (-skip_cell_moves, -skip_placing_again), leaves the clock tree (-skip_last_gasp) and rebuilds no
# logic (-skip_remap), so that the netlist stays provable register by register.
proc eco_repair_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_last_gasp -skip_cell_moves -skip_remap \
    -skip_placing_again
}

# Hold repair pads only the ends that miss the margin (-hold_missed_only): laypnr otherwise pads every end
# that meets hold narrowly, which added 3,708 buffers to a layout whose hold was met.
proc eco_repair_hold {setup_margin hold_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only \
    -skip_last_gasp -skip_cell_moves -skip_remap -skip_placing_again
}

# The router's own check of the routed layout, written to a report
proc eco_check_route {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
}

# Opens and shorts in the wiring
proc eco_check_wiring {} {
  check_wiring
}

# The constraints of one mode, as the timer holds them
proc eco_write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}
