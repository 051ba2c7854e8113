source flow/common.tcl
set out [stage_dir CTS_DIR]

read_db $::env(STITCH_DB)
source flow/scenes.tcl
set_wire_values
set_dont_use $::env(DONT_USE)

# Clock wires are estimated as M5, where the trunk and the upper tree run.
# The platform's clock value (51 ohm/um) would overstate the insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(CLOCK_PIN)]
set clock_net [$clock_port getNet]

# CLOCK TRUNK
# The trunk runs from the pin at the southwest corner north on M5 and then
# east on M6 to the centre of the core, where the balanced tree starts. Its
# buffers are kept by the tree builder, and routing holds the upper clock
# nets to M5 and M6.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set center_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set center_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set trunk_x [expr {max($pin_x, $core_llx + 1.0)}]
set trunk_points [list \
  [list $trunk_x [expr {$core_lly + 0.5}]] \
  [list $trunk_x $center_y] \
  [list $center_x $center_y]]

set trunk_net $clock_net
set trunk_buffers {}
set index 0
foreach point $trunk_points {
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [$trunk_net getName] \
    -location $point -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  set trunk_net [[$buffer findITerm Y] getNet]
  lappend trunk_buffers [$buffer getName]
  puts [format "cts: trunk buffer %s at (%.2f, %.2f)" [$buffer getName] {*}$point]
  incr index
}
set_dont_touch $trunk_buffers
detailed_placement

# BALANCED TREE
# The tree builder keeps the trunk and balances the branches behind the unit
# clock gates with the rest. The SRAM clock pins stay on the net throughout.
# Held back and joined to the nearest ungated leaf afterwards, they were
# clocked hundreds of ps late, since no such leaf lies near them. Buffers are
# SLVT to keep the insertion delay under its cap. The bounds on skew and slew
# are options of the tree builder alone and come from the tools' make include.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_CELL) \
  {*}$::env(CTS_TOOL_ARGS)
report_cts -out_file $out/cts.txt
estimate_parasitics -placement
report_clock_latency -clock $::env(CLOCK_PIN) > $out/clock_latency_placed.txt
report_clock_skew -clock $::env(CLOCK_PIN) > $out/clock_skew_placed.txt

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which the SDC reads from the
# built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_scenes $out
save_stage $out cts
