# ==================================================================
# floorplan.tcl : outline, macros, pins and taps
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $tech_dir/tech.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design enargite_enc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------

# Synthesis may write the hierarchical name with a dot, a slash or an
# underscore, and escaped, so the names are compared without escapes.
# The table's macro sits one level deeper, in u_table.u_ram.
foreach {unit master_name orientation} $macro_slots {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^${unit}\[./_\](\[^./\]+\[./_\])?u_macro\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances match ${unit}.u_macro, expected one"
  }
  set inst   [lindex $found 0]
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    error "floorplan: ${unit}.u_macro is [$master getName], expected $master_name"
  }
  set macro($unit)  $inst
  set orient($unit) [dict get {N R0 FN MY} $orientation]
  set width($unit)  [expr {double([$master getWidth]) / $dbu}]
  set height($unit) [expr {double([$master getHeight]) / $dbu}]
}

# No macro left out
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength [array names macro]]} {
  error "floorplan: the netlist holds $macro_count macros, the slots name [llength [array names macro]]"
}

# ------------------------------------------------------------------
# Fixed outline
# ------------------------------------------------------------------

# Smallest core around the slots
set left_column  [expr {max($width(u_hist0), $width(u_leaf), $width(u_pkg0))}]
set right_column [expr {max($width(u_hist1), $width(u_pkg1), $width(u_merge))}]
set min_width [expr {$width(u_symbuf0) + $channel_symbuf_min + $left_column + $channel_center \
                     + $right_column + $channel_table_min + $width(u_table) \
                     + $channel_symbuf_min + $width(u_symbuf1)}]

set lower_west [expr {$height(u_leaf) + $stack_gap + $height(u_pkg0)}]
set lower_east [expr {$height(u_pkg1) + $stack_gap + $height(u_merge)}]
set upper_base [expr {max($lower_west, $lower_east) + $band_gap}]
set upper_top  [expr {$upper_base + max($height(u_hist0), $height(u_hist1), $height(u_table))}]
set min_height [expr {max($upper_top + $north_band_min, $height(u_symbuf0), $height(u_symbuf1))}]

# Settings against each other, the grid and the slots
set outline_faults {}
foreach {die core axis} [list $die_width $core_width x $die_height $core_height y] {
  if {abs($die - $core - 2 * $core_margin) > 1e-6} {
    lappend outline_faults "die $axis $die is not core $core plus twice the margin $core_margin"
  }
}
foreach {value step axis} [list $core_width $core_step_x x $core_height $core_step_y y] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    lappend outline_faults "core $axis $value is off the $step um grid"
  }
}
if {$core_width < $min_width - 1e-6 || $core_height < $min_height - 1e-6} {
  lappend outline_faults [format "core %.3f x %.3f um is smaller than the slots need, %.3f x %.3f um" \
                            $core_width $core_height $min_width $min_height]
}
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect < $core_aspect_min || $aspect > $core_aspect_max} {
  lappend outline_faults [format "core aspect %.3f outside %s to %s" $aspect $core_aspect_min $core_aspect_max]
}
if {[llength $outline_faults] > 0} {
  error "floorplan: [join $outline_faults {; }]"
}

# Die and core
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $core_site
source $::env(LAYOUT_TRACKS)

# The database must hold the settings' outline exactly, since the
# sign-off goals and the macro slots count from it.
set die  [$block getDieArea]
set core [$block getCoreArea]
set expected [list die [list 0 0 $die_width $die_height] \
                   core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]]
foreach {name box} [list die $die core $core] {
  set built [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value [dict get $expected $name] {expr {round($value * $dbu)}}]
  if {$built ne $wanted} {
    error "floorplan: the $name is [lmap value $built {expr {double($value) / $dbu}}] um, the settings give [lmap value $wanted {expr {double($value) / $dbu}}] um"
  }
}

# Starting utilization
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
        $cell_area $macro_area $core_width $core_height $aspect [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Macro slots
# ------------------------------------------------------------------

# Width beyond the minimum widens the symbol buffer channels and the
# code pass gap alike. Height beyond the minimum goes to the north band.
set spare         [expr {($core_width - $min_width) / 3.0}]
set channel_west  [expr {$channel_symbuf_min + $spare}]
set channel_table [expr {$channel_table_min + $spare}]

# Columns
set x0 $core_margin
set y0 $core_margin
set left_east  [expr {$x0 + $width(u_symbuf0) + $channel_west + $left_column}]
set right_west [expr {$left_east + $channel_center}]
set table_west [expr {$right_west + $right_column + $channel_table}]

# Slot corners
set slot(u_symbuf0) [list $x0 $y0]
set slot(u_symbuf1) [list [expr {$x0 + $core_width - $width(u_symbuf1)}] $y0]
set slot(u_leaf)    [list [expr {$left_east - $width(u_leaf)}] $y0]
set slot(u_pkg0)    [list [expr {$left_east - $width(u_pkg0)}] [expr {$y0 + $height(u_leaf) + $stack_gap}]]
set slot(u_pkg1)    [list $right_west $y0]
set slot(u_merge)   [list $right_west [expr {$y0 + $height(u_pkg1) + $stack_gap}]]
set slot(u_hist0)   [list [expr {$left_east - $width(u_hist0)}] [expr {$y0 + $upper_base}]]
set slot(u_hist1)   [list $right_west [expr {$y0 + $upper_base}]]
set slot(u_table)   [list $table_west [expr {$y0 + $upper_base}]]

# Grid snap, x down and y up
foreach unit [array names macro] {
  lassign $slot($unit) x y
  set x [expr {floor($x / $macro_step_x + 1e-6) * $macro_step_x}]
  set y [expr {ceil($y / $macro_step_y - 1e-6) * $macro_step_y}]
  place_macro -macro_name [$macro($unit) getName] -location [list $x $y] -orientation $orient($unit) -exact
  $macro($unit) setPlacementStatus FIRM
  puts [format "floorplan: %-10s %-18s %-3s at %8.3f %8.3f" $unit [[$macro($unit) getMaster] getName] \
          [dict get {R0 N MY FN} $orient($unit)] $x $y]
}

# ------------------------------------------------------------------
# Hold buffer room
# ------------------------------------------------------------------

foreach unit [array names macro] {
  set box [$macro($unit) getBBox]
  set x1  [expr {double([$box xMin]) / $dbu}]
  set x2  [expr {double([$box xMax]) / $dbu}]
  set y1  [expr {double([$box yMin]) / $dbu}]
  set y2  [expr {double([$box yMax]) / $dbu}]
  if {$orient($unit) eq "R0"} {
    set region [list [expr {$x1 - $macro_halo - $hold_room_depth}] $y1 [expr {$x1 - $macro_halo}] $y2]
  } else {
    set region [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $hold_room_depth}] $y2]
  }
  create_blockage -region $region -max_density $hold_room_density
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc expand_ports {groups} {
  set names {}
  foreach {name width} $groups {
    if {$width == 1} {
      lappend names $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
  }
  return $names
}

# Port lists
set north_in  [expand_ports $north_in_pins]
set north_out [expand_ports $north_out_pins]
set west      [expand_ports $west_pins]

# Bus bits may come escaped from synthesis, so ports are looked up by
# their names without escapes.
set listed [concat $north_in $north_out $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port([string map {\\ {}} [$bterm getName]]) [$bterm getName]
}
foreach name [array names port] {
  if {[lsearch -exact $listed $name] < 0} {
    error "floorplan: port $name has no place in the pin order"
  }
}
foreach name $listed {
  if {![info exists port($name)]} {
    error "floorplan: port $name of the pin order is not in the netlist"
  }
}

# Track grids
set north_layer [[ord::get_db_tech] findLayer $north_pin_layer]
set west_layer  [[ord::get_db_tech] findLayer $west_pin_layer]
set north_track [[$block findTrackGrid $north_layer] getGridX]
set west_track  [[$block findTrackGrid $west_layer] getGridY]

proc on_track {value grid dbu} {
  set origin [lindex $grid 0]
  set step   [expr {[lindex $grid 1] - $origin}]
  return [expr {($origin + round(($value * $dbu - $origin) / $step) * $step) / double($dbu)}]
}

# North edge, each group centred on its share of the width unless the
# settings give its first pin
set in_start  [expr {$x0 + $north_in_centre * $core_width - ([llength $north_in] - 1) * $pin_pitch / 2.0}]
set out_start [expr {$x0 + $north_out_centre * $core_width - ([llength $north_out] - 1) * $pin_pitch / 2.0}]
if {[info exists north_in_start]} {
  set in_start  $north_in_start
  set out_start $north_out_start
}
set in_end    [expr {$in_start + ([llength $north_in] - 1) * $pin_pitch}]
set out_end   [expr {$out_start + ([llength $north_out] - 1) * $pin_pitch}]
if {$in_start < $x0 || $in_end + $pin_pitch > $out_start || $out_end > $x0 + $core_width} {
  error "floorplan: the north pins do not fit, intake [format %.1f-%.1f $in_start $in_end], output [format %.1f-%.1f $out_start $out_end] um"
}

set pin_width [expr {double([$north_layer getWidth]) / $dbu}]
foreach {names start} [list $north_in $in_start $north_out $out_start] {
  foreach name $names {
    set x [on_track $start $north_track $dbu]
    place_pin -pin_name $port($name) -layer $north_pin_layer -location [list $x $die_height] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
}

# West edge
set west_floor [expr {$y0 + $height(u_symbuf0) + $macro_halo}]
set west_top   [expr {$y0 + $core_height - $west_pin_top_gap}]
set west_pitch [expr {min($pin_pitch, ($west_top - $west_floor) / ([llength $west] - 1))}]
if {$west_pitch < 4 * ([lindex $west_track 1] - [lindex $west_track 0]) / double($dbu)} {
  error "floorplan: [llength $west] west pins do not fit above u_symbuf0"
}
set y $west_top
set pin_width [expr {double([$west_layer getWidth]) / $dbu}]
foreach name $west {
  place_pin -pin_name $port($name) -layer $west_pin_layer -location [list 0 [on_track $y $west_track $dbu]] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
  -distance          $tap_distance \
  -tapcell_master    $tap_master \
  -endcap_master     $tap_master \
  -halo_width_x      $macro_halo \
  -halo_width_y      $macro_halo

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
