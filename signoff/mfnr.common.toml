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

# SCAN PORTS IN FUNCTIONAL MODE
# The shift mode holds these ports to the locked 5 ns budget. In func mode
# the inputs take the input stream's budget and the outputs a zero delay,
# which only tie them to their chain's clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10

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

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1_reg"]
modes = ["func"]
reason = "the core reset pin, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.stage1_reg"]
modes = ["func"]
reason = "the APB reset pin, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_reg", "u_apb_regs.ack_reg", "u_apb_regs.need_reg", "u_apb_regs.cfg_next_valid", "u_apb_regs.active_reg", "u_apb_regs.tag_err_reg"]
reason = "request and acknowledge of the configuration handshake, and status levels read over APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.tag_clear_req"]
to = ["u_apb_regs.u_sync_clear.stage1_reg"]
modes = ["func"]
reason = "TAG_ERR clear request, one pclk cycle long, into a two-stage synchronizer and a rising-edge detector on clk; pclk is at most half of clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed"]
to = ["u_apb_regs.cfg_next"]
reason = "the committed set holds from a commit until the next one, and the queue loads it only on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"
