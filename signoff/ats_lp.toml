include = ["signoff/ats_lp.limits.toml", "signoff/ats_shared.toml"]
name = "ats-lp"
design = "design_lp.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The revision's design description is the base's with the define of the memory clock gates. Power is
# measured as the base's is, on the whole workload run of the bench, with no window of its own.
[vars]
layout = "build/ats_lp"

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
