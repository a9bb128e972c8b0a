# ==================================================================
# cts.tcl : clock trees, macro clocks, setup and hold repair
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/hold_repair.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

set stage_database $layout_dir/place.odb
source $flow_dir/scenes.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off before the
# tree and hung on the register tree after it, so that the histogram and
# merge loops see the same clock at both ends. Where a clock gate drives
# a macro's pin alone, the gate's clock input is taken off instead.
set macro_clocks {}
set gate_clocks  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set gate [macro_clock_gate $iterm]
    if {$gate eq ""} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
    } else {
      set gate_clock [clock_gate_clock_iterm $gate]
      lappend gate_clocks [list $gate_clock [$gate_clock getNet] $inst]
    }
  }
}
if {[llength $macro_clocks] + [llength $gate_clocks] == 0} {
  error "cts: no macro clock pin found"
}
foreach entry [concat $macro_clocks $gate_clocks] {
  [lindex $entry 0] disconnect
}

# ------------------------------------------------------------------
# Lockup latch clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts each scan lockup latch alone under a leaf buffer,
# which then drives one small pin and clocks the latch ahead of every
# flop. The latches are taken off before the tree and hung on a leaf of
# the register tree after it.
set latch_clocks {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {![[$inst getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend latch_clocks [list $iterm [$iterm getNet]]
  }
}
foreach entry $latch_clocks {
  [lindex $entry 0] disconnect
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# Both trees start from their ports on the west edge. The tool hook may
# first set the wire estimates that the tree is balanced on.
stage_step clock_tree
set before [instance_names]
clock_tree_synthesis \
  -root_buf                 $clock_root_cell \
  -buf_list                 $clock_buffer_cells \
  -distance_between_buffers $clock_buffer_distance_um \
  {*}[stage_options clock_tree_synthesis]

# A clock port that still drives registers directly got no tree, which
# the tree builder may do for a clock of a few registers. One buffer
# mends it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set mended 0
foreach name [lsort -unique $clock_ports] {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      insert_buffer -buffer_cell $clock_mend_cell -net [$net getName] \
        -buffer_name clock_mend -net_name clock_mend
      incr mended
      break
    }
  }
}
puts "cts: $mended clock ports mended with a buffer"

# ------------------------------------------------------------------
# Leaves of the register tree
# ------------------------------------------------------------------

proc is_buffer_master {master} {
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

# Nets of the tree behind buffers alone, which drive register clock pins
proc register_leaf_nets {root} {
  set leaves {}
  set queue  [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf  0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
          set leaf 1
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Leaf buffer of the tree below root that stands nearest a pin, and its
# distance in microns
set leaf_nets [dict create]
proc nearest_leaf {root iterm} {
  global leaf_nets
  if {![dict exists $leaf_nets [$root getName]]} {
    dict set leaf_nets [$root getName] [register_leaf_nets $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict get $leaf_nets [$root getName]] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  return [list $best [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------
# Lockup latch clock pins on the register tree
# ------------------------------------------------------------------

# Each latch joins the flops of the leaf nearest its clock pin.
foreach entry $latch_clocks {
  lassign $entry iterm root
  lassign [nearest_leaf $root $iterm] best distance
  $iterm connect [$best getNet]
  puts [format "cts: %-24s on %-36s %6.1f um away" [[$iterm getInst] getName] [[$best getNet] getName] $distance]
}

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# Each macro takes a copy of the leaf buffer that stands nearest its pin.
# The copy sits beside that buffer on the same input net, so the macro's
# clock arrives with the registers of that leaf, and the leaf itself does
# not carry the macro's pin load.
foreach entry $macro_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  lassign [nearest_leaf $root $iterm] best best_distance

  set leaf   [$best getInst]
  set master [$leaf getMaster]
  set name   [string map {. _} [$macro getName]]
  set copy   [odb::dbInst_create $block $master clock_macro_buffer_$name]
  lassign [$leaf getLocation] x y
  $copy setLocation $x $y
  $copy setOrient [$leaf getOrient]
  $copy setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clock_macro_net_$name]
  $clock_net setSigType CLOCK
  foreach leaf_pin [$leaf getITerms] {
    set copy_pin [$copy findITerm [[$leaf_pin getMTerm] getName]]
    if {[$leaf_pin getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$leaf_pin getIoType] eq "INPUT"} {
      $copy_pin connect [$leaf_pin getNet]
    } else {
      $copy_pin connect $clock_net
    }
  }
  $iterm connect $clock_net
  puts [format "cts: %-24s on a copy of %-28s %6.1f um away" [$macro getName] [$leaf getName] $best_distance]
}
# ------------------------------------------------------------------
# Macro clock gates on the register tree
# ------------------------------------------------------------------

# Each gate takes a copy of a buffer of the tree, found from the leaf
# that stands nearest the gate, macro_gate_tree_level levels up. The copy
# sits beside that buffer on the same input net. One level up, the
# gate's own delay stands in for the leaf's, so that the macro's clock
# arrives with the registers of the leaf.
proc tree_buffer_above {driver levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set input $iterm
      }
    }
    set above [net_driver [$input getNet]]
    if {$above eq "" || ![is_buffer_master [[$above getInst] getMaster]]} {
      break
    }
    set driver $above
  }
  return $driver
}

foreach entry $gate_clocks {
  lassign $entry iterm root macro
  set gate [$iterm getInst]
  lassign [nearest_leaf $root $iterm] best best_distance
  set source [tree_buffer_above $best $macro_gate_tree_level]

  set buffer [$source getInst]
  set master [$buffer getMaster]
  set name   [string map {. _} [$macro getName]]
  set copy   [odb::dbInst_create $block $master clock_gate_buffer_$name]
  lassign [$buffer getLocation] x y
  $copy setLocation $x $y
  $copy setOrient [$buffer getOrient]
  $copy setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clock_gate_net_$name]
  $clock_net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    set copy_pin [$copy findITerm [[$buffer_pin getMTerm] getName]]
    if {[$buffer_pin getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$buffer_pin getIoType] eq "INPUT"} {
      $copy_pin connect [$buffer_pin getNet]
    } else {
      $copy_pin connect $clock_net
    }
  }
  $iterm connect $clock_net
  puts [format "cts: %-24s gate %-32s on a copy of %-28s %6.1f um from leaf %s" \
    [$macro getName] [$gate getName] [$buffer getName] $best_distance [[$best getInst] getName]]
}

set clock_cells [mark_new_instances $before clock_tree]
puts "cts: $clock_cells clock tree cells"

# ------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------

# The port budgets count from the mean register clock arrival once the
# tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

estimate_parasitics -placement
set before [instance_names]
repair_timing -setup -setup_margin $stage_margin_ps(clock_tree) {*}[stage_options repair_setup]
mark_new_instances $before repair

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

repair_hold $layout_dir cts

# ------------------------------------------------------------------
# Legalizing
# ------------------------------------------------------------------

detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement
write_stage_summary $layout_dir/cts_timing.rpt cts $stage_margin_ps(clock_tree)
write_clock_report  $layout_dir/cts_clock.rpt cts

# Macro clock arrival beside the registers'
set report [open $layout_dir/cts_clock.rpt a]
foreach pin [macro_clock_pins] {
  with_output_to_variable text [list report_arrival -scene $setup_scene -digits 1 $pin]
  puts $report "## macro clock pin [get_full_name $pin]\n$text"
}
close $report

report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -sort_by_slack > $layout_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $layout_dir/cts_paths.rpt

write_db  $layout_dir/cts.odb
write_def $layout_dir/cts.def
