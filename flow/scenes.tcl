# ==================================================================
# scenes.tcl : libraries, modes and corners of the late stages
# ==================================================================

# Expects flow_dir, tech_dir and stage_database to be set, and the
# settings of route_settings.tcl to be read.

# ------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------

foreach corner $timing_corners {
  foreach lib $cell_libs($corner) {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $stage_database

# ------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------

set mode_sdc [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]

proc read_mode_constraints {} {
  foreach mode $::timing_modes {
    set_mode $mode
    read_sdc [dict get $::mode_sdc $mode]
  }
  set_mode [lindex $::timing_modes 0]
}

# The scenes stand before the constraints are read, because the port
# budgets of a built tree are taken from the clock arrival in each scene.
foreach mode $timing_modes {
  set_mode $mode
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_libs($corner) $macro_libs]
  }
}
read_mode_constraints
set_mode [lindex $timing_modes 0]

# ------------------------------------------------------------------
# Wire parasitics, cells and layers
# ------------------------------------------------------------------

source $tech_dir/layer_rc.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock  -layer  $clock_wire_layer

set dont_use [open $tech_dir/dont_use_layout.txt]
set_dont_use [split [string trim [read $dont_use]]]
close $dont_use

set_routing_layers -signal [join $signal_layers -] -clock $clock_layer_min-[lindex $signal_layers 1]

# ------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------

# Options and steps that only one place-and-route tool takes come from a
# hook file named by the make flow. Without one, each command runs plain
# and each step does nothing.
proc stage_options {command} {
  return {}
}
proc stage_step {step} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Timer settings of the flow variant, if any
stage_step timer
