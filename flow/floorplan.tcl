source flow/common.tcl
set out [stage_dir FLOORPLAN_DIR]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(FUNC_SDC)
set_wire_values
set_dont_use $::env(DONT_USE)

# DIE, CORE AND ROWS
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The starting utilization counts the synthesized cells and the macros, before
# taps, scan flops and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
set report [open $out/utilization.txt w]
puts $report [format "netlist_area_um2 %.1f" $netlist_area]
puts $report [format "start_utilization_pct %.2f" $start_utilization]
close $report
puts [format "start utilization %.2f%% of the core" $start_utilization]

source flow/macros.tcl
source flow/pins.tcl

# TAP CELLS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/power.tcl
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# REPORTS
report_design_area
report_design_area > $out/area.txt
save_stage $out floorplan
