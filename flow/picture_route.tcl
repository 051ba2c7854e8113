read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_SIGNAL_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_SIGNAL_LAYER)] getRoutingLevel]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    lappend signal_layers -display_option [list Layers/[$layer getName] true]
  }
}

# Wires and macros only. The standard cells, fillers and power grid are left
# out because they would cover the wires.
save_image -width 3600 \
  -display_option {Layers/* false} \
  {*}$signal_layers \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(PICTURE_PNG)
