# Worst setup and hold path through every pin that an ECO patch connects, in
# each scene, on the ECO's final database and parasitics.
source flow/common.tcl
set patch_file $::env(ECO_METAL_PATCH)
set out $::env(ECO_PATHS_OUT)

read_db $::env(ECO_METAL_DIR)/$::env(DESIGN)_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
foreach scene {func_ss func_ff shift_ss shift_ff} {
  read_spef -corner $scene $::env(ECO_METAL_DIR)/$::env(DESIGN)_final.spef
}

# PINS
# Every input pin that the patch connects; an output pin stands for the
# cell's paths through its inputs.
set pins {}
foreach line [split [read [open $patch_file]] \n] {
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "connect"} {
    continue
  }
  lassign $words verb inst_name pin_name net_name
  set pin [get_pins -quiet [plain_name $inst_name]/$pin_name]
  if {![llength $pin]} {
    error "eco_paths: no pin $inst_name/$pin_name"
  }
  if {[get_property $pin direction] eq "input"} {
    lappend pins [list [plain_name $inst_name]/$pin_name $net_name]
  }
}
if {![llength $pins]} {
  error "eco_paths: $patch_file connects no input pin"
}

proc worst {pin delay scene} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.1f [expr {[get_property $path slack] * 1.0}]] $start $end]
}

set report [open $out w]
puts $report "# Worst path through each input pin that $patch_file connects, slack in ps."
puts $report "# A - marks a pin with no timed path in that scene (a crossing's hold, a tie)."
puts $report [format "%-34s %-28s %9s %9s %9s %9s  %s" pin net setup_ss hold_ff shift_ss shift_ff "worst hold path at FF, func (start -> end)"]
set worst_hold {}
foreach entry $pins {
  lassign $entry pin net
  lassign [worst $pin max func_ss] setup_ss
  lassign [worst $pin min func_ff] hold_ff start end
  lassign [worst $pin max shift_ss] shift_ss
  lassign [worst $pin min shift_ff] shift_ff
  foreach value [list $hold_ff $shift_ff] {
    if {$value ne "-" && ($worst_hold eq "" || $value < $worst_hold)} {
      set worst_hold $value
    }
  }
  puts $report [format "%-34s %-28s %9s %9s %9s %9s  %s" $pin $net $setup_ss $hold_ff $shift_ss $shift_ff \
                  [expr {$start eq "-" ? "-" : "$start -> $end"}]]
}
puts $report "worst hold through the patch's pins: $worst_hold ps"
close $report
puts [read [open $out]]
if {$worst_hold ne "" && $worst_hold < 0} {
  error "eco_paths: a path through the patch misses hold"
}
