source flow/common.tcl
set out [stage_dir ECO_METAL_DIR]

read_db $::env(ECO_METAL_START)
set ::clock_tree_built 1
source flow/scenes.tcl
set_wire_values
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set block [ord::get_db_block]

# PATCH
# One edit a line, names as the database spells them:
#   create_net NET
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET
#   delete_net NET          (a net that the edits before it left without pins)
# The names are split on white space alone, so the escaped brackets of
# register names are taken as written.
set patch_file $::env(ECO_METAL_PATCH)
set names_taken {create_net 1 disconnect 2 connect 3 delete_net 1}
set edits {}
set errors {}
set number 0
foreach line [split [read [open $patch_file]] \n] {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists $names_taken $verb]} {
    lappend errors "line $number: unknown edit $verb"
  } elseif {[llength $words] != [dict get $names_taken $verb] + 1} {
    lappend errors "line $number: $verb takes [dict get $names_taken $verb] names"
  } else {
    lappend edits [list $number {*}$words]
  }
}

# CHECK THE PATCH
# Every edit is checked against the database, in order, before any is made.
# A pin is connected only while open, so a patch says what it takes a pin off.
set pin_nets [dict create]
set new_nets {}
set deleted_nets {}
set touched_nets {}
set touched_instances {}
proc net_exists {name} {
  global block new_nets
  return [expr {[$block findNet $name] ne "NULL" || $name in $new_nets}]
}
foreach edit $edits {
  set arguments [lassign $edit number verb]
  if {$verb eq "create_net"} {
    set name [lindex $arguments 0]
    if {[net_exists $name]} {
      lappend errors "line $number: net $name already exists"
    }
    lappend new_nets $name
    lappend touched_nets $name
    continue
  }
  if {$verb eq "delete_net"} {
    set name [lindex $arguments 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      lappend errors "line $number: no signal net $name to delete"
      continue
    }
    set left {}
    foreach iterm [$net getITerms] {
      set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {![dict exists $pin_nets $key] || [dict get $pin_nets $key] eq $name} {
        lappend left [join $key /]
      }
    }
    dict for {key now} $pin_nets {
      if {$now eq $name && [join $key /] ni $left} {
        lappend left [join $key /]
      }
    }
    if {[llength $left] || [llength [$net getBTerms]]} {
      lappend errors "line $number: $name still has pins: [join $left {, }]"
      continue
    }
    lappend deleted_nets $name
    continue
  }
  lassign $arguments inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend errors "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend errors "line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend errors "line $number: $inst_name/$pin_name is a supply pin"
    continue
  }
  set key [list $inst_name $pin_name]
  if {[dict exists $pin_nets $key]} {
    set now [dict get $pin_nets $key]
  } else {
    set now [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  if {$verb eq "disconnect"} {
    if {$now eq ""} {
      lappend errors "line $number: $inst_name/$pin_name is already open"
      continue
    }
    lappend touched_nets $now
    dict set pin_nets $key ""
  } else {
    if {![net_exists $net_name]} {
      lappend errors "line $number: no net $net_name"
      continue
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net isSpecial]} {
      lappend errors "line $number: $net_name is a supply net"
      continue
    }
    if {$now ne ""} {
      lappend errors "line $number: $inst_name/$pin_name is on $now, disconnect it first"
      continue
    }
    lappend touched_nets $net_name
    dict set pin_nets $key $net_name
  }
  lappend touched_instances $inst_name
}
if {![llength $edits]} {
  lappend errors "$patch_file holds no edit"
}
if {[llength $errors]} {
  error "eco_metal: $patch_file is refused:\n[join $errors \n]"
}
set touched_nets [lsort -unique $touched_nets]
set touched_instances [lsort -unique $touched_instances]
puts "eco_metal: [llength $edits] edits on [llength $touched_instances] cells and [llength $touched_nets] nets"

# PLACEMENT BEFORE
proc placement_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set placement_before [placement_table]

# SLACK BEFORE
# Each touched net is timed at its driver, on the release's parasitics.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}
proc driver_slack {driver} {
  if {$driver eq ""} {
    return {- - -}
  }
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set pin [get_ports $driver]
  }
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $pin $side]
    if {$slack eq "" || abs($slack) > 1e6} {
      lappend slacks -
    } else {
      lappend slacks [format %.1f $slack]
    }
  }
  return [list $driver {*}$slacks]
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  read_spef -corner $scene $::env(ECO_METAL_START_SPEF)
}
set slack_before [dict create]
foreach name $touched_nets {
  set net [$block findNet $name]
  dict set slack_before $name [expr {$net eq "NULL" ? {- - -} : [driver_slack [net_driver $net]]}]
}

# EDITS
# Spares and their tie nets are dont_touch, which the database enforces on
# every connection, so the flag is lifted for the edit and set again after it.
global_route -start_incremental
set held {}
foreach name $touched_instances {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
foreach edit $edits {
  set arguments [lassign $edit number verb]
  switch $verb {
    create_net {
      odb::dbNet_create $block [lindex $arguments 0]
    }
    disconnect {
      [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]] disconnect
    }
    connect {
      lassign $arguments inst_name pin_name net_name
      [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
    }
    delete_net {
      set net [$block findNet [lindex $arguments 0]]
      set held [lsearch -all -inline -not -exact $held $net]
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
}
set touched_nets [lmap name $touched_nets {expr {$name in $deleted_nets ? [continue] : $name}}]
foreach object $held {
  $object setDoNotTouch 1
}

# CHECK THE RESULT
# Every touched net keeps one driver and at least one pin, and no input of a
# touched cell is left open.
foreach name $touched_nets {
  set net [$block findNet $name]
  set drivers 0
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {!$pins} {
    lappend errors "net $name is left without pins"
  } elseif {$drivers != 1} {
    lappend errors "net $name has $drivers drivers"
  }
}
foreach name $touched_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend errors "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
if {[llength $errors]} {
  error "eco_metal: the patched netlist is refused:\n[join $errors \n]"
}

# ROUTING
# Only the touched nets lose their wires. An ECO route can stop on a pin
# without access point (DRT-1231) of a net that the patch did not touch, and
# goes through once that net is routed again too, so the route is tried up to
# three times.
set rerouted 0
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_metal: $rerouted wired nets lose their wires"
global_route -end_incremental

set tries 0
while {[catch {
  tee -variable route_output [list detailed_route -output_drc $out/drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1]
} message]} {
  incr tries
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {$tries >= 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error "eco_metal: detailed routing failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_metal: DRT-1231 names $pin, which is on no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_metal: [$net getName] at $pin is routed again after DRT-1231"
  }
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.rpt]]]]
set unrouted {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_metal: [llength $unrouted] touched nets have no wire after routing: [join [lrange $unrouted 0 9] {, }]"
}
set antenna_violations [check_antennas -report_file $out/antenna.txt]

# METAL ONLY
# No cell may have been added, removed, resized, moved or flipped, fillers
# included.
set placement_after [placement_table]
set changed {}
dict for {name place} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $placement_after $name] ne $place} {
    lappend changed "$name changed from {$place} to {[dict get $placement_after $name]}"
  }
}
dict for {name place} $placement_after {
  if {![dict exists $placement_before $name]} {
    lappend changed "$name added"
  }
}
save_stage $out eco_metal
if {[llength $changed]} {
  error "eco_metal: [llength $changed] cells changed:\n[join [lrange $changed 0 19] \n]"
}
if {$violations || $antenna_violations} {
  error "eco_metal: $violations routing and $antenna_violations antenna violations remain"
}
check_placement

# SLACK AFTER
time_extracted $out/$::env(DESIGN)_eco_metal.spef
set report [open $out/touched_nets.txt w]
puts $report "# Worst setup and hold slack in ps over the scenes, at the driver of each net that $patch_file touches,"
puts $report "# on the start's parasitics and after the route. A - marks a net with no driver or no timed path."
puts $report [format "%-32s %9s %9s %9s %9s  %s" net setup_before setup_after hold_before hold_after "driver before -> after"]
foreach name $touched_nets {
  lassign [dict get $slack_before $name] driver_before setup_before hold_before
  lassign [driver_slack [net_driver [$block findNet $name]]] driver_after setup_after hold_after
  puts $report [format "%-32s %9s %9s %9s %9s  %s -> %s" $name $setup_before $setup_after \
                  $hold_before $hold_after $driver_before $driver_after]
}
close $report
puts [string trim [read [open $out/touched_nets.txt]]]

set summary [open $out/summary_eco_metal.txt w]
puts $summary "patch $patch_file"
puts $summary "edits [llength $edits]"
puts $summary "cells_touched [llength $touched_instances]"
puts $summary "nets_touched [llength $touched_nets]"
puts $summary "nets_rerouted $rerouted"
puts $summary "route_retries $tries"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
