include = ["signoff/mfnr_g125.limits.toml", "signoff/mfnr.common.toml"]
design = "design_g125.json"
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
[[mode]]
name = "func"
sdc = ["constraints/mfnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfnr_shift.sdc"]
