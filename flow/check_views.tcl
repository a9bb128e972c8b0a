# ==================================================================
# check_views.tcl : read back one hand-off view against the ports
# ==================================================================

set views_dir $::env(LAYOUT_VIEWS_DIR)
set top       $::env(LAYOUT_TOP)
set view      $::env(LAYOUT_VIEW_CHECK)
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Ports of the final layout
# ------------------------------------------------------------------

read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set ports [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
if {[dict size $ports] == 0} {
  error "check_views: the final layout has no signal port"
}

# Each view pin is compared with the layout's port of the same name.
set failures {}
proc compare_pins {label found} {
  foreach name [dict keys $::ports] {
    if {![dict exists $found $name]} {
      lappend ::failures "$label lacks port $name"
    } elseif {[dict get $found $name] ne [dict get $::ports $name]} {
      lappend ::failures "$label has $name as [dict get $found $name], the layout as [dict get $::ports $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::ports $name]} {
      lappend ::failures "$label has $name, which the layout lacks"
    }
  }
}

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------

if {$view eq "lef"} {
  set file $views_dir/$top.lef
  read_lef -library $file
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || $master eq ""} {
    error "check_views: $file holds no macro $top"
  }
  set found [dict create]
  set shapeless 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[llength [$mterm getMPins]] == 0} {
      lappend failures "$file pin $name has no shape"
    }
    if {$name in $supplies} {
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
  }
  foreach supply $supplies {
    if {[$master findMTerm $supply] eq "NULL"} {
      lappend failures "$file lacks supply pin $supply"
    }
  }
  compare_pins $file $found
  set summary "[llength [$master getMTerms]] pins"

# ------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------

} else {
  set file $views_dir/${top}_$view.lib
  if {[read_liberty $file] eq ""} {
    error "check_views: $file cannot be read"
  }
  set cells [get_lib_cells -quiet ${top}_$view/$top]
  if {[llength $cells] != 1} {
    error "check_views: $file holds no cell $top in library ${top}_$view"
  }
  set found [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set found [get_property $pin name] [get_property $pin direction]
  }
  compare_pins $file $found
  set summary "[dict size $found] pins"
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

foreach failure [lrange $failures 0 19] {
  puts "miss  $failure"
}
if {[llength $failures] > 0} {
  puts "result  FAIL  $file, [llength $failures] misses"
  exit 1
}
puts "result  pass  $file, $summary, [dict size $ports] signal ports and [llength $supplies] supplies in the layout"
