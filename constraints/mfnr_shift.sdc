set clk_period 10000
set pclk_period 10000
source constraints/mfnr_clocks.sdc

# TEST CONTROLS
# Shift holds both controls high, which also bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held inactive while the chains shift, so that every flop
# takes its scan input: the test protocol holds rst_n and presetn at 1 during
# shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

set stream_in_delay 5000
set stream_out_delay 5000
set apb_delay 5000
source constraints/mfnr_interface.sdc

# RESETS AND SCAN PORTS
set core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_side_inputs [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_side_inputs
set_input_delay {*}$apb_outside -min 0 $apb_side_inputs
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
