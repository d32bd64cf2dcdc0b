# CONSTRAINTS
# tcpl_* and icpl_* close at 425 ps in the flow, 85 ps over the budget signed off, so that a later raise
# of those budgets to 425 ps needs no new layout.
set flow_completion_budget 425

# LIBRARIES
# DFFHQx4 has no scan twin; flops and latches stay in LVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
                    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
                    DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 32
set scan_config_chain 31                  ;# the one chain of cfg_clk flops
set scan_tree_fanout 24                   ;# loads of each buffer in the scan_en and test_mode trees
set scan_tree_buffer BUFx4f_ASAP7_75t_L

# GLOBAL PLACEMENT
set place_density 0.70
set place_pad_sites 1

# REPAIR
set setup_margin_ps 0
set slew_margin_pct 10
set cap_margin_pct 10

# DETAILED PLACEMENT
set detail_pad_sites 0

# CLOCK TREE
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_max_skew 30                       ;# ps, under the 5 % of the period that port registers may stray from the mean
set cts_max_slew 50                       ;# ps at SS, for 60 ps at the typical corner
set clock_gate_dont_use {ICGx*DC_ASAP7_75t_*}   ;# twice the enable setup of the plain gates

# Trunk rule
# The trunk nets take twice the spacing. Twice the width is in no layer's width table (M2 and M3 allow
# 0.018 then 0.09 um, M4 and M5 0.024 then 0.12, M6 and M7 0.032 then 0.16), so the router wrote such wires
# at the least width and dropped the rule's spacing too (DRT-9973).
set clock_ndr_name clock_2s
set clock_ndr_width *1
set clock_ndr_spacing *2

# Memories and cfg_clk
set memory_clock_layers M4-M7             ;# memory clock nets, from the pins' layer up
set memory_clock_lag 10                   ;# ps a memory may be clocked after the registers' mean at SS
set cts_delay_buffer BUFx2_ASAP7_75t_L    ;# delays the cfg_clk root onto the clk tree
set cts_balance_step 20                   ;# ps, first guess of one delay buffer at SS

# Repair after the tree
set useful_skew_from_ps 34                ;# 4 % of the clk period: smaller misses are left to repair
set useful_skew_margin_ps 25
set useful_skew_step_ps 20                ;# one buffer of the chain at SS
set useful_skew_buffer BUFx4f_ASAP7_75t_L
set repair_area_per_period 10             ;# % of area that 1 % of the period is worth
set hold_margin_ps 10                     ;# sign-off read the fill and AXI input holds at FF 5 ps under the flow
set test_control_slew_margin_pct 25       ;# scan_en and test_mode trees, repaired with case analysis lifted

# ROUTING
# Global-route capacity cut by layer, from the congestion of the first route
# (first route at 0.5, 0.3 and 0.2: usage M2 31 %, M3 39 %, M4 45 %, M5 20 %, M6 26 %, M7 23 %, with the edges
# over the cut capacity on M2, M4 and M6); M4 carries the memory pins and takes the next cut.
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5-M7 0.15}
set route_setup_gate_ps -17               ;# detailed routing starts only above 2 % of the clk period
set route_hold_gate_ps -5
set route_time_limit 2700                 ;# s of detailed routing before it stops with violations left
set post_route_setup_margin_ps 5          ;# what extraction may still move before sign-off
set post_route_hold_margin_ps 2
set post_route_rounds 3

# FINISH
# Every row is filled, the decaps first, in each threshold voltage so that a gap takes its neighbours'
# implant; the taps stay where the floorplan put them.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set supply_nets {VDD VSS}

# GRADE
# A speed grade's own settings (FLOW_SETTINGS) come after these and take their place.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
