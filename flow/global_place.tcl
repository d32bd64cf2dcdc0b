set stage_input 2_floorplan
source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_sites -pad_right $place_pad_sites

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_1_global_place
