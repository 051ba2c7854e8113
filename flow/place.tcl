source flow/common.tcl
set out [stage_dir PLACE_DIR]

read_db $::env(SCAN_DB)
read_constraints $::env(FUNC_SDC)
set_wire_values
set_dont_use $::env(DONT_USE)

source flow/slices.tcl
source flow/regions.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/spares.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# The repair buffers join the supply nets, and the whole grid must stay connected.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source flow/reports.tcl
save_stage $out place
