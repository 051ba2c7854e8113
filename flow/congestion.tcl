if {![file readable $::env(CONGESTION_DEF)]} {
  error "congestion: cannot read $::env(CONGESTION_DEF)"
}

source flow/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# The clock nets are found through the constraints, and only they keep to the
# clock layers.
read_sdc $::env(FUNC_SDC)

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) $::env(ROUTING_ADJUSTMENT)

# SRAM PIN ACCESS
# The routing stage's M5 and V4 blockages over the SRAM pin columns, so that
# the map counts the capacity that the router has there.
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
puts "congestion: $blockages SRAM pin columns blocked on M5 and V4"

# GLOBAL ROUTE
# Without -allow_congestion an overflow would end the run before the map.
global_route -allow_congestion -verbose

# GCELL USAGE
# The router counts the tracks taken by blockages and by the layer adjustment
# as used. Usage and capacity are summed over the signal layers of each
# direction, and a gcell's usage is that of its fuller direction, as in the
# GUI's routing congestion heat map.
set grid [$block getGCellGrid]
set low [[$tech findLayer $::env(MIN_SIGNAL_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_SIGNAL_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL"}]
  }
}

set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set csv [open $::env(CONGESTION_CSV) w]
puts $csv "x0,y0,x1,y1,h_usage,h_capacity,v_usage,v_capacity,overflow"
set total_overflow 0
set worst 0.0
set worst_at {0 0}
for {set x 0} {$x < [llength $xs] - 1} {incr x} {
  for {set y 0} {$y < [llength $ys] - 1} {incr y} {
    set usage {0 0}
    set capacity {0 0}
    set overflow 0
    foreach {layer horizontal} $layers {
      set used [$grid getUsage $layer $x $y]
      set free [$grid getCapacity $layer $x $y]
      lset usage $horizontal [expr {[lindex $usage $horizontal] + $used}]
      lset capacity $horizontal [expr {[lindex $capacity $horizontal] + $free}]
      set overflow [expr {$overflow + max(0, $used - $free)}]
    }
    set total_overflow [expr {$total_overflow + $overflow}]
    foreach used $usage free $capacity {
      if {$free > 0 && double($used) / $free > $worst} {
        set worst [expr {double($used) / $free}]
        set worst_at [list [expr {[lindex $xs $x] / $micron}] [expr {[lindex $ys $y] / $micron}]]
      }
    }
    puts $csv [format "%.3f,%.3f,%.3f,%.3f,%g,%g,%g,%g,%g" \
      [expr {[lindex $xs $x] / $micron}] [expr {[lindex $ys $y] / $micron}] \
      [expr {[lindex $xs $x+1] / $micron}] [expr {[lindex $ys $y+1] / $micron}] \
      [lindex $usage 1] [lindex $capacity 1] [lindex $usage 0] [lindex $capacity 0] $overflow]
  }
}
close $csv
puts [format "congestion: %d x %d gcells, total overflow %g" [expr {[llength $xs] - 1}] [expr {[llength $ys] - 1}] $total_overflow]
puts [format "congestion: worst gcell %.1f%% at (%.2f, %.2f) um" [expr {100 * $worst}] {*}$worst_at]

# MACRO OUTLINES
set outlines [open $::env(CONGESTION_MACROS) w]
puts $outlines "name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
close $outlines
