# ==================================================================
# check_clock_tree.tcl : skew, insertion delay and clock slew
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set checks_dir $::env(LAYOUT_CHECKS_DIR)
set mode       $::env(LAYOUT_CHECK_MODE)
set corner     $::env(LAYOUT_CHECK_CORNER)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/check_settings.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Clock-path transition limits
# ------------------------------------------------------------------

# The timer has no query for a clock-path transition limit, so each one
# is recorded as the constraints set it.
set clock_slew_limits [dict create]
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  constraints_set_max_transition {*}$args
  if {"-clock_path" ni $args} {
    return
  }
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] != 2} {
    error "check_clock_tree: cannot read set_max_transition $args"
  }
  lassign $words limit objects
  set edges [lmap edge [lsearch -all -inline -regexp $args {^-(rise|fall)$}] {string range $edge 1 end}]
  if {$edges eq {}} {
    set edges {rise fall}
  }
  foreach clock [get_clocks $objects] {
    foreach edge $edges {
      dict set ::clock_slew_limits [get_name $clock] $edge $limit
    }
  }
}

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

# One scene a session, so that each pin's arrival and slew belong to
# this mode and corner alone.
set ::clock_tree_built 1
set stage_database $layout_dir/final.odb
set timing_modes   [list $mode]
set timing_corners [list $corner]
source $flow_dir/scenes.tcl

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  set spef $::env(LAYOUT_SPEF)
} else {
  set spef $layout_dir/final.spef
}
read_spef $spef
read_mode_constraints
unset_timing_derate

set scene    ${mode}_$corner
set failures {}
set report_file $checks_dir/clock_tree_$scene.rpt
set report [open $report_file w]
puts $report "# [file tail $report_file] : clock tree of $stage_database with $spef, written by check_clock_tree.tcl"
puts $report "# Scene $scene, delays in ps without the OCV derates, rising clock edge"

# ------------------------------------------------------------------
# Insertion delay and register skew
# ------------------------------------------------------------------

# The register skew is judged over every register clock pin, latches
# included. The flops alone are listed as well, because the lockup
# latches of the scan chains sit apart from the tree's other sinks. The
# SRAM clock pins are reported apart and are not judged.
proc latency_line {label pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "check_clock_tree: no clock arrival at [get_full_name $pin]"
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  lassign [lindex $values 0] low low_pin
  lassign [lindex $values end] high high_pin
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  puts $::report [format "%-22s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f  (%s .. %s)" \
    $label [llength $values] $low $mean $high [expr {$high - $low}] $low_pin $high_pin]
  return [expr {$high - $low}]
}

if {$mode eq $skew_mode} {
  puts $report "\n## Insertion delay"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set registers {}
    set memories  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        lappend memories $pin
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      error "check_clock_tree: clock $clock reaches no register"
    }
    set skew [latency_line "${clock}_registers" $registers]
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
        lappend flops $pin
      }
    }
    if {[llength $flops] < [llength $registers]} {
      latency_line "${clock}_flops" $flops
    }
    if {[llength $memories] > 0} {
      latency_line "${clock}_srams" $memories
    }
    if {$skew > $register_skew_limit_ps} {
      lappend failures [format "%s register skew %.1f ps > %s ps" $clock $skew $register_skew_limit_ps]
    }
  }
  puts $report "register_skew_limit_ps $register_skew_limit_ps"
}

# ------------------------------------------------------------------
# Slew at every clock tree pin
# ------------------------------------------------------------------

# Every pin on a clock net is read: the source port, buffer and gate
# inputs and outputs, and register and SRAM clock pins.
set tree_pins {}
foreach clock [all_clocks] {
  lappend tree_pins {*}[get_property $clock sources]
}
foreach net [sta::find_all_clk_nets] {
  lappend tree_pins {*}[get_pins -of_objects $net]
}

set worst [dict create]
set over 0
foreach pin $tree_pins {
  set name [get_full_name $pin]
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      error "check_clock_tree: no $edge slew at $name"
    }
    foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $name $edge]
      }
      if {[dict exists $clock_slew_limits $clock $edge]} {
        set limit [dict get $clock_slew_limits $clock $edge]
        if {$slew > $limit} {
          incr over
          if {$over <= 10} {
            lappend failures [format "%s %s slew %.1f ps > %s ps at %s" $clock $edge $slew $limit $name]
          }
        }
      }
    }
  }
}
if {[dict size $worst] == 0} {
  error "check_clock_tree: no clock tree pin found"
}

puts $report "\n## Clock slew, [llength [lsort -unique $tree_pins]] pins"
foreach clock [lsort [dict keys $worst]] {
  lassign [dict get $worst $clock] slew name edge
  if {[dict exists $clock_slew_limits $clock]} {
    set limit "limit [dict get $clock_slew_limits $clock]"
  } else {
    set limit "no clock-path limit is set by the constraints"
  }
  puts $report [format "%-22s worst %6.1f  %-4s at %s  (%s)" ${clock}_slew $slew $edge $name $limit]
}
if {$over > 10} {
  lappend failures "[expr {$over - 10}] more pin slews over their limit"
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

puts $report ""
foreach failure $failures {
  puts $report "miss  $failure"
}
if {[llength $failures] == 0} {
  puts $report "result  pass  $scene"
} else {
  puts $report "result  FAIL  $scene"
}
close $report
puts "wrote $report_file"

if {[llength $failures] > 0} {
  exit 1
}
