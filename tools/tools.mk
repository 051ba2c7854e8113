# Synthesis runs a Tcl script of its own; place and route runs OpenROAD Tcl.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -exit

# The four-state gate-level simulation of the final netlist.
SIM = $(SIM_TOOL) sim

# Tree builder bounds: skew and slew at the sinks, in ps.
CTS_TOOL_ARGS := -max_skew 40 -max_slew 50
