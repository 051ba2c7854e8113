# PIN PLACEMENT
# Every port is placed where the pin order file puts it, and a port that the
# file leaves out, or a name that the design lacks, stops the run.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set planned {}
set order_file [open $::env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 5} {
    error "pin order: cannot read '$line'"
  }
  lassign $line port edge order layer offset
  if {![llength [get_ports -quiet $port]]} {
    error "pin order: $port is not a port of the design"
  }
  switch $edge {
    west { set location [list 0 $offset]; set size {0.084 0.024} }
    east { set location [list $die_width $offset]; set size {0.084 0.024} }
    south { set location [list $offset 0]; set size {0.024 0.084} }
    north { set location [list $offset $die_height]; set size {0.024 0.084} }
    default { error "pin order: $port on unknown edge $edge" }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend planned $port
}
close $order_file

foreach port [get_ports *] {
  if {[lsearch -exact $planned [get_name $port]] < 0} {
    error "pin order: port [get_name $port] has no place"
  }
}
