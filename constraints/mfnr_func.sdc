# The layout is built for the 1.25 GHz grade. A sign-off mode of the
# 1.125 GHz grade sets MFNR_CLK_PERIOD to 888.8 and judges the same layout.
if {[info exists ::env(MFNR_CLK_PERIOD)]} {
  set clk_period $::env(MFNR_CLK_PERIOD)
} else {
  set clk_period 800.0
}
set pclk_period 10000
source constraints/mfnr_clocks.sdc

# TEST CONTROLS
# Functional operation holds both test controls low, so scan shift is off and
# the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set stream_in_delay 360
set stream_out_delay 400
set apb_delay 5000
source constraints/mfnr_interface.sdc

# RESETS
# rst_n and presetn are asynchronous and enter only their domain's reset
# synchronizer, so they are bounded like a crossing and have no hold check.
# The zero input delays only tie each port to its domain.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# SCAN PORTS
# Scan data moves only in the shift mode, which holds the budget of these
# ports. Here the delays, at the mean clock arrival, tie each port to its
# chain's clock, and the inputs take the input stream's budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $stream_in_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside 0 $core_scan_out
set_input_delay {*}$apb_outside -max $stream_in_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[7]}]
