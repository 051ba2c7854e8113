source flow/common.tcl
set out [stage_dir ROUTE_DIR]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
set_wire_values
set_dont_use $::env(DONT_USE)

# ROUTING LAYERS
# Signals stay on M2 to M7. The trunk and the upper levels of the clock tree
# keep to M5 and M6, and only the nets at the registers use the signal layers.
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) $::env(ROUTING_ADJUSTMENT)

# SRAM PIN ACCESS
# Where an SRAM pin lies on an M5 track, the router drops a via inside the pin,
# and its M4 patch reaches into the end-of-line keep-out of the macro's supply
# bar beside it. Blockages of M5 and V4 over each pin column keep the access
# on M4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box yMin] [$box yMax]]
    }
  }
  dict for {key span} $columns {
    foreach layer {M5 V4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]
    }
    incr blockages
  }
}
puts "route: $blockages SRAM pin columns blocked on M5 and V4"

# GLOBAL ROUTE
# Without -allow_congestion an overflow ends the run here.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $out
file rename -force $out/summary.txt $out/summary_global.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

# Detailed routing starts only from a timing that repair after routing can
# close, since a far miss only grows there.
estimate_parasitics -global_routing
set setup_wns [worst_slack -max -scene func_ss]
set hold_wns [worst_slack -min -scene func_ff]
puts [format "route: before detailed routing setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -$::env(ROUTE_SETUP_LIMIT)} {
  save_stage $out route
  error [format "setup misses by %.1f ps on global routes, more than %s ps: not routed" $setup_wns $::env(ROUTE_SETUP_LIMIT)]
}

# ANTENNAS
# The kit's LEF gives no antenna rules and the library has no diode, so there
# is nothing to repair. The checks stay, so that a rule added to the LEF
# stops the stage.
set antenna_violations [check_antennas -report_file $out/antenna.txt]
puts "route: $antenna_violations antenna violations on global routes"

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -or_seed $::env(ROUTE_SEED) -verbose 1
set remaining [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.rpt]]]]
puts "route: $remaining violations left by the router"
set antenna_violations [check_antennas -report_file $out/antenna_routed.txt]

# FILL
# Plain fillers close every row. Decap cells are left out, since placed after
# routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $out route

# REPORTS
# Extraction follows the saved database, since it drops the router's patches.
time_extracted $out/$::env(DESIGN)_route.spef
report_scenes $out
set summary [open $out/summary.txt a]
puts $summary "router_violations $remaining"
puts $summary "antenna_violations $antenna_violations"
close $summary
if {$remaining || $antenna_violations} {
  error "$remaining routing and $antenna_violations antenna violations remain"
}
