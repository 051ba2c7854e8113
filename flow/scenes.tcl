# TIMING SCENES
# Setup is judged at the slow corner and hold at the fast one, in both modes.
# The SRAMs have a typical view alone, which serves every corner.
foreach lib $::env(FAST_CELL_LIBS) {
  read_liberty $lib
}

# Once the tree stands, every clock is propagated and the port budgets count
# from its mean arrival.
proc read_mode_constraints {} {
  foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
read_mode_constraints

set slow_scene_libs $::env(SLOW_LIBS)
set fast_scene_libs [concat $::env(FAST_CELL_LIBS) $::env(SRAM_LIBS)]
define_scene func_ss -mode func -liberty $slow_scene_libs
define_scene func_ff -mode func -liberty $fast_scene_libs
define_scene shift_ss -mode shift -liberty $slow_scene_libs
define_scene shift_ff -mode shift -liberty $fast_scene_libs
set_mode func

# Behind the tree the reference pin of the port budgets is chosen again with
# every scene in place.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  read_mode_constraints
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so every scene reads the same file.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $spef
  }
}

# SCENE SUMMARY
proc report_scenes {out} {
  set summary [open $out/summary.txt w]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach {check side} {setup -max hold -min} {
      puts $summary [format "%s_%s_wns_ps %.1f" $scene $check [worst_slack $side -scene $scene]]
      puts $summary [format "%s_%s_tns_ps %.1f" $scene $check [total_negative_slack $side -scene $scene]]
    }
  }
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $summary "cells $cells"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $summary "instances [llength [$block getInsts]]"
  close $summary
  puts [string trim [read [open $out/summary.txt]]]
  report_checks -path_delay max -scenes {func_ss shift_ss} -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.txt
  report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 5 -digits 1 > $out/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
  report_design_area > $out/area.txt
}
