# ==================================================================
# stage_reports.tcl : cell origins, timing and clock summaries
# ==================================================================

# ------------------------------------------------------------------
# Cell origins
# ------------------------------------------------------------------

# Cells added by a step are marked in the database with their origin, so
# that later stages can still count clock tree and hold cells apart.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc mark_new_instances {before origin} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      odb::dbStringProperty_create $inst layout_origin $origin
      incr count
    }
  }
  return $count
}

proc cell_counts {} {
  set counts [dict create logic 0 repair 0 hold 0 clock_tree 0 macro 0 physical 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set mark   [odb::dbStringProperty_find $inst layout_origin]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[$master getType] ne "CORE"} {
      dict incr counts physical
    } elseif {$mark ne "NULL"} {
      dict incr counts [$mark getValue]
    } else {
      dict incr counts logic
    }
  }
  return $counts
}

# ------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------

# Setup at the setup scene with and without the stage margin, hold at
# every scene, and the cells by origin.
proc write_stage_summary {file stage margin_ps} {
  set report [open $file w]
  puts $report "# [file tail $file] : $stage timing and cells, written by $stage.tcl"
  set wns [sta::worst_slack -max -scene $::setup_scene]
  set tns [sta::total_negative_slack -max -scene $::setup_scene]
  puts $report [format "%-26s %s" margin_ps $margin_ps]
  puts $report [format "%-26s %.1f" setup_wns_ps_$::setup_scene $wns]
  puts $report [format "%-26s %.1f" setup_tns_ps_$::setup_scene $tns]
  puts $report [format "%-26s %.1f" setup_wns_with_margin_ps [expr {$wns - $margin_ps}]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $report [format "%-26s %.1f" hold_wns_ps_$scene [sta::worst_slack -min -scene $scene]]
  }
  dict for {kind count} [cell_counts] {
    puts $report [format "%-26s %d" cells_$kind $count]
  }
  close $report
}

# Skew and insertion delay of each clock at every scene
proc write_clock_report {file stage} {
  set report [open $file w]
  puts $report "# [file tail $file] : clock skew and latency after $stage, written by $stage.tcl"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $report "\n## $scene"
    with_output_to_variable text [list report_clock_skew -setup -scenes $scene -digits 1]
    puts $report $text
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    puts $report $text
  }
  close $report
}
