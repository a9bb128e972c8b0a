# ==================================================================
# finish.tcl : fill, final database, netlist and timing
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/stage_reports.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

set ::clock_tree_built 1
set stage_database $layout_dir/eco.odb
source $flow_dir/scenes.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Every gap in the rows is filled, beside the taps, which stay.
set taps_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps_before
  }
}

filler_placement $fill_cells
global_connect
check_placement

set taps_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps_after
  }
}
if {$taps_after != $taps_before} {
  error "finish: $taps_before taps before fill, $taps_after after"
}

# Rows left with a gap. A macro counts with its halo, which stays free
# of cells and fill alike.
set dbu        [$block getDbUnitsPerMicron]
set halo       [expr {round($macro_halo * $dbu)}]
set rows       [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base   [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set box [$row getBBox]
  set row_index [expr {([$box yMin] - $row_base) / $row_height}]
  set row_extent($row_index) [list [$box xMin] [$box xMax]]
  set row_spans($row_index) {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[[$inst getMaster] isBlock]} {
    lassign [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] x1 y1 x2 y2
  }
  set first [expr {int(floor(double($y1 - $row_base) / $row_height))}]
  set last  [expr {int(ceil(double($y2 - $row_base) / $row_height)) - 1}]
  for {set row_index $first} {$row_index <= $last} {incr row_index} {
    if {[info exists row_spans($row_index)]} {
      lappend row_spans($row_index) [list $x1 $x2]
    }
  }
}
set gaps 0
foreach row_index [array names row_extent] {
  lassign $row_extent($row_index) edge row_end
  foreach span [lsort -integer -index 0 $row_spans($row_index)] {
    lassign $span x1 x2
    if {$x1 - $edge >= $site_width} {
      incr gaps
    }
    set edge [expr {max($edge, $x2)}]
  }
  if {$row_end - $edge >= $site_width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "finish: $gaps gaps of a site or more are left in the rows after fill"
}
puts "finish: every row is filled"

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

# ------------------------------------------------------------------
# Timing at SS and FF
# ------------------------------------------------------------------

# Parasitics come from a SPEF given to the stage, or else from the
# final DEF. On layout L4 the router's own extraction read 9.3% more
# capacitance than sign-off's from the same rules and via resistances,
# so the DEF is extracted by the open timer, whose engine sign-off runs.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  set spef $::env(LAYOUT_SPEF)
} else {
  set spef $layout_dir/final.spef
  set log  $layout_dir/final_extract.log
  set ::env(LAYOUT_EXTRACT_DEF)  $layout_dir/final.def
  set ::env(LAYOUT_EXTRACT_SPEF) $spef
  file delete -force $spef
  if {[catch {exec $::env(LAYOUT_EXTRACTOR) -no_splash -no_init -threads $::env(LAYOUT_THREADS) \
                -exit $flow_dir/extract.tcl < /dev/null >& $log} message]} {
    error "finish: extraction of the final DEF failed, see $log: $message"
  }
}
if {![file isfile $spef] || [file size $spef] == 0} {
  error "finish: no parasitics in $spef"
}
read_spef $spef
read_mode_constraints

# A net without wires has no parasitics, nor has an output on no net,
# such as a spare cell's, and every other driver must find its net in
# the file.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set open_outputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "finish: cannot read the parasitic annotation of $spef: $annotation"
}
if {$unannotated > $unrouted + $open_outputs || $partial > 0} {
  error "finish: $unannotated drivers without and $partial with partial parasitics from $spef, $unrouted nets unrouted, $open_outputs outputs open"
}

write_stage_summary $layout_dir/final_timing.rpt finish 0
write_clock_report  $layout_dir/final_clock.rpt finish
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack > $layout_dir/final_paths_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack >> $layout_dir/final_paths_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/final_electrical.rpt
report_wire_length -summary -detailed_route > $layout_dir/final_wires.rpt
