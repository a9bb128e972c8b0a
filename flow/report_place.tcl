# ==================================================================
# report_place.tcl : placed loop paths and threshold-voltage share
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/place.odb
read_sdc $::env(LAYOUT_SDC)
source $tech_dir/layer_rc.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock  -layer  M5
estimate_parasitics -placement

set report_file $layout_dir/place_loops.rpt
set report [open $report_file w]
puts $report "# place_loops.rpt : loop paths and Vt share after placement at SS"

# ------------------------------------------------------------------
# Loops that cannot be pipelined
# ------------------------------------------------------------------

# Each loop is named by the registers or macro pins at its two ends.
set loops [list \
  move_to_front  [get_cells u_intake.recency*]          [get_cells u_intake.recency*] \
  histogram0     [get_cells u_hist0.u_macro]           [get_pins u_hist0.u_macro/wd_in*] \
  histogram1     [get_cells u_hist1.u_macro]           [get_pins u_hist1.u_macro/wd_in*] \
  merge          [get_cells u_sorter.u_merge.u_stream_*] [get_cells u_sorter.u_merge.u_stream_*] \
]

foreach {name from to} $loops {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "report_place: loop $name matches no object"
  }
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "report_place: loop $name has no timed path"
  }
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $report [format "loop %-14s slack_ps %8.1f  %s -> %s" $name $slack $start $end]
}

# ------------------------------------------------------------------
# Threshold-voltage share
# ------------------------------------------------------------------

set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell [$master getName]
  if {[string match *_ASAP7_75t_SL $cell]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $cell]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $cell]} {
    dict incr counts RVT
  }
  incr total
}
dict for {vt count} $counts {
  puts $report [format "cells_%-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "cells_all  %6d" $total]
close $report
puts "wrote $report_file"
