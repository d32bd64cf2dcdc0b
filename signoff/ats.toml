include = ["signoff/ats.limits.toml", "signoff/ats_shared.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/ats"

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
