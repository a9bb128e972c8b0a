# ==================================================================
# views_sdc.tcl : constraints of each mode on the final layout
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set views_dir  $::env(LAYOUT_VIEWS_DIR)
set top        $::env(LAYOUT_TOP)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

# The scenes of the finish stage and sign-off's extraction at SS, so
# that the port budgets take the reference pins that its timing took.
set ::clock_tree_built 1
set stage_database $layout_dir/final.odb
source $flow_dir/scenes.tcl

read_spef $::env(LAYOUT_VIEW_SPEF)
read_mode_constraints

# ------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------

# The written constraints state no units. The session's are put in
# ahead of the first command, so that a tool whose first library uses
# other units reads the values as meant. The writer also names the
# slow corner's library in every set_driving_cell, which no other
# corner has loaded. That option is dropped, since the cell has the
# same name in every corner's library.
proc unit_name {quantity names} {
  set scale [sta::unit_scale $quantity]
  foreach {value name} $names {
    if {abs($scale / $value - 1.0) < 1e-6} {
      return $name
    }
  }
  error "views_sdc: no name for the $quantity unit $scale"
}
set units_line "set_units -time [unit_name time {1e-12 ps 1e-9 ns}] -capacitance [unit_name capacitance {1e-15 fF 1e-12 pF}]"

foreach mode $timing_modes {
  set file $views_dir/${top}_$mode.sdc
  write_sdc -mode $mode $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set lines [lmap line $lines {
    if {[string match set_driving_cell* $line]} {
      regsub { -library \S+} $line {} line
    }
    set line
  }]
  set first [lsearch -regexp $lines {^\s*[a-z]}]
  if {$first < 0} {
    error "views_sdc: $file holds no command"
  }
  set handle [open $file w]
  puts -nonewline $handle [join [linsert $lines $first $units_line] \n]
  close $handle
}
