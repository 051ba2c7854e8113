set_thread_count $::env(THREADS)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# The kit's wire values stop at M7, and a layer without resistance stops
# drop analysis of the M8 and M9 grid, so both get the extraction rules'
# sheet values.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc stage_dir {name} {
  file mkdir $::env($name)
  return $::env($name)
}

proc save_stage {dir stage} {
  write_db $dir/$::env(DESIGN)_$stage.odb
  write_def $dir/$::env(DESIGN)_$stage.def
}

# The database keeps the netlist's escaped brackets in instance names.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A constraint whose object query finds nothing is dropped with no more than a
# warning, so the queries stop the run while the constraints are read.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}
