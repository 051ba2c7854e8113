set corner $::env(SLICE_CORNER)
set mode $::env(SLICE_MODE)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

switch $corner {
  ss { set cell_libs $::env(SLOW_CELL_LIBS); set check setup; set side max }
  ff { set cell_libs $::env(FAST_CELL_LIBS); set check hold; set side min }
  default { puts "FAIL corner '$corner' is neither ss nor ff"; exit 1 }
}
switch $mode {
  func { set sdc $::env(FUNC_SDC) }
  shift { set sdc $::env(SHIFT_SDC) }
  default { puts "FAIL mode '$mode' is neither func nor shift"; exit 1 }
}
set libs [concat $cell_libs $::env(SRAM_LIBS)]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)]
foreach file [concat $lefs $libs [list $::env(FINAL_DEF) $::env(FINAL_SPEF) $sdc flow/slice_windows.tcl]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# DESIGN
# A pin's slack is the worst over every scene, so each run holds exactly one
# corner and one mode.
set_thread_count $::env(THREADS)
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(FINAL_DEF)

# SCENE
# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read again once the scene exists and the clocks are
# propagated, as the flow does.
set ::clock_tree_built 1
read_spef -name routed $::env(FINAL_SPEF)
read_sdc -mode $mode $sdc
set scene ${mode}_$corner
define_scene $scene -mode $mode -liberty $libs -spef routed
set_mode $mode
set_propagated_clock [all_clocks]
read_sdc -mode $mode $sdc
set_propagated_clock [all_clocks]
puts [format "%s: worst %s slack %.1f ps" $scene $check [worst_slack -$side -scene $scene]]

# SLICE REGISTERS
# A path that starts at a register leaves through its output, and one that
# ends there arrives at a data input, so the worst of these pin slacks is the
# worst slack of every path that starts or ends in the slice.
set registers {}
foreach cell [concat \
  [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] \
  [get_cells -quiet -hierarchical -filter "ref_name =~ DFF*" *]] {
  lappend registers [string map {\\ {}} [get_full_name $cell]] $cell
}
source flow/slice_windows.tcl

puts [format "%-22s %9s %9s  %s" slice registers "$check ps" "startpoint -> endpoint"]
foreach {window box prefixes} $slice_windows {
  set members 0
  set timed 0
  set worst INF
  set worst_pin ""
  foreach {name cell} $registers {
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
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
        continue
      }
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF"} {
        continue
      }
      if {![string is double -strict $slack]} {
        fail "$scene $window: slack '$slack' of [get_full_name $pin] not read"
        continue
      }
      incr timed
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
  }
  if {!$members} {
    fail "$scene $window: no registers match {$prefixes}"
    continue
  }
  if {!$timed} {
    fail "$scene $window: none of $members registers has a timed pin"
    continue
  }

  # WORST PATH
  # The path behind the worst pin must carry the same slack, which also
  # guards against a pin slack that no path explains.
  set pin_name [get_full_name $worst_pin]
  if {[get_property $worst_pin direction] eq "output"} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -through $worst_pin]
  } else {
    set paths [find_timing_paths -path_delay $side -scenes $scene -to $worst_pin]
  }
  set path [lindex $paths 0]
  if {$path eq ""} {
    fail "$scene $window: no $check path at $pin_name"
    continue
  }
  set path_slack [get_property $path slack]
  if {![string is double -strict $path_slack] || abs($path_slack - $worst) > 0.05} {
    fail "$scene $window: path slack $path_slack against pin slack $worst at $pin_name"
    continue
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-22s %9d %9.1f  %s -> %s" $window $members $worst $startpoint $endpoint]
  puts [format "FIGURE slice_%s_%s_%s_ps %.1f" $window $check $scene $worst]
  puts "SLICE $window $scene $members [format %.1f $worst] $startpoint $endpoint"
  if {$worst < 0} {
    fail [format "%s %s: %s slack %.1f ps at %s" $scene $window $check $worst $endpoint]
  }
}

if {$failures} {
  puts "slice slack $scene: $failures failed"
  exit 1
}
puts "slice slack $scene: every slice met"
