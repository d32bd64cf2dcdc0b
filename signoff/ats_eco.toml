include = ["signoff/ats.limits.toml", "signoff/ats_shared.toml"]
name = "ats-eco"
design = "design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/ats_eco"
base = "build/ats"

# The ECO changes no function, so the base's synthesised netlist stands for it.
[files]
synth = "$base/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ECO BUDGETS
# The top level raised the completion budgets to 425 ps. These entries come ahead of the locked port entries,
# so that they bind tcpl_* and icpl_* first.
[[timing.port]]
name = ["tcpl_*", "icpl_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# MODES
# The ECO's constraints are the base's with the ECO's patch, as make eco copies them.
[[mode]]
name = "func"
sdc = ["$layout/constraints/ats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$layout/constraints/ats_shift.sdc"]

# FROZEN
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["icpl_*", "tcpl_data[127]"]
reason = "the ECO moves the Invalidate Completion pins (icpl_valid, icpl_data, icpl_ready) from the south end of the west edge to the west end of the south edge and routes their nets anew; tcpl_data[127] keeps its place, but the pin below it on the west edge was icpl_ready and is now the corner. Every other pin, the clock tree, the logic and the outline stay as in the base"

# At most 4% of the base's instances may be added or moved. The base's count is the ECO's less what it
# added and plus what it removed; placed_cells leaves out the taps, so the bound is a little tighter.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4
