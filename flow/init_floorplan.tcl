source flow/setup.tcl

# FLOORPLAN
if {![file exists $::env(FLOORPLAN_TCL)]} {
  error "$::env(FLOORPLAN_TCL) is missing: the floorplan stage needs the die, macros, pins and taps it sets"
}
source $::env(FLOORPLAN_TCL)
set block [ord::get_db_block]
if {![llength [$block getTrackGrids]]} {
  source $platform/openRoad/make_tracks.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
if {[file exists $::env(PDN_TCL)]} {
  source $::env(PDN_TCL)
} else {
  puts "WARNING: $::env(PDN_TCL) is missing, so the floorplan has no power grid"
}

report_design_area
save_stage 2_1_floorplan
