# MACRO PLACEMENT
# Each SRAM is found among the design's block instances and placed flush with
# its core edge, mirrored or not so that its pin edge faces its own logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set planned [dict create]
foreach entry $::env(MACRO_PLACEMENT) {
  lassign [split $entry :] name edge offset orient
  dict set planned $name [list $edge $offset $orient]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $planned $name]} {
    error "macro $name ([$master getName]) has no planned place"
  }
  lassign [dict get $planned $name] edge offset orient
  set height [expr {double([$master getHeight]) / $dbu}]
  switch $edge {
    north { set y [expr {$core_ury - $height}] }
    south { set y $core_lly }
    default { error "macro $name: edge $edge is neither north nor south" }
  }
  set x [expr {$core_llx + $offset}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict unset planned $name
  puts [format "macro %-16s %-20s %6.3f %7.3f %s" $name [$master getName] $x $y $orient]
}

if {[dict size $planned]} {
  error "planned macros missing from the netlist: [dict keys $planned]"
}
