# ==================================================================
# clock_insertion.tcl : clock insertion delay of one scene
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set out_dir    $::env(INTEGRATION_DIR)
set mode       $::env(INTEGRATION_MODE)
set corner     $::env(INTEGRATION_CORNER)
set spef       $::env(INTEGRATION_SPEF)
set slews      $::env(INTEGRATION_CLOCK_SLEWS)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

# One mode and one corner a session, so that every arrival belongs to
# that scene alone.
set ::clock_tree_built 1
set stage_database $layout_dir/final.odb
set timing_modes   [list $mode]
set timing_corners [list $corner]
source $flow_dir/scenes.tcl

read_spef $spef
read_mode_constraints

# The chip's tree is balanced on nominal delays, so the OCV derates of
# the constraints are taken off. The constraints are a copy without
# set_driving_cell, so that every delay counts from the clock port pin
# and none from a driver outside the block. Each clock port is then
# given the first of the listed transitions.
unset_timing_derate
if {[llength $slews] == 0} {
  error "clock_insertion: no clock port transition is given"
}
proc set_port_slew {slew} {
  foreach clock [all_clocks] {
    set_input_transition $slew [get_property $clock sources]
  }
}
set_port_slew [lindex $slews 0]

set scene       ${mode}_$corner
set report_file $out_dir/clock_insertion_$scene.rpt
set report      [open $report_file w]
puts $report "# [file tail $report_file] : clock insertion delay of $stage_database, written by clock_insertion.tcl"
puts $report "# Scene $scene, parasitics $spef"
puts $report "# Rising clock edge, no derates, delays in ps from the clock port pin at a [lindex $slews 0] ps transition"

# ------------------------------------------------------------------
# Clock ports
# ------------------------------------------------------------------

proc checked {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_insertion: no $what"
  }
  return $value
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clock_names] == 0} {
  error "clock_insertion: the constraints define no clock"
}

puts $report "\n## Clock ports"
puts $report [format "%-10s %-10s %8s %8s %8s" clock port early late slew]
foreach name $clock_names {
  set sources [get_property [get_clocks $name] sources]
  if {[llength $sources] != 1} {
    error "clock_insertion: clock $name has [llength $sources] sources"
  }
  set port [lindex $sources 0]
  set port_early($name) [checked [get_property $port arrival_min_rise] "early arrival at the $name port"]
  set port_late($name)  [checked [get_property $port arrival_max_rise] "late arrival at the $name port"]
  set slew [checked [get_property $port slew_max_rise] "slew at the $name port"]
  puts $report [format "%-10s %-10s %8.1f %8.1f %8.1f" $name [get_full_name $port] \
    $port_early($name) $port_late($name) $slew]
}

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------

# A sink's early and late delays are its arrivals less those at its
# clock port. The midpoint of the two is what the port budgets of the
# constraints count from.
proc insertion {clock pin} {
  set name  [get_full_name $pin]
  set early [checked [get_property $pin arrival_min_rise] "early clock arrival at $name"]
  set late  [checked [get_property $pin arrival_max_rise] "late clock arrival at $name"]
  return [list [expr {$early - $::port_early($clock)}] [expr {$late - $::port_late($clock)}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One line: count, least early delay, mean early, mean midpoint, mean
# late and greatest late delay, from a list of {early late} pairs.
proc delay_line {label pairs {note ""}} {
  if {[llength $pairs] == 0} {
    return
  }
  set early [lmap pair $pairs {lindex $pair 0}]
  set late  [lmap pair $pairs {lindex $pair 1}]
  set mid   [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  puts $::report [format "%-20s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $label [llength $pairs] \
    [tcl::mathfunc::min {*}$early] [mean $early] [mean $mid] [mean $late] [tcl::mathfunc::max {*}$late] $note]
}

set header [format "%-20s %6s %9s %9s %9s %9s %9s" sinks pins early_min early mid late late_max]

puts $report "\n## Insertion delay"
puts $report $header

# Flops, latches and SRAM clock pins apart
foreach name $clock_names {
  set sinks [dict create flops {} latches {} srams {}]
  foreach {kind option} {flops -edge_triggered latches -level_sensitive} {
    foreach pin [all_registers -clock $name -clock_pins $option] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $macros} {
        dict lappend sinks srams [insertion $name $pin]
      } else {
        dict lappend sinks $kind [insertion $name $pin]
      }
    }
  }
  if {[llength [dict get $sinks flops]] == 0} {
    error "clock_insertion: clock $name reaches no flop"
  }
  dict for {kind pairs} $sinks {
    delay_line ${name}_$kind $pairs
  }
}

# ------------------------------------------------------------------
# Port transition
# ------------------------------------------------------------------

# The same delays to the flops and SRAMs at each further transition
if {[llength $slews] > 1} {
  puts $report "\n## Port transition"
  puts $report "[format %-8s slew] $header"
  foreach slew $slews {
    set_port_slew $slew
    foreach name $clock_names {
      set sinks [dict create flops {} srams {}]
      foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "srams" : "flops"}]
        dict lappend sinks $kind [insertion $name $pin]
      }
      dict for {kind pairs} $sinks {
        if {[llength $pairs] > 0} {
          puts -nonewline $report [format "%-8s " $slew]
          delay_line ${name}_$kind $pairs
        }
      }
    }
  }
  set_port_slew [lindex $slews 0]
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Clock pins of the registers by cell
set register_clock_pin [dict create]
foreach name $clock_names {
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] [list $name $pin]
  }
}

# The registers that a port reaches, or that reach it, are the ends of
# the paths that the port budgets time.
proc port_registers {ports direction} {
  set found [dict create]
  foreach port $ports {
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell eq ""} {
        continue
      }
      set cell_name [get_full_name $cell]
      if {[dict exists $::register_clock_pin $cell_name]} {
        dict set found $cell_name [dict get $::register_clock_pin $cell_name]
      }
    }
  }
  return $found
}

set port_groups {
  stream_inputs   input   {in_valid in_data* in_last in_origin* out_ready}
  stream_outputs  output  {in_ready out_valid out_data* out_last}
  ring_inputs     input   {ring_in ring_shift ring_update}
  ring_outputs    output  {ring_out}
  scan_inputs     input   {scan_in*}
  scan_outputs    output  {scan_out*}
}

puts $report "\n## Port registers"
puts $report "$header  clock"
foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "clock_insertion: no port matches $patterns"
  }
  set by_clock [dict create]
  dict for {cell entry} [port_registers $ports $direction] {
    lassign $entry clock pin
    dict lappend by_clock $clock [insertion $clock $pin]
  }
  if {[dict size $by_clock] == 0} {
    puts $report [format "%-20s %6d  no register is timed from these ports in this mode" $group 0]
  }
  dict for {clock pairs} $by_clock {
    delay_line $group $pairs $clock
  }
}

# ------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------

# Every pin on a clock net, from the port to the register clock pins
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
  lappend tree_pins {*}[get_pins -of_objects $net]
}
if {[llength $tree_pins] == 0} {
  error "clock_insertion: no clock net found"
}

set worst [dict create]
foreach pin $tree_pins {
  foreach edge {rise fall} {
    set slew [checked [get_property $pin slew_max_$edge] "$edge slew at [get_full_name $pin]"]
    foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew [get_full_name $pin] $edge]
      }
    }
  }
}

puts $report "\n## Clock-path slew, [llength [lsort -unique $tree_pins]] pins"
foreach name $clock_names {
  if {![dict exists $worst $name]} {
    error "clock_insertion: no slew read on the tree of $name"
  }
  lassign [dict get $worst $name] slew pin edge
  puts $report [format "%-10s %8.1f  %-4s at %s" $name $slew $edge $pin]
}

close $report
puts "wrote $report_file"
