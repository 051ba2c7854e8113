source flow/common.tcl
set out [stage_dir SCAN_DIR]

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(FUNC_SDC)
set_wire_values

source flow/scan_swap.tcl
source flow/clock_gates.tcl

report_design_area > $out/area.txt
save_stage $out scan
