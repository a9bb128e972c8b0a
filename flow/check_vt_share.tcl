# ==================================================================
# check_vt_share.tcl : SLVT share of the final layout
# ==================================================================

set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set checks_dir $::env(LAYOUT_CHECKS_DIR)
source $tech_dir/settings.tcl

set database $layout_dir/final.odb
read_db $database

# ------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------

# Fill, decap and taps are left out. Every other cell must carry one of
# the kit's three suffixes, so that none is left uncounted.
set flavours [dict create L LVT R RVT SL SLVT]
set counts   [dict create LVT 0 RVT 0 SLVT 0]
set total    0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set cell   [$master getName]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $cell]} {
    continue
  }
  if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
    lappend unknown "[$inst getName] $cell $type"
    continue
  }
  dict incr counts [dict get $flavours $suffix]
  incr total
}
if {$total == 0} {
  error "check_vt_share: $database holds no standard cells"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set share  [expr {double([dict get $counts SLVT]) / $total}]
set passed [expr {$share <= $slvt_max_share && [llength $unknown] == 0}]

set report_file $checks_dir/vt_share.rpt
set report [open $report_file w]
puts $report "# vt_share.rpt : threshold-voltage split of $database, written by check_vt_share.tcl"
puts $report "# Standard cells without fill, decap and taps"
dict for {flavour count} $counts {
  puts $report [format "cells_%-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "cells_all   %7d" $total]
puts $report [format "slvt_limit           %5.1f%%" [expr {100.0 * $slvt_max_share}]]
foreach entry [lrange $unknown 0 19] {
  puts $report "unclassified  $entry"
}
if {$passed} {
  puts $report [format "result  pass  SLVT %.1f%% <= %.1f%%" [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
} elseif {[llength $unknown] > 0} {
  puts $report "result  FAIL  [llength $unknown] cells of no known threshold voltage"
} else {
  puts $report [format "result  FAIL  SLVT %.1f%% > %.1f%%" [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
}
close $report
puts "wrote $report_file"

if {!$passed} {
  exit 1
}
