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
# Every register and SRAM clock pin that the clock reaches, behind the unit
# clock gates too. Clock gates themselves are no sinks.
set register_pins [all_registers -clock_pins -clock [get_clocks $clock]]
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
if {![llength $register_pins] || ![llength $sram_pins]} {
  puts "FAIL [llength $register_pins] register and [llength $sram_pins] SRAM clock pins of $clock found"
  exit 1
}
set sinks [lsort -unique [concat $register_pins $sram_pins]]
puts "clock tree: [llength $register_pins] register and [llength $sram_pins] SRAM clock pins of $clock"
report_worst_slack -max

# INSERTION DELAY AND SKEW
# The insertion delay is the latest arrival of the clock's rising edge at any
# sink, late derate included. The skew is the spread of those late arrivals in
# one scene, so the derate weighs alike on every pin.
set edge "($clock ^) r "
puts [format "%-10s %6s %10s %10s %8s %s" scene sinks earliest latest skew "latest pin"]
set worst_insertion {-1e30 none}
set worst_skew {-1e30 none}
foreach scene $scenes {
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set found 0
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $edge $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $edge]}] end] %f:%f early arrival] != 2} {
      continue
    }
    incr found
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$found < [llength $sinks]} {
    fail "$scene: [expr {[llength $sinks] - $found}] of [llength $sinks] clock pins have no arrival of $clock"
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %6d %10.1f %10.1f %8.1f %s" $scene $found $earliest $latest $skew $latest_pin]
  puts [format "FIGURE clock_insertion_%s_ps %.1f" $scene $latest]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $scene $skew]
  if {$latest > [lindex $worst_insertion 0]} {
    set worst_insertion [list $latest $scene]
  }
  if {$skew > [lindex $worst_skew 0]} {
    set worst_skew [list $skew $scene]
  }
  if {$latest > $insertion_limit} {
    fail [format "%s: insertion delay %.1f ps over %s ps" $scene $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.1f ps over %s ps" $scene $skew $skew_limit]
  }
}

# WORST OVER CORNERS AND MODES
puts [format "worst insertion delay %.1f ps in %s, worst skew %.1f ps in %s" \
  {*}$worst_insertion {*}$worst_skew]
puts [format "FIGURE clock_insertion_worst_ps %.1f" [lindex $worst_insertion 0]]
puts [format "FIGURE clock_skew_worst_ps %.1f" [lindex $worst_skew 0]]

if {$failures} {
  puts "clock tree: $failures failed"
  exit 1
}
puts "clock tree: insertion delay within $insertion_limit ps and skew within $skew_limit ps in [llength $scenes] scenes"
