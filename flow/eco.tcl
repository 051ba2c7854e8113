source flow/common.tcl
set out [stage_dir ECO_DIR]

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
set_wire_values
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)

# EXTRACTED TIMING
time_extracted $out/$::env(DESIGN)_route.spef
report_scenes $out
file rename -force $out/summary.txt $out/summary_before.txt

# The routed database is passed on unchanged when it misses nothing.
set misses {}
foreach {check side scene} {setup -max func_ss setup -max shift_ss hold -min func_ff hold -min shift_ff} {
  if {[worst_slack $side -scene $scene] < 0} {
    lappend misses "$check in $scene"
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limits] ne ""} {
  lappend misses "slew, capacitance or fanout"
}
if {![llength $misses]} {
  puts "eco: no setup, hold or limit miss, the routed design stands"
  save_stage $out eco
  file copy -force $out/summary_before.txt $out/summary.txt
  exit 0
}

# REPAIR ROUND
# Fillers make room, repair works on the extracted wires, and the cells that
# it adds, resizes or moves are found by comparing the placement before and
# after. Only their nets lose their wires and are routed again.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

puts "eco: repair round for [join $misses {, }]"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -or_seed $::env(ROUTE_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage $out eco

# REPORTS
time_extracted $out/$::env(DESIGN)_eco.spef
report_scenes $out
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.rpt]]]]
set summary [open $out/summary.txt a]
puts $summary "router_violations $violations"
close $summary
if {$violations} {
  error "$violations routing violations remain after the repair round"
}
