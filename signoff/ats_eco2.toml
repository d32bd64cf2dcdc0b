include = ["signoff/ats.limits.toml", "signoff/ats_shared.toml"]
name = "ats-eco2"
design = "design_eco2.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/ats_eco2"
eco = "build/ats_eco"

# The patched RTL, synthesized as the base is, is the reference of the functional ECO.
[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ECO BUDGETS
# The revision keeps the late ECO's completion budgets of 425 ps. These entries come ahead of the locked port
# entries, so that they bind tcpl_* and icpl_* first.
[[timing.port]]
name = ["tcpl_*", "icpl_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# MODES
# The late ECO's constraints stand unchanged.
[[mode]]
name = "func"
sdc = ["$eco/constraints/ats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/ats_shift.sdc"]

# FROZEN
# The functional ECO adds and removes logic, so the logic is not kept; everything else of the late ECO's layout is.
[frozen]
start = "$eco/6_final.def"
keep = ["ports", "clock_tree", "outline", "pins", "pin_order"]
except = ["u_config.u_regs.inject_count_q*", "u_config.u_regs.inject_inc_q*", "u_config.u_regs.select_q*21*",
          "u_inject.act_any_q*", "u_inject.any4_q*", "u_inject.any5_q*"]
reason = "the 21 registers that INJECT_COUNT needs (the count, its increment, the address select and the action bit in three stages of the scheduler) are new sinks on existing leaves of their own clocks; no clock cell is added, removed, resized or moved, and no other register changes leaf"

# At most 1% of the late ECO's instances may be added or moved. The late ECO's count is this revision's less
# what it added and plus what it removed; placed_cells leaves out the taps, so the bound is a little tighter.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 1
