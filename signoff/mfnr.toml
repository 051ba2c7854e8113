include = "signoff/mfnr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mfnr_synth.v"
def = "build/final/mfnr_final.def"
gds = "build/final/mfnr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mfnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfnr_shift.sdc"]

# CLOCK AND RESET PORTS
# The locked port budgets cover the data ports. These entries give the clock
# and reset pins the same driver, so that every input has one in func mode.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# MACROS
# The kit ships no simulation model of fakeram7_128x64 and a register file
# model with the wrong ports, so every macro uses the project's own model.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"
