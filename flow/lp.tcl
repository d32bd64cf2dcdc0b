# Settings of the low-power revision, read after flow/config.tcl when make runs with DESIGN=ats_lp.
# Each section holds what differs from flow/config.tcl's section of the same name; the stages read the sections
# in the same order.

# CONSTRAINTS

# SCAN

# GLOBAL PLACEMENT

# REPAIR

# DETAILED PLACEMENT

# CLOCK TREE
# Memory clock gates
# Each memory clock pin is behind a clock gate of its own, which takes the place of the base's memory clock
# buffer (BUFx12f) beside the nearest register leaf. The largest gate without the duty-cycle latch drives the
# memory's clock net, up to some 85 um from the leaf to the north banks' pins.
set memory_clock_gate_cell ICGx5

# Hold
# The base's hold repair padded ends that met hold narrowly as well as those under its 10 ps margin, so
# 12,721 of its 16,078 hold buffers sit on 10,926 scan connections, most of which met hold. The revision pads
# only the ends under the margin, as the 1.25 GHz grade does; the margin stays the base's.
set hold_missed_only 1
# With that, sign-off read the fill inputs' hold at FF at +0.5 ps (fill_data[109] to
# u_lookup.g_way[2].u_way.fill_entry_q[109]), the flow at +4.1 ps: the fill and AXI4-Lite inputs take 12 ps,
# as in the grade.
set hold_port_margins {clk {fill_valid fill_data[*]} 12 cfg_clk {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} 12}

# ROUTING

# FINISH
