read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: the power grid would hide the placement.
save_image -width 1800 \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
