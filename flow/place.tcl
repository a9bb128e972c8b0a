# ==================================================================
# place.tcl : timing-driven placement, scan stitching and legalizing
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/hold_repair.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

# Slow corner and database
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/pdn.odb
read_sdc $::env(LAYOUT_SDC)

# Tool hooks, as in the later stages
proc stage_options {command} {
  return {}
}
proc stage_step {step} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
stage_step timer

# Wire parasitics
source $tech_dir/layer_rc.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock  -layer  M5

# Cell list and layers
set dont_use [open $tech_dir/dont_use_layout.txt]
set_dont_use [split [string trim [read $dont_use]]]
close $dont_use

set_routing_layers -signal [join $signal_layers -] -clock $clock_layer_min-[lindex $signal_layers 1]

# ------------------------------------------------------------------
# Stage margin
# ------------------------------------------------------------------

# The placement margin is added to each clock's setup uncertainty. The
# constraints' own values are read back from the timer's copy, so they
# are stated once, in the constraints.
set constraints_copy $layout_dir/place_constraints.sdc
write_sdc $constraints_copy
set copy [open $constraints_copy]
set sdc_uncertainty {}
foreach line [split [read $copy] "\n"] {
  if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (?:\[get_clocks \{)?([^\s\}\]]+)} $line -> value clock]} {
    dict set sdc_uncertainty $clock $value
  }
}
close $copy
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  if {![dict exists $sdc_uncertainty $name]} {
    error "place: the constraints give $name no setup uncertainty"
  }
  set_clock_uncertainty -setup [expr {[dict get $sdc_uncertainty $name] + $stage_margin_ps(placement)}] $clock
}

# ------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------

# Room beside the registers, found by query among the linked masters,
# where a variant asks for it
if {$place_register_padding > 0} {
  set registers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isSequential] && ![$master isBlock]} {
        lappend registers [$master getName]
      }
    }
  }
  if {[llength $registers] == 0} {
    error "place: no register master found for padding"
  }
  set_placement_padding -masters $registers -left $place_register_padding -right $place_register_padding
}
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains and incremental placement
# ------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
global_connect

global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

if {$spare_cluster_pitch > 0} {
  source $flow_dir/spare_cells.tcl
}

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# A gate that drives a macro's clock pin alone is sized and moved onto
# that pin, where the settings ask for it, and the legalizer then puts
# it on the nearest free site. Its gated net is then a stub of a few
# microns.
set block [ord::get_db_block]
if {$macro_gate_at_pin} {
  set moved 0
  foreach pin [macro_clock_pins] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    set gate  [macro_clock_gate $iterm]
    if {$gate eq ""} {
      continue
    }
    if {$macro_gate_master ne ""} {
      replace_cell [$gate getName] $macro_gate_master
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x - [[$gate getMaster] getWidth] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "place: $moved macro clock gates moved to their macro's clock pin"
}

# ------------------------------------------------------------------
# Electrical repair and legalizing
# ------------------------------------------------------------------

# The hold room strips have kept global placement sparse in front of the
# macro pins. They go now, because the taps inside them fail the
# legality check, and the repairs after the clock tree need the room.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A buffer at every data port, so that the outside driver and load meet
# one cell and not the logic behind the port.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# Macro legality
source $flow_dir/check_macros.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Utilization
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

# Timing at SS
estimate_parasitics -placement
set report [open $layout_dir/place_timing.rpt w]
puts $report "# place_timing.rpt : placement timing at SS, written by place.tcl"
puts $report [format "utilization_pct       %.1f" $utilization]
puts $report [format "margin_ps             %s" $stage_margin_ps(placement)]
puts $report [format "wns_with_margin_ps    %.1f" [sta::worst_slack -max]]
puts $report [format "tns_with_margin_ps    %.1f" [sta::total_negative_slack -max]]
dict for {clock value} $sdc_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}
puts $report [format "wns_ps                %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps                %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $layout_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/place_electrical.rpt

# ------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------

# Constraint gaps
if {![check_setup -verbose]} {
  error "place: the stitched design leaves constraint gaps, see check_setup above"
}

# Supply pins
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "place: [llength $floating] supply pins unconnected, first [lindex $floating 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $layout_dir/place.odb
write_def     $layout_dir/place.def
write_verilog $layout_dir/place.v
