# ==================================================================
# leakage.tcl : leakage power of the final layout at one corner
# ==================================================================

set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set checks_dir $::env(LAYOUT_CHECKS_DIR)
set corner     $::env(LAYOUT_CHECK_CORNER)
source $tech_dir/tech.tcl

# One corner a session, so that no other corner's library answers
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_sdc $::env(LAYOUT_SDC)

# ------------------------------------------------------------------
# Leakage by group
# ------------------------------------------------------------------

# Leakage takes no activity and no parasitics. The macros have a
# typical view only, so their share is the same at every corner.
sta::with_output_to_variable text {
  report_power -digits 6
}
set leakage [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value]} {
    dict set leakage $group [expr {1000.0 * $value}]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $leakage $group]} {
    error "leakage: the power report has no $group row:\n$text"
  }
}
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]

set report [open $checks_dir/leakage_$corner.rpt w]
puts $report "# leakage_$corner.rpt : leakage power at $corner, written by leakage.tcl"
puts $report [format "corner              %s" $corner]
puts $report [format "leakage_mw          %.4f" [dict get $leakage Total]]
puts $report [format "cells_leakage_mw    %.4f" $cells]
puts $report [format "macros_leakage_mw   %.4f  (typical view, estimate)" [dict get $leakage Macro]]
puts $report [format "copies_16_mw        %.2f" [expr {16 * [dict get $leakage Total]}]]
puts $report "result  done  leakage at $corner"
close $report
