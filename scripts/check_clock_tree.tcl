set clock $::env(CLOCK_PIN)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach file [list $::env(FINAL_DEF) $::env(FINAL_SPEF) $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# DESIGN
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
set corners [dict create \
  ss [concat $::env(SLOW_CELL_LIBS) $::env(SRAM_LIBS)] \
  tt [concat $::env(TYPICAL_CELL_LIBS) $::env(SRAM_LIBS)] \
  ff [concat $::env(FAST_CELL_LIBS) $::env(SRAM_LIBS)]]
foreach lib [lsort -unique [concat {*}[dict values $corners]]] {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)

# SCENES
# The port budgets of the constraints count from the built tree.
set ::clock_tree_built 1
read_spef -name routed $::env(FINAL_SPEF)
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes {}
foreach mode {func shift} {
  dict for {corner libs} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed
    lappend scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# CLOCK SINKS
# Every register and SRAM clock pin that a clock reaches, behind the unit
# clock gates too. Clock gates themselves are no sinks. The SRAMs are all on
# the clock of the limits.
set clocks $clock
if {[info exists ::env(CLOCK_TREE_CLOCKS)] && [llength $::env(CLOCK_TREE_CLOCKS)]} {
  set clocks $::env(CLOCK_TREE_CLOCKS)
}
if {[lsearch -exact $clocks $clock] < 0} {
  set clocks [linsert $clocks 0 $clock]
}
set sram_pins {}
foreach macro $::env(SRAM_CELLS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sram_pins $pin
      }
    }
  }
}
set clock_sinks [dict create]
foreach name $clocks {
  if {![llength [get_clocks -quiet $name]]} {
    puts "FAIL no clock $name in the constraints"
    exit 1
  }
  set register_pins [all_registers -clock_pins -clock [get_clocks $name]]
  set macro_pins [expr {$name eq $clock ? $sram_pins : {}}]
  if {![llength $register_pins] || ($name eq $clock && ![llength $macro_pins])} {
    puts "FAIL [llength $register_pins] register and [llength $macro_pins] SRAM clock pins of $name found"
    exit 1
  }
  dict set clock_sinks $name [lsort -unique [concat $register_pins $macro_pins]]
  puts "clock tree: [llength $register_pins] register and [llength $macro_pins] SRAM clock pins of $name"
}
report_worst_slack -max

# SPARE FLOPS
# An unused spare flop has its clock pin tied low. One that a metal ECO took
# into use must be a sink of a measured clock, and is reported as a new sink.
set sink_clock [dict create]
dict for {name pins} $clock_sinks {
  foreach pin $pins {
    dict set sink_clock [get_full_name $pin] $name
  }
}
set new_sinks [dict create]
set loose_spares {}
foreach cell [get_cells -quiet spare*_sdff_*] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/CLK]
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  set net_name "no net"
  if {[llength $net]} {
    catch {set net_name [get_full_name $net]}
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_property [get_cells -of_objects $other] ref_name]
    }
  }
  if {[string match TIELO* $driver]} {
    continue
  }
  set found ""
  if {[dict exists $sink_clock $name/CLK]} {
    set found [dict get $sink_clock $name/CLK]
  }
  if {$found eq ""} {
    lappend loose_spares "$name/CLK on $net_name"
  } else {
    dict set new_sinks "$name/CLK" [list $found $net_name]
  }
}
if {[llength $loose_spares]} {
  fail "[llength $loose_spares] spare flops in use are on no measured clock: [join [lrange $loose_spares 0 4] {, }]"
}
puts "clock tree: [dict size $new_sinks] spare flops taken into use as new sinks"
dict for {pin entry} $new_sinks {
  puts "new sink $pin on [lindex $entry 0], net [lindex $entry 1]"
}

# INSERTION DELAY AND SKEW
# The insertion delay is the latest arrival of the clock's rising edge at any
# sink, late derate included. The skew is the spread of those late arrivals in
# one scene, so the derate weighs alike on every pin. Where spare flops were
# taken into use, the figures without them are given too.
proc spread {arrivals} {
  set earliest 1e30
  set latest -1e30
  set latest_pin ""
  foreach {pin arrival} $arrivals {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $earliest $latest [expr {$latest - $earliest}] $latest_pin]
}

set new_arrivals [dict create]
foreach name $clocks {
  set sinks [dict get $clock_sinks $name]
  set edge "($name ^) r "
  puts "clock $name"
  puts [format "%-10s %6s %10s %10s %8s %s" scene sinks earliest latest skew "latest pin"]
  set worst_insertion {-1e30 none}
  set worst_skew {-1e30 none}
  foreach scene $scenes {
    set arrivals {}
    set old_arrivals {}
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      set at [string first $edge $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $edge]}] end] %f:%f early arrival] != 2} {
        continue
      }
      set full_name [get_full_name $pin]
      lappend arrivals $full_name $arrival
      if {[dict exists $new_sinks $full_name]} {
        dict lappend new_arrivals $full_name $scene $arrival
      } else {
        lappend old_arrivals $full_name $arrival
      }
    }
    set found [expr {[llength $arrivals] / 2}]
    if {$found < [llength $sinks]} {
      fail "$scene: [expr {[llength $sinks] - $found}] of [llength $sinks] clock pins have no arrival of $name"
      continue
    }
    lassign [spread $arrivals] earliest latest skew latest_pin
    puts [format "%-10s %6d %10.1f %10.1f %8.1f %s" $scene $found $earliest $latest $skew $latest_pin]
    set figure [expr {$name eq $clock ? "" : "${name}_"}]
    puts [format "FIGURE clock_insertion_%s%s_ps %.1f" $figure $scene $latest]
    puts [format "FIGURE clock_skew_%s%s_ps %.1f" $figure $scene $skew]
    if {[llength $old_arrivals] < [llength $arrivals]} {
      lassign [spread $old_arrivals] old_earliest old_latest old_skew
      puts [format "%-10s %6d %10.1f %10.1f %8.1f without the %d new sinks" $scene [expr {[llength $old_arrivals] / 2}] \
        $old_earliest $old_latest $old_skew [expr {$found - [llength $old_arrivals] / 2}]]
    }
    if {$latest > [lindex $worst_insertion 0]} {
      set worst_insertion [list $latest $scene]
    }
    if {$skew > [lindex $worst_skew 0]} {
      set worst_skew [list $skew $scene]
    }
    if {$name ne $clock} {
      continue
    }
    if {$latest > $insertion_limit} {
      fail [format "%s: insertion delay %.1f ps over %s ps" $scene $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s: skew %.1f ps over %s ps" $scene $skew $skew_limit]
    }
  }

  # WORST OVER CORNERS AND MODES
  puts [format "%s: worst insertion delay %.1f ps in %s, worst skew %.1f ps in %s" \
    $name {*}$worst_insertion {*}$worst_skew]
  set figure [expr {$name eq $clock ? "" : "${name}_"}]
  puts [format "FIGURE clock_insertion_%sworst_ps %.1f" $figure [lindex $worst_insertion 0]]
  puts [format "FIGURE clock_skew_%sworst_ps %.1f" $figure [lindex $worst_skew 0]]
}

# NEW SINKS
# Arrival at each new sink in every scene, against the earliest and latest of
# its clock there.
dict for {pin entry} $new_sinks {
  if {![dict exists $new_arrivals $pin]} {
    fail "new sink $pin has no arrival of [lindex $entry 0]"
    continue
  }
  set text {}
  foreach {scene arrival} [dict get $new_arrivals $pin] {
    lappend text [format "%s %.1f" $scene $arrival]
  }
  puts "new sink $pin ([lindex $entry 0]): [join $text {, }] ps"
}

if {$failures} {
  puts "clock tree: $failures failed"
  exit 1
}
puts "clock tree: $clock insertion delay within $insertion_limit ps and skew within $skew_limit ps in [llength $scenes] scenes, [llength $clocks] clocks measured"
