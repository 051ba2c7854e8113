set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SLOW_LIBS)
read_lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(SRAM_LEFS)]
set defines {}
foreach define $env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $env(DESIGN) {*}$defines {*}$env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, and no constant or equal register
# is dropped, for the register-by-register checks of sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# CLOCK GATES
# The unit clock gates are instantiated by the RTL and must stay whatever
# their enables reduce to.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# RESET BYPASS
# The scan bypass of each reset synchronizer is two kit cells that must stay
# apart from the logic they feed, or case analysis no longer cuts the raw reset.
set_dont_touch [get_cells -hierarchical *u_bypass*]

# Register banks that share an enable of 16 bits or more are clocked through
# an inferred gate instead of holding their value through a multiplexer. The
# flow swaps the gates to SLVT and ties their test enable to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $env(SYNTH_NETLIST)
