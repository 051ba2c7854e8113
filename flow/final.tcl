set design $::env(DESIGN)
set ::clock_tree_built 1

# With VIEW_CORNER set, this script writes that corner's abstract views
# instead of the final database.
if {![info exists ::env(VIEW_CORNER)]} {
  source flow/common.tcl
  set out [stage_dir FINAL_DIR]
  read_db $::env(ECO_DB)
  source flow/scenes.tcl
  set_wire_values

  # DATABASE, NETLIST AND CONSTRAINTS
  # The database and the DEF are written before extraction, which drops the
  # router's patches.
  save_stage $out final
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/${design}_final.v
  foreach mode {func shift} {
    write_sdc -mode $mode $out/${design}_final_$mode.sdc
  }

  # PARASITICS
  time_extracted $::env(FINAL_SPEF)
  report_scenes $out

  # GDS
  # The technology file names its LEF relative to the DEF's folder, so a copy
  # with full paths is written beside the GDS. It lists the cells' LEFs too,
  # since without their sizes the reader flips each cell of a mirrored row
  # about a wrong origin and the cell lands off its place.
  set technology [read [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]]
  set lef_entries ""
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    append lef_entries "<lef-files>$lef</lef-files>"
  }
  regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
  set technology_file [open $out/layout.lyt w]
  puts -nonewline $technology_file $technology
  close $technology_file

  set ::env(GDS_ALLOW_EMPTY) $::env(GDS_ALLOW_EMPTY_CELLS)
  set merge_log [open $out/gds_merge.log w]
  set status [catch {
    exec klayout -zz -rd design_name=$design -rd in_def=$::env(FINAL_DEF) \
      -rd in_files=$::env(CELL_GDS) -rd seal_file= -rd layer_map= \
      -rd tech_file=$out/layout.lyt -rd out_file=$out/$design.gds \
      -r $::env(FLOW_HOME)/util/def2stream.py 2>@1
  } merge_output]
  puts $merge_log $merge_output
  close $merge_log
  if {$status || ![file exists $out/$design.gds]} {
    error "GDS merge failed, see $out/gds_merge.log"
  }
  puts "final: wrote $out/$design.gds"
  exit 0
}

# ABSTRACT VIEWS
# Each corner's timing view is written alone, since with several corners
# loaded the fast view took the slow clock-to-output delays. The driving cells
# of the constraints are left out, so that the view does not count them into
# its arcs.
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out/$corner/constraints
set_thread_count $::env(THREADS)
foreach lib [concat $::env(VIEW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

foreach sdc [glob constraints/*.sdc] {
  set text [read [open $sdc]]
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set copy [open $out/$corner/$sdc w]
  puts -nonewline $copy $text
  close $copy
}
read_spef $::env(FINAL_SPEF)
set root [pwd]
cd $out/$corner
read_sdc $::env(FUNC_SDC)
cd $root
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: wrote the $corner view of $design"
