# FINISH (stub)
# The stage will read 5_route, insert fill, connect the supplies, extract parasitics for each corner and
# write 6_final.odb, 6_final.def and 6_final.gds with the final timing and power reports.
error "flow/finish.tcl: the finishing stage is not written yet"
