source flow/common.tcl
set out [stage_dir RECOVER_DIR]

read_db $::env(ECO_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
set_wire_values

# EXTRACTED TIMING
time_extracted $out/$::env(DESIGN)_eco.spef
report_scenes $out
file rename -force $out/summary.txt $out/summary_before.txt
file rename -force $out/setup_paths.txt $out/setup_paths_before.txt

# CANDIDATES
# Every SLVT logic cell with an LVT twin may trade speed for leakage. The
# clock network stays SLVT to hold the insertion delay, and cells that the
# flow protects (trunk, clock gates, reset bypass, port buffers) stay as they
# are. The LVT twin has the same footprint and pins, so no wire moves.
set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(RECOVER_SETUP_MARGIN)

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [plain_name [$inst getName]]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
set slvt_before 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  incr slvt_before
  if {[$inst isDoNotTouch] || [string match ICG* $name]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL"} {
    continue
  }
  lappend candidates [list [output_slack $inst] $inst $master $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: $slvt_before SLVT cells of $logic_cells, [llength $candidates] candidates"

# SWAP BY SLACK
# Candidates go to LVT in slices, most slack first. After each slice, every
# swapped cell whose worst path now has less than the margin goes back to
# SLVT, until none is left below it.
set swapped {}
set slice 250
for {set first 0} {$first < [llength $candidates]} {incr first $slice} {
  set batch [lrange $candidates $first [expr {$first + $slice - 1}]]
  if {[lindex $batch 0 0] < $margin} {
    break
  }
  foreach candidate $batch {
    lassign $candidate slack inst master twin
    if {$slack >= $margin} {
      $inst swapMaster $twin
      lappend swapped $candidate
    }
  }
  while {1} {
    set kept {}
    set reverted 0
    foreach candidate $swapped {
      lassign $candidate slack inst master twin
      if {[output_slack $inst] < $margin} {
        $inst swapMaster $master
        incr reverted
      } else {
        lappend kept $candidate
      }
    }
    set swapped $kept
    if {!$reverted} {
      break
    }
  }
  puts "recover: [llength $swapped] cells on LVT after [expr {min($first + $slice, [llength $candidates])}] candidates"
}

save_stage $out recover

# REPORTS
report_scenes $out
set summary [open $out/summary.txt a]
puts $summary "recovered_cells [llength $swapped]"
puts $summary "slvt_cells_before $slvt_before"
close $summary
set swap_list [open $out/swapped.txt w]
foreach candidate $swapped {
  lassign $candidate slack inst master twin
  puts $swap_list "[plain_name [$inst getName]] [$master getName] [$twin getName]"
}
close $swap_list
foreach scene {func_ss shift_ss} {
  if {[worst_slack -max -scene $scene] < 0} {
    error "setup misses in $scene after the swap"
  }
}
