# Holds a placed DEF to the floorplan, scan and slice settings of the flow.
# Every setting comes from the environment that the Makefile exports, and any
# missing file or setting fails the check.
set failures 0
set checks 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_area [expr {$core_width * $core_height}]

# OUTLINE AND UTILIZATION
check {abs($core_width - $::env(CORE_WIDTH)) < 0.001 && abs($core_height - $::env(CORE_HEIGHT)) < 0.001} \
  [format "core %.3f x %.3f um against %s x %s" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 1.2) <= 0.02} [format "core aspect %.3f against 1.2" $aspect]

set start_file $::env(FLOORPLAN_DIR)/utilization.txt
set utilization [dict create]
set start_handle [open $start_file]
foreach line [split [string trim [read $start_handle]] "\n"] {
  dict set utilization [lindex $line 0] [lrange $line 1 end]
}
close $start_handle
foreach key {start_utilization_pct spare_area_um2 derived_core_um} {
  if {![dict exists $utilization $key]} {
    error "$start_file has no $key"
  }
}
set start [dict get $utilization start_utilization_pct]
check {abs($start - $::env(UTILIZATION_TARGET)) <= $::env(UTILIZATION_TOLERANCE)} \
  [format "start utilization %.2f%% (netlist, macros and spare cells) against %s%% +- %s" \
    $start $::env(UTILIZATION_TARGET) $::env(UTILIZATION_TOLERANCE)]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
check {$placed_utilization <= $::env(UTILIZATION_LIMIT)} \
  [format "placed utilization %.1f%% against at most %s%%" $placed_utilization $::env(UTILIZATION_LIMIT)]

# MACROS
set planned [dict create]
foreach entry $::env(MACRO_PLACEMENT) {
  lassign [split $entry :] name edge offset orient
  dict set planned $name [list $edge $offset $orient]
}
check {[llength $macros] == [dict size $planned]} "[llength $macros] macros against [dict size $planned] planned"

set halo $::env(MACRO_HALO)
set macro_boxes {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  lappend macro_boxes [list $name $x0 $y0 $x1 $y1]
  if {![dict exists $planned $name]} {
    fail "macro $name has no planned place"
    continue
  }
  lassign [dict get $planned $name] edge offset orient
  check {[$inst getOrient] eq $orient} "macro $name orientation [$inst getOrient] against $orient"
  check {[$inst isFixed]} "macro $name is fixed"
  check {abs($x0 - $core_llx - $offset) < 0.001} [format "macro %s at %.3f um from the west core edge against %s" $name [expr {$x0 - $core_llx}] $offset]
  if {$edge eq "north"} {
    check {abs($y1 - $core_ury) < 0.001} "macro $name flush with the north core edge"
  } else {
    check {abs($y0 - $core_lly) < 0.001} "macro $name flush with the south core edge"
  }

  # The pins of these SRAMs lie on the west edge of the unmirrored macro, so
  # the free room in front of them is measured on the side that they face.
  set facing [expr {$orient eq "MY" ? "east" : "west"}]
  set planned_macros($name) [list $x0 $y0 $x1 $y1 $facing]
}
foreach name [array names planned_macros] {
  lassign $planned_macros($name) x0 y0 x1 y1 facing
  set room [expr {$facing eq "east" ? $core_urx - $x1 : $x0 - $core_llx}]
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$facing eq "east" && $ox0 >= $x1} {
      set room [expr {min($room, $ox0 - $x1)}]
    }
    if {$facing eq "west" && $ox1 <= $x0} {
      set room [expr {min($room, $x0 - $ox1)}]
    }
  }
  check {$room >= $::env(MACRO_PIN_ROOM)} [format "macro %s pins face %s with %.1f um of room against %s" $name $facing $room $::env(MACRO_PIN_ROOM)]
}

set corner $::env(CLOCK_CORNER_KEEPOUT)
foreach other $macro_boxes {
  lassign $other name x0 y0 x1 y1
  check {$x0 >= $core_llx + $corner || $y0 >= $core_lly + $corner} \
    "macro $name clear of the southwest corner ($corner um)"
}

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach other $macro_boxes {
    lassign $other name mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
      lappend intruders "[plain_name [$inst getName]] at $name"
    }
  }
}
check {[llength $intruders] == 0} "no cell within $halo um of a macro ([llength $intruders] found: [lrange $intruders 0 4])"

# PINS
# Each signal pin must sit at its place in the pin order file: edge, layer and
# offset along the edge, and so in the file's order.
set planned_pins [dict create]
set order_file [open $::env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 5} {
    fail "pin order line not read: '$line'"
    continue
  }
  lassign $line port edge order layer offset
  dict set planned_pins $port [list $edge $order $layer $offset]
}
close $order_file

set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set signal_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[lsearch $signal_layers $layer] < 0} {
    lappend signal_layers $layer
  }
  if {$layer eq $::env(MAX_SIGNAL_LAYER)} {
    break
  }
}
set misplaced {}
set off_layer {}
set seen {}
set along [dict create]
foreach bterm [$block getBTerms] {
  set name [plain_name [$bterm getName]]
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $::env(SUPPLY_PIN_LAYER)} {
          lappend off_layer "$name on $layer"
        }
        continue
      }
      if {[lsearch $signal_layers $layer] < 0} {
        lappend off_layer "$name on $layer"
      }
      lappend seen $name
      if {![dict exists $planned_pins $name]} {
        lappend misplaced "$name not in the pin order"
        continue
      }
      lassign [dict get $planned_pins $name] edge order planned_layer offset
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      switch $edge {
        west { set ok [expr {[um [$box xMin]] < 0.001}]; set position $y }
        east { set ok [expr {[um [$box xMax]] > $die_urx - 0.001}]; set position $y }
        south { set ok [expr {[um [$box yMin]] < 0.001}]; set position $x }
        north { set ok [expr {[um [$box yMax]] > $die_ury - 0.001}]; set position $x }
        default { set ok 0; set position 0 }
      }
      if {!$ok || abs($position - $offset) > 0.001 || $layer ne $planned_layer} {
        lappend misplaced [format "%s on %s at (%.3f, %.3f) against %s %s %.3f" $name $layer $x $y $edge $planned_layer $offset]
      }
      dict lappend along $edge [list $order $position $name]
    }
  }
}
set missing {}
foreach port [dict keys $planned_pins] {
  if {[lsearch -exact $seen $port] < 0} {
    lappend missing $port
  }
}
set disordered {}
dict for {edge pins} $along {
  set last -1.0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin order position name
    if {$position <= $last} {
      lappend disordered "$name on $edge"
    }
    set last $position
  }
}
check {[llength $seen] > 0 && [llength $misplaced] == 0 && [llength $missing] == 0} \
  "[llength $seen] signal pins at their places in $::env(PIN_ORDER) ([llength $misplaced] off: [lrange $misplaced 0 3]; [llength $missing] missing: [lrange $missing 0 3])"
check {[llength $disordered] == 0} "signal pins in the file's order along each edge ([llength $disordered] not: [lrange $disordered 0 3])"
check {[llength $off_layer] == 0} "signal pins on $signal_layers, supply pins on $::env(SUPPLY_PIN_LAYER) ([llength $off_layer] off: [lrange $off_layer 0 4])"
set clock_offset [lindex [dict get $planned_pins $::env(CLOCK_PIN)] 3]
check {[lindex [dict get $planned_pins $::env(CLOCK_PIN)] 0] eq "south" && $clock_offset <= $core_llx + $corner} \
  "clock pin $::env(CLOCK_PIN) at the southwest corner ($clock_offset um along the south edge)"

# ROUTING LAYERS
# The flow's layer settings must equal the locked limits, and no routed signal
# wire may use a layer above the top signal layer.
set limits [read [open signoff/$::env(DESIGN).limits.toml]]
set top_layer none
set top_supply none
regexp {\ntop_layer = "([^"]+)"} $limits -> top_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits -> top_supply
check {$top_layer eq $::env(MAX_SIGNAL_LAYER)} "top signal layer $::env(MAX_SIGNAL_LAYER) against the limits' $top_layer"
check {$top_supply eq $::env(SUPPLY_PIN_LAYER)} "supply pin layer $::env(SUPPLY_PIN_LAYER) against the limits' $top_supply"

set high_wires 0
set in_nets 0
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M[0-9]+)} $line -> kind layer] && [lsearch $signal_layers $layer] < 0} {
    incr high_wires
  }
}
close $def
check {$high_wires == 0} "signal wires only on $signal_layers ($high_wires segments above)"

# SPARE CELLS IN USE
# After a metal ECO, a spare cell whose pins sit on other nets than in the
# reference layout, whose spares are all unused, has been taken into use.
set used_spares [dict create]
if {[info exists ::env(SPARE_REFERENCE_DEF)] && $::env(SPARE_REFERENCE_DEF) ne ""} {
  set reference_pins [dict create]
  set reference [open $::env(SPARE_REFERENCE_DEF)]
  set in_nets 0
  set net ""
  while {[gets $reference line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    } elseif {![regexp {^\s*\(} $line]} {
      continue
    }
    if {[string first "( spare" $line] < 0} {
      continue
    }
    foreach {-> instance pin} [regexp -all -inline {\( (spare[0-9]+_[a-z0-9]+_[0-9]+) (\S+) \)} $line] {
      dict set reference_pins $instance/$pin $net
    }
  }
  close $reference
  if {![dict size $reference_pins]} {
    error "$::env(SPARE_REFERENCE_DEF) has no spare cell on a net"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set key $name/[[$iterm getMTerm] getName]
      set now [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      set before [expr {[dict exists $reference_pins $key] ? [dict get $reference_pins $key] : ""}]
      if {$now ne $before} {
        dict set used_spares $name 1
      }
    }
  }
  puts "note: [dict size $used_spares] spare cells taken into use against $::env(SPARE_REFERENCE_DEF)"
}

# SCAN
# Repair puts buffer and inverter trees on scan_en and on some outputs, so each
# scan pin is traced back through them to the port or pin that drives it. The
# last word of the answer counts the inversions on the way.
proc signal_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name [$bterm getName]] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      return [list pin [plain_name [$inst getName]] [[$driver getMTerm] getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set plain_flops {}
set scan_flops 0
set loose {}
set unstitched 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DLL|DHL)} $master_name]} {
    lappend plain_flops [plain_name [$inst getName]]
    continue
  }
  if {![regexp {^SDF} $master_name]} {
    continue
  }
  incr scan_flops
  set name [plain_name [$inst getName]]
  lassign [signal_source [[$inst findITerm SE] getNet]] kind source inversions
  set input [signal_source [[$inst findITerm SI] getNet]]
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2 || ![llength $input]} {
    lappend loose $name
  } elseif {[lrange $input 0 2] eq [list pin $name QN]} {
    incr unstitched
  }
}
check {$scan_flops > 0 && [llength $plain_flops] == 0} "$scan_flops scan flops, [llength $plain_flops] flops left unswapped ([lrange $plain_flops 0 4])"
check {[llength $loose] == 0} "every scan flop has SE on scan_en and SI driven ([llength $loose] not: [lrange $loose 0 4])"
puts "note: $unstitched scan flops still read their own output at SI, [expr {$scan_flops - $unstitched}] read another flop"

# SLICE WINDOWS
source flow/slice_windows.tcl
foreach {window box prefixes} $slice_windows {
  lassign $box llx lly urx ury
  set members 0
  set outside {}
  set loose_slice {}
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name [$inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set member 1
        break
      }
    }
    if {!$member} {
      continue
    }
    incr members
    set bbox [$inst getBBox]
    set x0 [um [$bbox xMin]]
    set y0 [um [$bbox yMin]]
    if {$x0 < $llx - 1e-6 || [um [$bbox xMax]] > $urx + 1e-6 || $y0 < $lly - 1e-6 || [um [$bbox yMax]] > $ury + 1e-6} {
      lappend outside $name
    }
    if {![$inst isFixed]} {
      lappend loose_slice $name
    }
    regsub {\$.*$} $name {} base
    if {[regexp {^(.*)\[([0-9]+)\]$} $base -> word bit]} {
      dict set columns $word $bit [list $x0 $y0]
    }
  }
  set disordered {}
  dict for {word bits} $columns {
    set last_y -1
    set xs {}
    foreach bit [lsort -integer [dict keys $bits]] {
      lassign [dict get $bits $bit] x y
      lappend xs $x
      if {$y <= $last_y} {
        lappend disordered $word
        break
      }
      set last_y $y
    }
    if {[llength [lsort -unique -real $xs]] > 1} {
      lappend disordered $word
    }
  }
  check {$members > 0 && [llength $outside] == 0 && [llength $loose_slice] == 0} \
    "slice $window: $members registers, [llength $outside] outside {$box}, [llength $loose_slice] not fixed"
  check {[llength $disordered] == 0} "slice $window: [dict size $columns] words in bit order ([llength $disordered] not: [lrange $disordered 0 2])"
}

# SPARE CELLS
# Each cluster's unused cells are fixed, every input is tied low by a tie cell
# of the same cluster and every output is open. A cell taken into use stays
# fixed, every input is driven and an output drives a load. Every register
# lies within the reach of a cluster's centre, and the spares take about their
# share of the area.
set clusters [dict create]
set spare_kinds [dict create]
set spare_area 0.0
set logic_area 0.0
set unfixed {}
set untied {}
set driven {}
set open_inputs {}
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {![regexp {^(spare[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  dict lappend clusters $cluster [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set used [dict exists $used_spares $name]
  dict lappend spare_kinds $cluster [list $kind $used]
  if {![$inst isFixed]} {
    lappend unfixed $name
  }
  if {$used} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source 0
        if {$net ne "NULL"} {
          set source [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            incr source [$other isOutputSignal]
          }
        }
        if {!$source} {
          lappend open_inputs $name/[[$iterm getMTerm] getName]
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          incr loads [$other isInputSignal]
        }
      }
    }
    if {!$loads} {
      lappend unloaded $name
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set tie [[$other getInst] getName]
          }
        }
      }
      if {![string match ${cluster}_tielo_* $tie]} {
        lappend untied $name/[[$iterm getMTerm] getName]
      }
    } elseif {[$iterm isOutputSignal] && $kind ne "tielo" && [$iterm getNet] ne "NULL"} {
      lappend driven $name/[[$iterm getMTerm] getName]
    } elseif {$kind eq "tielo" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      # A dead gate of the design may sit on a tie net; the rule below holds it.
      foreach other [[$iterm getNet] getITerms] {
        set other_name [[$other getInst] getName]
        if {![string match ${cluster}_* $other_name] && [string match spare* $other_name]} {
          lappend untied "$other_name on $name"
        }
      }
    }
  }
}
set share [expr {$logic_area + $spare_area > 0 ? 100.0 * $spare_area / ($logic_area + $spare_area) : 0}]
check {[dict size $clusters] > 0 && [llength $unfixed] == 0} \
  "[dict size $clusters] spare clusters, [llength $unfixed] spare cells not fixed ([lrange $unfixed 0 4])"
check {[llength $untied] == 0} "every unused spare input tied low in its own cluster ([llength $untied] not: [lrange $untied 0 4])"
check {[llength $driven] == 0} "every unused spare output open ([llength $driven] not: [lrange $driven 0 4])"
check {[llength $open_inputs] == 0} \
  "every input of the [dict size $used_spares] spare cells in use driven ([llength $open_inputs] open: [lrange $open_inputs 0 4])"
check {[llength $unloaded] == 0} \
  "every spare cell in use drives a load ([llength $unloaded] not: [lrange $unloaded 0 4])"
check {abs($share - $::env(SPARE_SHARE)) <= 0.5} \
  [format "spare cells %.1f um2, %.2f%% of standard-cell area against %s%% +- 0.5" $spare_area $share $::env(SPARE_SHARE)]
set counted_spares [dict get $utilization spare_area_um2]
check {abs($counted_spares - $spare_area) < 0.1} \
  [format "spare cells %.1f um2 placed, %.1f um2 counted in the start utilization" $spare_area $counted_spares]

# DEAD GATES
# A gate of the design that a metal ECO cut off keeps its place. It must have
# every input tied low by a tie cell and every output open, so it neither
# floats nor loads a net. Such a gate is found by an input on a spare tie net
# or by having no output connected.
set dead_gates {}
set loose_dead {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare* $name] || [regexp {^TIE} [$master getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {![llength $inputs]} {
    continue
  }
  set on_spare_tie 0
  set tied 1
  foreach iterm $inputs {
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver ne "" && [string match spare*_tielo_* [$driver getName]]} {
      set on_spare_tie 1
    }
    if {$driver eq "" || ![regexp {^TIELO} [[$driver getMaster] getName]]} {
      set tied 0
    }
  }
  set open 1
  foreach iterm $outputs {
    if {[$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {!$on_spare_tie && !$open} {
    continue
  }
  lappend dead_gates $name
  if {!$tied || !$open} {
    lappend loose_dead "$name ([expr {$tied ? {} : {input not tied low}}][expr {!$tied && !$open ? {, } : {}}][expr {$open ? {} : {output on a net}}])"
  }
}
check {[llength $loose_dead] == 0} \
  "[llength $dead_gates] dead gates ([lrange $dead_gates 0 4]) with every input tied low and every output open ([llength $loose_dead] not: [lrange $loose_dead 0 4])"

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set centres {}
dict for {cluster points} $clusters {
  lappend centres {*}[centre $points]
}
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [plain_name [$inst getName]] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# Worst distance of any register to the nearest of the given centres. Kinds
# with the same clusters left share one answer.
proc worst_reach {registers centres} {
  if {[info exists ::reach_memo($centres)]} {
    return $::reach_memo($centres)
  }
  set worst 0.0
  set worst_name ""
  foreach {name x y} $registers {
    set nearest 1e9
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  set ::reach_memo($centres) [list $worst $worst_name]
  return [list $worst $worst_name]
}

lassign [worst_reach $registers $centres] worst worst_name
check {$worst_name ne "" && $worst <= $::env(SPARE_REACH)} \
  [format "every register within %s um of a spare cluster (worst %.1f um, %s)" $::env(SPARE_REACH) $worst $worst_name]

# SPARE CELLS USED AND LEFT
# The reach of each kind that the ECO used is measured to the clusters that
# still hold an unused cell of that kind, for the next change.
if {[dict size $used_spares]} {
  set kind_used [dict create]
  set kind_left [dict create]
  set clusters_used {}
  dict for {cluster cells} $spare_kinds {
    set used_here [dict create]
    set left_here [dict create]
    foreach cell $cells {
      lassign $cell kind used
      if {$kind in {tielo tiehi}} {
        continue
      }
      dict incr used_here $kind $used
      dict incr left_here $kind [expr {!$used}]
      dict incr kind_used $kind $used
      dict incr kind_left $kind [expr {!$used}]
    }
    set taken {}
    dict for {kind count} $used_here {
      if {$count} {
        lappend taken "$kind $count used [dict get $left_here $kind] left"
      }
    }
    if {[llength $taken]} {
      lappend clusters_used $cluster
      puts "spares in $cluster: [join $taken {, }]"
    }
  }
  set kinds_used {}
  set totals {}
  dict for {kind count} $kind_used {
    lappend totals "$kind $count used [dict get $kind_left $kind] left"
    if {$count} {
      lappend kinds_used $kind
    }
  }
  puts "spares of all [dict size $clusters] clusters: [join $totals {, }]"
  puts "clusters used: [llength $clusters_used] of [dict size $clusters] ([join $clusters_used {, }])"

  foreach kind $kinds_used {
    set free_centres {}
    dict for {cluster cells} $spare_kinds {
      foreach cell $cells {
        if {[lindex $cell 0] eq $kind && ![lindex $cell 1]} {
          lappend free_centres {*}[centre [dict get $clusters $cluster]]
          break
        }
      }
    }
    lassign [worst_reach $registers $free_centres] distance name
    puts [format "reach of unused %s: worst register %.1f um from a cluster with one left (%s), %d clusters" \
      $kind $distance $name [expr {[llength $free_centres] / 2}]]
  }
  set free_centres {}
  dict for {cluster points} $clusters {
    if {$cluster ni $clusters_used} {
      lappend free_centres {*}[centre $points]
    }
  }
  lassign [worst_reach $registers $free_centres] distance name
  puts [format "reach of unused clusters: worst register %.1f um from one (%s), %d clusters" \
    $distance $name [expr {[llength $free_centres] / 2}]]
}

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
