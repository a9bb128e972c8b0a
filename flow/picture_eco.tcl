# ==================================================================
# picture_eco.tcl : ECO layout with its added cells and rerouted nets
# ==================================================================

source $::env(LAYOUT_TECH_DIR)/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# ------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------

proc read_names {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

set block [ord::get_db_block]
set cells [read_names $::env(LAYOUT_PICTURE_CELLS)]
set nets  [read_names $::env(LAYOUT_PICTURE_NETS)]
if {[llength $cells] + [llength $nets] == 0} {
  error "picture_eco: the lists name no cell and no net"
}

# The highlight commands act only in a GUI session (openroad -gui).
# Groups 2 and 3 are drawn in cyan and magenta, the cells last so that
# their own nets do not cover them.
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "picture_eco: net $name is not in [file tail $::env(LAYOUT_PICTURE_DEF)]"
  }
  gui::highlight_net $name 2
}
foreach name $cells {
  if {[$block findInst $name] eq "NULL"} {
    error "picture_eco: cell $name is not in [file tail $::env(LAYOUT_PICTURE_DEF)]"
  }
  gui::highlight_inst $name 3
}
puts "picture_eco: [llength $cells] cells and [llength $nets] nets marked"

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Faint layers
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] color #40404028
  }
}

# Legend, in a strip below the die
set die [$block getDieArea]
set x_min [ord::dbu_to_microns [$die xMin]]
set y_min [ord::dbu_to_microns [$die yMin]]
set x_max [ord::dbu_to_microns [$die xMax]]
set y_max [ord::dbu_to_microns [$die yMax]]
set x_mid [expr {($x_min + $x_max) / 2}]
gui::add_label [expr {$x_mid - 50}] [expr {$y_min - 4}] "added cells ([llength $cells])" center magenta 12
gui::add_label [expr {$x_mid + 50}] [expr {$y_min - 4}] "new or rerouted nets ([llength $nets])" center cyan 12

# Highlights are drawn even with the standard cells hidden, which
# leaves the rest of the placement as faint wiring.
save_image -width 1100 -area [list $x_min [expr {$y_min - 8}] $x_max $y_max] \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(LAYOUT_PICTURE)
