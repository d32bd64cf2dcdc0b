set stage_input 3_2_scan_stitch
source flow/setup.tcl

# PORT BUFFERS
keep_port_buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {[info exists north_port_buffers_in_band] && $north_port_buffers_in_band} {
  source flow/port_buffer_places.tcl
}

# DESIGN RULES
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct

# SETUP
repair_timing -setup -setup_margin $setup_margin_ps

source flow/port_buffers.tcl

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
save_stage 3_3_resize
