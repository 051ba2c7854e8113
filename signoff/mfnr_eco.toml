include = ["signoff/mfnr_g125.limits.toml", "signoff/mfnr.common.toml"]
design = "design_g125.json"
patience = 3

# A metal-only ECO is judged against the release that it starts from, with
# the release's RTL, testbench and synthesis. A trial on other builds can be
# judged with -D start_dir=... -D eco_dir=...
[vars]
synth_dir = "build/synth"
start_dir = "build/final"
eco_dir = "build/eco_metal"

[files]
synth = "$synth_dir/mfnr_synth.v"
def = "$eco_dir/mfnr_final.def"
gds = "$eco_dir/mfnr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mfnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfnr_shift.sdc"]

# METAL-ONLY CHANGE
[frozen]
start = "$start_dir/mfnr_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO rewires placed cells, spare cells among them, and keeps every cell, port and the clock tree of the release"
