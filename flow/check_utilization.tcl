# ==================================================================
# check_utilization.tcl : outline and utilization of the final layout
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set checks_dir $::env(LAYOUT_CHECKS_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/check_settings.tcl

set database $layout_dir/final.odb
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------
# Final outline
# ------------------------------------------------------------------

set die_outline [$block getDieAreaPolygon]
set die         [$die_outline getEnclosingRect]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set die_aspect  [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {![$die_outline isRect]} {
  lappend failures "final outline is not a rectangle: [$die_outline getPoints]"
}
if {$die_aspect < $target_aspect_min - $target_aspect_tolerance || $die_aspect > $target_aspect_max + $target_aspect_tolerance} {
  lappend failures [format "final aspect %.3f outside %.1f to %.1f" $die_aspect $target_aspect_min $target_aspect_max]
}

set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# ------------------------------------------------------------------
# Final areas
# ------------------------------------------------------------------

# Each macro's keep-out is its outline grown by the halo and cut to the
# core. Neighbouring keep-outs can touch, so their union is measured.
set halo       [expr {round($macro_halo * $dbu)}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set keepouts   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set edges_x [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set edges_y [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set keepout_area 0.0
for {set i 1} {$i < [llength $edges_x]} {incr i} {
  set x1 [lindex $edges_x [expr {$i - 1}]]
  set x2 [lindex $edges_x $i]
  for {set j 1} {$j < [llength $edges_y]} {incr j} {
    set y1 [lindex $edges_y [expr {$j - 1}]]
    set y2 [lindex $edges_y $j]
    foreach box $keepouts {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $x2 <= $bx2 && $by1 <= $y1 && $y2 <= $by2} {
        set keepout_area [expr {$keepout_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
        break
      }
    }
  }
}

set core_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set cell_utilization [expr {$cell_area / ($core_area - $keepout_area)}]

# ------------------------------------------------------------------
# Floorplan outline and starting utilization
# ------------------------------------------------------------------

set floorplan_def $layout_dir/floorplan.def
set channel [open $floorplan_def]
set text [read $channel]
close $channel

if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
  error "check_utilization: $floorplan_def has no UNITS line"
}
if {![regexp -line {^DIEAREA (.*);} $text -> die_text]} {
  error "check_utilization: $floorplan_def has no DIEAREA"
}
set points [lmap {all x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_text] {list $x $y}]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] < 2} {
  error "check_utilization: cannot read the DIEAREA of $floorplan_def: $die_text"
}
set floorplan_rectangle [expr {[llength $xs] == 2 && [llength $ys] == 2 && [llength $points] in {2 4}}]
set floorplan_width  [expr {double([lindex $xs end] - [lindex $xs 0]) / $def_dbu}]
set floorplan_height [expr {double([lindex $ys end] - [lindex $ys 0]) / $def_dbu}]
set floorplan_aspect [expr {max($floorplan_width, $floorplan_height) / min($floorplan_width, $floorplan_height)}]
if {!$floorplan_rectangle} {
  lappend failures "floorplan outline is not a rectangle: $die_text"
}
if {$floorplan_aspect < $target_aspect_min - $target_aspect_tolerance || $floorplan_aspect > $target_aspect_max + $target_aspect_tolerance} {
  lappend failures [format "floorplan aspect %.3f outside %.1f to %.1f" $floorplan_aspect $target_aspect_min $target_aspect_max]
}

# The core is the extent of the rows.
set row_pattern {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)}
set rows [regexp -all -inline -line $row_pattern $text]
if {[llength $rows] == 0} {
  error "check_utilization: $floorplan_def has no rows"
}
set row_x1 {}
set row_y1 {}
set row_x2 {}
set row_y2 {}
foreach {all site_name x y count_x count_y step_x step_y} $rows {
  set site NULL
  foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  if {$site eq "NULL"} {
    error "check_utilization: site $site_name of $floorplan_def is in no library"
  }
  set site_width  [expr {double([$site getWidth]) * $def_dbu / $dbu}]
  set site_height [expr {double([$site getHeight]) * $def_dbu / $dbu}]
  lappend row_x1 $x
  lappend row_y1 $y
  lappend row_x2 [expr {$x + ($count_x - 1) * $step_x + $site_width}]
  lappend row_y2 [expr {$y + ($count_y - 1) * $step_y + $site_height}]
}
set floorplan_core_width  [expr {([tcl::mathfunc::max {*}$row_x2] - [tcl::mathfunc::min {*}$row_x1]) / $def_dbu}]
set floorplan_core_height [expr {([tcl::mathfunc::max {*}$row_y2] - [tcl::mathfunc::min {*}$row_y1]) / $def_dbu}]
set floorplan_core_area   [expr {$floorplan_core_width * $floorplan_core_height}]

# Taps are left out, as when the floorplan sized the core.
if {![regexp {\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS} $text -> declared components]} {
  error "check_utilization: $floorplan_def has no COMPONENTS section"
}
set entries [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components]
if {[llength $entries] / 3 != $declared} {
  error "check_utilization: read [expr {[llength $entries] / 3}] of the $declared components of $floorplan_def"
}
set floorplan_cell_area  0.0
set floorplan_macro_area 0.0
foreach {all name master_name} $entries {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "check_utilization: master $master_name of $name is in no library"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set floorplan_macro_area [expr {$floorplan_macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set floorplan_cell_area [expr {$floorplan_cell_area + $area}]
  }
}
set floorplan_utilization [expr {($floorplan_cell_area + $floorplan_macro_area) / $floorplan_core_area}]

# The release's outline was sized on the floorplan's cells at the
# starting utilization. A variant's may be sized on the placed cells,
# taps and macros at a target that the make flow passes.
if {[info exists ::env(LAYOUT_UTILIZATION)] && $::env(LAYOUT_UTILIZATION) ne ""} {
  set target_utilization $::env(LAYOUT_UTILIZATION)
}
if {$core_utilization_of eq "placed"} {
  set checked_name        final
  set checked_utilization $core_utilization
} else {
  set checked_name        floorplan
  set checked_utilization $floorplan_utilization
}
if {abs($checked_utilization - $target_utilization) > $target_utilization_band} {
  lappend failures [format "%s utilization %.1f%% outside %.0f +/- %.0f%%" $checked_name [expr {100 * $checked_utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $target_utilization_band}]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report_file $checks_dir/utilization.rpt
set report [open $report_file w]
puts $report "# utilization.rpt : outline and utilization of $database and $floorplan_def, written by check_utilization.tcl"
puts $report [format "%-34s %.3f x %.3f" die_um $die_width $die_height]
puts $report [format "%-34s %.3f" die_aspect $die_aspect]
puts $report [format "%-34s %.3f x %.3f" core_um $core_width $core_height]
puts $report [format "%-34s %.1f" core_area_um2 $core_area]
puts $report [format "%-34s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-34s %.1f" tap_area_um2 $tap_area]
puts $report [format "%-34s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-34s %.1f" macro_keepout_area_um2 $keepout_area]
puts $report [format "%-34s %.1f  (cells, taps and macros over the core)" core_utilization_pct [expr {100 * $core_utilization}]]
puts $report [format "%-34s %.1f  (cells over the core without macros and halos)" cell_utilization_pct [expr {100 * $cell_utilization}]]
puts $report [format "%-34s %.3f x %.3f" floorplan_die_um $floorplan_width $floorplan_height]
puts $report [format "%-34s %.3f" floorplan_aspect $floorplan_aspect]
puts $report [format "%-34s %.3f x %.3f" floorplan_core_um $floorplan_core_width $floorplan_core_height]
puts $report [format "%-34s %.1f  (cells and macros over the core)" floorplan_utilization_pct [expr {100 * $floorplan_utilization}]]
foreach failure $failures {
  puts $report "miss  $failure"
}
if {[llength $failures] == 0} {
  puts $report [format "result  pass  rectangular, aspect %.3f, %s utilization %.1f%%" $die_aspect $checked_name [expr {100 * $checked_utilization}]]
} else {
  puts $report "result  FAIL  outline or starting utilization"
}
close $report
puts "wrote $report_file"

if {[llength $failures] > 0} {
  exit 1
}
