# ROUTING (stub)
# The stage will read 4_cts, route globally on M2 to M7 (clocks from M4), repair antennas and timing on
# global routes, route in detail and write 5_route.
error "flow/route.tcl: the routing stage is not written yet"
