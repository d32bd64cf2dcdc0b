include = ["signoff/ats_fast.limits.toml", "signoff/ats_shared.toml"]
name = "ats-fast"
design = "design_fast.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The grade's design description gives the 800 ps and 1,600 ps clocks, which the bench runs at, and the define
# of the log-depth entry search.
[vars]
layout = "build/ats_fast"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ats_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ats_shift.sdc"]
