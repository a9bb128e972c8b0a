# ==================================================================
# picture_spares.tcl : spare cell clusters among the macros
# ==================================================================

source $::env(LAYOUT_TECH_DIR)/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# Every cell but the spares and their tie cells leaves the picture
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match spare_c* [$inst getName]]} {
    incr spares
    continue
  }
  odb::dbInst_destroy $inst
}
if {$spares == 0} {
  error "picture_spares: $::env(LAYOUT_PICTURE_DEF) holds no spare cell"
}

# Cells and macros only
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(LAYOUT_PICTURE)
