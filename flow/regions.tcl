# UNIT REGIONS
# A unit that its ports should hold is kept inside a box next to them. The box
# is a soft region: the unit's cells stay inside, and other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::env(UNIT_REGIONS) {
  lassign [split $entry :] unit x0 y0 x1 y1
  set region [odb::dbRegion_create $block region_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region group_$unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "regions: $unit has no cells"
  }
  puts [format "region %-12s %4d cells in %.2f %.2f %.2f %.2f" $unit $members $x0 $y0 $x1 $y1]
}
