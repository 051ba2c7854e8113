# PIN PLACEMENT
# Ports go to the edge that faces their partner: input stream west, output
# stream east, APB and resets south, scan north. The clock is placed by hand
# at the southwest corner, where the clock tap sits.
set edges {west left east right south bottom north top}

foreach side $::env(PIN_SIDES) {
  lassign [split $side :] edge first last patterns
  set names {}
  foreach pattern [split $patterns ,] {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $edges $edge]:$first-$last
}

place_pin -pin_name $::env(CLOCK_PIN) -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list $::env(CLOCK_PIN_OFFSET) 0] -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
