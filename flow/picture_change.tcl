# ==================================================================
# picture_change.tcl : spares taken and nets routed by a change
# ==================================================================

source $::env(LAYOUT_TECH_DIR)/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)
set block [ord::get_db_block]

# The change's cells and nets, as the stage listed them
set cells {}
set nets  {}
set stream [open $::env(LAYOUT_PICTURE_OBJECTS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^cell (\S+)$} $line -> name]} {
    lappend cells $name
  } elseif {[regexp {^net (\S+)$} $line -> name]} {
    lappend nets $name
  } elseif {[string trim $line] ne ""} {
    error "picture_change: unread line in $::env(LAYOUT_PICTURE_OBJECTS): $line"
  }
}
close $stream
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "picture_change: $::env(LAYOUT_PICTURE_OBJECTS) lists no cell or no net"
}

# Macros, the spares taken and the cells that the change's new nets
# reach stay in the picture, with the wires of the nets that the change
# added or routed again.
set kept [dict create]
foreach name $cells {
  if {[$block findInst $name] eq "NULL"} {
    error "picture_change: no cell $name in $::env(LAYOUT_PICTURE_DEF)"
  }
  dict set kept $name 1
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture_change: no net $name in $::env(LAYOUT_PICTURE_DEF)"
  }
  if {![string match spare_c*_low_* $name]} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getName] ni $nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -resolution 0.07 -area $::env(LAYOUT_PICTURE_AREA) \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M2 true} \
  -display_option {Layers/M3 true} \
  -display_option {Layers/M4 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $::env(LAYOUT_PICTURE)
