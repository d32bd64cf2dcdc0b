set stage_input 3_3_resize
source flow/setup.tcl

# LEGALIZATION
set_placement_padding -global -left $detail_pad_sites -right $detail_pad_sites
detailed_placement
optimize_mirroring

# REPAIR AFTER LEGALIZATION
# Cells that repair put over the macros or into full rows can move far in legalization, so the
# design rules and setup are repaired once more on the legal placement, and the result legalized again.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# SCAN CHAINS AND PORTS
source flow/scan_check.tcl
# The clock ports get their buffers with the tree.
source flow/test_controls.tcl
check_port_buffers {clk cfg_clk}

save_stage 3_4_detail_place
