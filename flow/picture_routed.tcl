# ==================================================================
# picture_routed.tcl : picture of the routed layout
# ==================================================================

source $::env(LAYOUT_TECH_DIR)/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Signal layers, macros and cells, without supplies, fill and tracks
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Layers/M2 true} \
  -display_option {Layers/M3 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(LAYOUT_PICTURE)
