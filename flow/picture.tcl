# ==================================================================
# picture.tcl : layout picture of a stage's DEF
# ==================================================================

source $::env(LAYOUT_TECH_DIR)/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Cells, macros and pins
# At coarser scales the viewer leaves out cells narrower than a pixel.
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(LAYOUT_PICTURE)
