# Settings of the 1.25 GHz grade (clk at 800 ps), read after flow/config.tcl when make runs with DESIGN=ats_fast.
# Each section holds what differs from flow/config.tcl's section of the same name; the stages read the sections
# in the same order.

# CONSTRAINTS
# The grade's functional constraints time tcpl_* and icpl_* at their own budget, with no margin in the flow.
set flow_completion_budget 320

# SCAN

# GLOBAL PLACEMENT

# REPAIR

# DETAILED PLACEMENT

# CLOCK TREE
set useful_skew_from_ps 32                ;# 4 % of the clk period

# Hold
# The base revision's hold repair padded ends that met hold narrowly as well as those under its 10 ps margin,
# so 12,721 of its 16,078 hold buffers sit on 10,926 scan connections, most of which met hold. The grade pads
# only the ends under the margin. That margin is 6 ps, and 12 ps on the fill and AXI4-Lite inputs, which
# sign-off read at FF 5 ps under the flow.
set hold_margin_ps 6
set hold_missed_only 1
set hold_port_margins {clk {fill_valid fill_data[*]} 12 cfg_clk {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} 12}

# ROUTING
set route_setup_gate_ps -16               ;# 2 % of the clk period

# FINISH
