include = ["signoff/mfnr.limits.toml", "signoff/mfnr.common.toml"]
design = "design.json"
patience = 3

# A frozen copy of a build can be judged with -D synth_dir=... -D final_dir=...
[vars]
synth_dir = "build/synth"
final_dir = "build/final"

[files]
synth = "$synth_dir/mfnr_synth.v"
def = "$final_dir/mfnr_final.def"
gds = "$final_dir/mfnr.gds"

# MODES
# The layout is built for the 1.25 GHz grade and judged here, unchanged, at
# the 1.125 GHz grade's period.
[[mode]]
name = "func"
sdc = ["constraints/mfnr_func.sdc"]
vars = { MFNR_CLK_PERIOD = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/mfnr_shift.sdc"]
