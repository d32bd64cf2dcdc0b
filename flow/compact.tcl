# Settings of the compact revision, read after flow/config.tcl when make runs with DESIGN=ats_compact.
# Each section holds what differs from flow/config.tcl's section of the same name; the stages read the sections
# in the same order. The outline's figures are derived in the plan (The compact revision).

# FLOORPLAN
# The low-power revision's routed cells without fill, with the spare cells, over a higher utilization; bank
# channels narrowed to what the memories' pins need; the die margin cut to the pins' room.
set floorplan_cell_area 16100.0
set floorplan_utilization 0.70
set floorplan_channel_min 2.6
set floorplan_core_margin_x 0.864
set floorplan_core_margin_y 1.08

# CONSTRAINTS

# LIBRARIES

# SCAN
# Spare cells (flow/spare_cells.tcl), added once the chains are stitched. A group holds what a small fix
# needs: two inverters, a 2-input NAND and NOR, an AOI21 and an OAI21, an AO22 (the library has no 2:1
# multiplexer cell; the AO22 with the group's second inverter on the select is one), a buffer and a scan
# flip-flop, all in LVT like the registers, and one tie cell that holds every input low.
set spare_prefix spare_
set spare_groups 146
set spare_group_cells {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                       AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
                       SDFHx1_ASAP7_75t_L}
set spare_tie_cell TIELOx1_ASAP7_75t_L

# GLOBAL PLACEMENT
# The target density keeps the base's four points over the utilization.
set place_density 0.74

# REPAIR
# The buffers of the north ports over the bank row go to the band under their pins (flow/port_buffer_places.tcl).
set north_port_buffers_in_band 1

# DETAILED PLACEMENT

# CLOCK TREE
# Scan order by clock leaf (flow/scan_leaf_order.tcl), once the tree is built
set scan_leaf_order 1

# Memory clock gates, as in the low-power revision
set memory_clock_gate_cell ICGx5

# Hold, as in the low-power revision: only the ends under the margin are padded, and the fill and AXI4-Lite
# inputs take 12 ps.
set hold_missed_only 1
set hold_port_margins {clk {fill_valid fill_data[*]} 12 cfg_clk {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} 12}

# ROUTING

# FINISH
# Rounds of the route fix stage (flow/route_fix.tcl), which takes out the violations that detailed routing left,
# ahead of fill
set route_fix_rounds 3
set route_fix_reach 1.0
