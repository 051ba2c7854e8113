set run $::env(UNIT_POWER_RUN)
set work $::env(UNIT_POWER_WORK)
set libs $::env(UNIT_POWER_LIBS)
set odb $run/layout/final.odb
set spef $run/parasitics/TT.spef
set activity_file $run/activity/activity.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [concat $libs [list $odb $spef $run/power/ports.sdc $activity_file]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# The timer names parasitics with its own divider, so it takes the file's
# divider for the read and its own again afterwards.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
  fail "$spef has no *DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Port loads and drivers are written in ns and pF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# WORKLOAD
# Every setting is kept by pin, since get_property rounds the duty to three
# places and the flops' pins are set a second time below. The activity file
# holds its table in namespace so.
namespace eval ::so {}
rename ::sta::set_power_pin_activity ::sta::set_workload_pin_activity
proc ::sta::set_power_pin_activity {pin density duty} {
  set ::pin_activity($pin) [list $density $duty]
  ::sta::set_workload_pin_activity $pin $density $duty
}
if {[catch {source $activity_file} message]} {
  fail "$activity_file: $message"
}
rename ::sta::set_power_pin_activity {}
rename ::sta::set_workload_pin_activity ::sta::set_power_pin_activity
if {![array exists ::pin_activity]} {
  fail "$activity_file sets no pin activity"
}

# POWER OF EVERY CELL
set scene [sta::cmd_scene]
set cells [open $work/cells.tsv w]
puts $cells "instance\tmaster\tkind\tclock_pins\tinternal_w\tswitching_w\tleakage_w"
set flops {}
set unannotated {}
set others_before 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {$pins ne ""} {
      fail "$name ($master) has connected pins and no Liberty cell"
    }
    puts $cells "$name\t$master\tphysical\t\t0\t0\t0"
    continue
  }

  set kind logic
  set clock_pins {}
  set data_pins {}
  foreach pin $pins {
    if {![info exists ::pin_activity($pin)]} {
      lappend unannotated [get_full_name $pin]
    }
    if {[get_property $pin is_clock]} {
      lappend clock_pins [get_property $pin lib_pin_name]
    } else {
      lappend data_pins $pin
    }
    if {[get_property $pin is_register_clock]} {
      set kind flop
    }
  }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set kind macro
  } elseif {[get_property $inst is_clock_gate]} {
    set kind gate
  } elseif {$kind ne "flop" && [get_property $inst is_buffer]} {
    set kind buffer
  } elseif {$kind ne "flop" && [get_property $inst is_inverter]} {
    set kind inverter
  }

  set power [lrange [sta::instance_power $inst $scene] 0 2]
  puts $cells [join [list $name $master $kind [join $clock_pins ,] {*}$power] \t]
  if {$kind eq "flop"} {
    lappend flops $inst $name $data_pins
    set flop($inst) 1
  } else {
    set others_before [expr {$others_before + [::tcl::mathop::+ {*}$power]}]
  }
}
close $cells
if {$unannotated ne ""} {
  fail "[llength $unannotated] connected pins have no activity from $activity_file, such as [lindex $unannotated 0]"
}
puts "cells: [sta::network_leaf_instance_count] leaf instances, [expr {[llength $flops] / 3}] flops"

# CLOCK-PIN SHARE OF THE FLOPS
# Each flop is evaluated again with the toggle rate of every pin but its
# clock pin set to zero and every duty kept. What internal power remains is
# drawn by the clock pin alone, weighted by the state of D, SI, SE and QN as
# the workload holds them. Switching power falls to zero and leakage stays.
# No other cell changes, since every pin of the design has an activity of its
# own from the workload, so nothing is propagated from a flop's output.
foreach {inst name data_pins} $flops {
  foreach pin $data_pins {
    sta::set_power_pin_activity $pin 0 [lindex $::pin_activity($pin) 1]
  }
}
set share [open $work/flop_clock.tsv w]
puts $share "instance\tinternal_w\tswitching_w\tleakage_w"
foreach {inst name data_pins} $flops {
  puts $share [join [list $name {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $share

set others_after 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL" && ![info exists flop($inst)]} {
    set others_after [expr {$others_after + [::tcl::mathop::+ {*}[lrange [sta::instance_power $inst $scene] 0 2]]}]
  }
}
if {abs($others_after - $others_before) > 1e-9 * $others_before} {
  fail "cells other than flops moved from $others_before W to $others_after W when the flops' data pins were stilled"
}

# CONNECTIVITY
set block [ord::get_db_block]
if {[llength [$block getInsts]] != [sta::network_leaf_instance_count]} {
  fail "the database holds [llength [$block getInsts]] instances, the timer [sta::network_leaf_instance_count]"
}
set connections [open $work/pins.tsv w]
puts $connections "instance\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $connections [join [list $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $connections [join [list {} [string map {\\ {}} [$bterm getName]] [$bterm getIoType] [$net getName]] \t]
}
close $connections
puts "UNIT POWER TABLES WRITTEN"
