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

# OUTLINE
# The core is derived from the netlist's own area: the synthesized cells, the
# macros and the spare clusters, which are cells of the base layers from the
# floorplan on, at the starting utilization target and the aspect ratio. The
# height is a whole number of 2.16 um steps (eight rows, 45 M4 tracks) and the
# width of 0.432 um steps (eight sites, nine M5 tracks). Macros, pins and
# slice windows are planned for one outline, which the settings name. It is
# kept while the netlist fills it within the utilization band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# One cluster of spare cells stands at each point of the grid that
# flow/spares.tcl lays over the core.
set cluster_area 0.0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no master $master_name for the spare cells"
  }
  set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc spare_clusters {width height} {
  set pitch $::env(SPARE_PITCH)
  return [expr {int($width / $pitch) * int($height / $pitch)}]
}

set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set height_step 2.16
set width_step 0.432
set spare_area 0.0
for {set round 0} {$round < 4} {incr round} {
  set area [expr {($netlist_area + $spare_area) / $target}]
  set derived_height [expr {round(sqrt($area / $aspect) / $height_step) * $height_step}]
  set derived_width [expr {round($aspect * $derived_height / $width_step) * $width_step}]
  set spare_area [expr {[spare_clusters $derived_width $derived_height] * $cluster_area}]
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set spare_area [expr {[spare_clusters $core_width $core_height] * $cluster_area}]
set start_utilization [expr {100.0 * ($netlist_area + $spare_area) / ($core_width * $core_height)}]

set report [open $out/utilization.txt w]
puts $report [format "netlist_area_um2 %.1f" $netlist_area]
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "derived_core_um %.3f %.3f" $derived_width $derived_height]
puts $report [format "planned_core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "start_utilization_pct %.2f" $start_utilization]
close $report
puts [format "netlist %.1f um2, spares %.1f um2: core %.3f x %.3f um derived, %.3f x %.3f planned, start utilization %.2f%%" \
  $netlist_area $spare_area $derived_width $derived_height $core_width $core_height $start_utilization]
# The outline of release 1.3 is kept while the netlist starts within the
# utilization band; outside it, the derived outline needs a new plan.
if {abs($start_utilization - $::env(UTILIZATION_TARGET)) > $::env(UTILIZATION_TOLERANCE)} {
  error [format "floorplan: start utilization %.2f%% is outside %s%% +- %s in the planned core of %.3f x %.3f um; re-plan macros, pins and slice windows for the derived outline of %.3f x %.3f um" \
    $start_utilization $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE) $core_width $core_height $derived_width $derived_height]
}

# DIE, CORE AND ROWS
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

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
