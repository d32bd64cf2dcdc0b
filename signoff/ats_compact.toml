include = ["signoff/ats_compact.limits.toml", "signoff/ats_shared.toml"]
name = "ats-compact"
design = "design_compact.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The compact revision's design description is the low-power revision's RTL with both defines, on an outline
# of its own with spare cells. Power is measured as the base's is, on the whole workload run of the bench, with
# no window of its own.
[vars]
layout = "build/ats_compact"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_shift.sdc"]
