include = ["signoff/mfnr.limits.toml", "signoff/mfnr.common.toml"]
design = "design_eco.json"
patience = 3

# The ECO is judged against the release that it starts from, with the RTL and
# testbench of the change (the patch in eco/, applied by make eco-rtl) and
# their synthesis. A trial on other builds can be judged with
# -D start_dir=... -D eco_dir=...
[vars]
synth_dir = "build/eco_synth"
start_dir = "build/final"
eco_dir = "build/eco_metal"

[files]
synth = "$synth_dir/mfnr_synth.v"
def = "$eco_dir/mfnr_final.def"
gds = "$eco_dir/mfnr.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$start_dir/mfnr_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare00_sdff_0", "spare00_sdff_1", "spare00_sdff_2", "spare00_sdff_3"]
reason = "a metal-only ECO rewires placed cells, spare cells among them, and keeps every cell, port and the clock tree of the release. The TAG_ERR clear of release 1.3.1 clocks four spare flops, the only new sinks: spare00_sdff_0 holds u_apb_regs.tag_clear_req on the pclk leaf clkbuf_leaf_8_pclk, and spare00_sdff_1, spare00_sdff_2 and spare00_sdff_3 hold the two synchronizer stages and the edge detector (u_apb_regs.u_sync_clear, tag_clear_last) on the clk leaf clkbuf_leaf_19_clock_trunk_04018"

# CLOCK DOMAIN CROSSING OF THE CHANGE
# The metal-only change keeps every instance name, so the new registers go by
# the names of the spare flops that hold them: spare00_sdff_0 is
# u_apb_regs.tag_clear_req and spare00_sdff_1 the first stage of
# u_apb_regs.u_sync_clear.
[[crossing]]
scheme = "synchroniser"
from = ["spare00_sdff_0"]
to = ["spare00_sdff_1"]
modes = ["func"]
reason = "TAG_ERR clear request, one pclk cycle long, into a two-stage synchronizer and a rising-edge detector on clk; pclk is at most half of clk"
