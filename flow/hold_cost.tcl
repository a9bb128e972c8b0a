# ==================================================================
# hold_cost.tcl : hold cells on the worst setup paths
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set checks_dir $::env(LAYOUT_CHECKS_DIR)
set path_count $::env(HOLD_COST_PATHS)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
set stage_database $layout_dir/final.odb
set timing_modes   [list func]
set timing_corners [list SS]
source $flow_dir/scenes.tcl

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  set spef $::env(LAYOUT_SPEF)
} else {
  set spef $layout_dir/final.spef
}
read_spef $spef
read_mode_constraints

# ------------------------------------------------------------------
# Hold cells on the worst setup paths
# ------------------------------------------------------------------

# A hold cell is one that a hold repair added, as its mark in the
# database says. Its delay on a setup path is the setup slack that the
# path gives up to it, before any resizing that its removal would allow.
proc hold_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set mark [odb::dbStringProperty_find $inst layout_origin]
  return [expr {$mark ne "NULL" && [$mark getValue] eq "hold"}]
}

set report_file $checks_dir/hold_cost.rpt
set report [open $report_file w]
puts $report "# hold_cost.rpt : hold cells on the $path_count worst setup paths of $stage_database"
puts $report "# func SS with $spef, delays in ps with the OCV derates"
puts $report [format "%-8s %10s %6s %12s  %s" rank slack cells hold_delay endpoint]

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $path_count} {
  error "hold_cost: [llength $paths] setup paths found, fewer than $path_count"
}
set paths [lrange $paths 0 [expr {$path_count - 1}]]
set rank 0
set shared {}
set with_hold 0
set largest 0.0
set worst_path_cost {}
foreach path $paths {
  incr rank
  set slack [expr {[get_property $path slack] * 1.0}]
  set cells 0
  set cost  0.0
  set previous_arrival {}
  set previous_cell {}
  set points [get_property $path points]
  set last [expr {[llength $points] - 1}]
  set index 0
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell    [get_name [get_property $pin instance]]
    set output  [expr {[get_property $pin direction] eq "output"}]
    if {$output && $cell eq $previous_cell && [hold_cell $cell]} {
      incr cells
      set cost [expr {$cost + $arrival - $previous_arrival}]
      # A hold cell whose output net is the endpoint's own pads the hold
      # end at its load pin. Any other stands on a segment of the path
      # that other ends may share.
      if {$index != $last - 1} {
        lappend shared "$cell on the path to [get_full_name [get_property $path endpoint]]"
      }
    }
    set previous_arrival $arrival
    set previous_cell    $cell
    incr index
  }
  if {$cells > 0} {
    incr with_hold
  }
  set largest [expr {max($largest, $cost)}]
  if {$rank == 1} {
    set worst_path_cost $cost
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%-8d %10.1f %6d %12.1f  %s" $rank $slack $cells $cost $endpoint]
}

puts $report ""
foreach item $shared {
  puts $report "miss  hold cell $item, not at the end's load pin"
}
puts $report [format "figures paths %d with_hold_cells %d worst_path_hold_delay_ps %.1f largest_hold_delay_ps %.1f" \
  [llength $paths] $with_hold $worst_path_cost $largest]
puts $report "result  [expr {[llength $shared] ? {FAIL} : {PASS}}]  hold-cost"
close $report
puts "hold_cost: [llength $paths] paths, $with_hold with hold cells, [llength $shared] away from the end's load pin, largest hold delay [format %.1f $largest] ps"
if {[llength $shared] > 0} {
  exit 1
}
