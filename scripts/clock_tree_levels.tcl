# ==================================================================
# clock_tree_levels.tcl : levels, leaves and sinks of a clock tree
# ==================================================================

set tech_dir    $::env(LAYOUT_TECH_DIR)
set database    $::env(CLOCK_TREE_DATABASE)
set report_file $::env(CLOCK_TREE_REPORT)
set port_name   core_clk
if {[info exists ::env(CLOCK_TREE_PORT)]} {
  set port_name $::env(CLOCK_TREE_PORT)
}
source $tech_dir/tech.tcl
set_thread_count 4

# ------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------

# The cells are only classified here, so one corner is enough.
foreach lib [concat $cell_libs(TT) $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# Role of an input pin on a clock net, looked up once per cell pin
proc pin_role {iterm} {
  global pin_roles
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set key    "[$master getName]/[[$iterm getMTerm] getName]"
  if {[info exists pin_roles($key)]} {
    return $pin_roles($key)
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set pin      [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[$master isBlock]} {
    set role macro
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    set role buffer
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    set role buffer
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
    set role gate
  } elseif {$pin ne "" && [get_property $pin is_register_clock]} {
    set role register
  } else {
    set role other
  }
  set pin_roles($key) $role
  return $role
}

proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  return [$wire getLength]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Largest Manhattan distance between two points, from the rotated axes
proc diameter {points} {
  set sums  [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set diffs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  return [expr {max([tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums], \
                    [tcl::mathfunc::max {*}$diffs] - [tcl::mathfunc::min {*}$diffs])}]
}

proc summary {values {scale 1}} {
  if {[llength $values] == 0} {
    return "none"
  }
  set sorted [lsort -real $values]
  set total  [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$sorted]]
  set count  [llength $sorted]
  return [format "min %.1f  median %.1f  mean %.1f  max %.1f" \
    [expr {[lindex $sorted 0] / $scale}] [expr {[lindex $sorted [expr {$count / 2}]] / $scale}] \
    [expr {$total / $count / $scale}] [expr {[lindex $sorted end] / $scale}]]
}

# ------------------------------------------------------------------
# Tree from the clock port
# ------------------------------------------------------------------

set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_tree_levels: no port $port_name with a net in $database"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_xy  [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Every net of the tree gets its level (0 at the port), its driver and
# its loads. A buffer or clock gate on a net is a cell of the tree at
# the next level, and its output net is followed.
set port_net  [$port getNet]
set queue     [list [list $port_net 0 $port_name $port_xy {}]]
set tree_nets {}
set registers {}
set gates     {}
set macros    {}
set others    {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level driver driver_xy path
  set queue [lrange $queue 1 end]
  set name  [$net getName]
  if {[info exists net_level($name)]} {
    error "clock_tree_levels: net $name reached twice"
  }
  lappend tree_nets $name
  set net_level($name)  $level
  set net_driver($name) $driver
  set net_source($name) $driver_xy
  set net_path($name)   $path
  set net_wire($name)   [net_wire $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set role [pin_role $iterm]
    set xy   [pin_xy $iterm]
    lappend loads [list $role [$inst getName] $xy]
    switch -- $role {
      buffer -
      gate {
        set out [output_iterm $inst]
        set cell_level([$inst getName])  [expr {$level + 1}]
        set cell_master([$inst getName]) [[$inst getMaster] getName]
        set cell_role([$inst getName])   $role
        set cell_xy([$inst getName])     $xy
        set cell_input([$inst getName])  $name
        if {$out ne "" && [$out getNet] ne "NULL"} {
          set hop  [expr {[distance $driver_xy $xy]}]
          lappend queue [list [$out getNet] [expr {$level + 1}] [$inst getName] [pin_xy $out] \
                              [concat $path [list [list [$inst getName] $hop]]]]
          set cell_output([$inst getName]) [[$out getNet] getName]
        } else {
          set cell_output([$inst getName]) ""
        }
        if {$role eq "gate"} {
          lappend gates [list [$inst getName] $xy $name]
        }
      }
      register {
        lappend registers [list [$inst getName] $xy $name]
      }
      macro {
        lappend macros [list [$inst getName] $xy $name]
      }
      default {
        lappend others [list "[$inst getName]/[[$iterm getMTerm] getName]" $xy $name]
      }
    }
  }
  set net_loads($name) $loads
}
if {[llength $registers] == 0} {
  error "clock_tree_levels: no register clock pin under $port_name"
}

# ------------------------------------------------------------------
# Net classes
# ------------------------------------------------------------------

# Leaf nets drive register clock pins. Upper nets drive cells of the
# tree alone. Macro nets drive macro clock pins alone.
foreach name $tree_nets {
  set roles [lsort -unique [lmap load $net_loads($name) {lindex $load 0}]]
  if {"register" in $roles} {
    set net_class($name) leaf
  } elseif {$roles eq "macro"} {
    set net_class($name) macro
  } elseif {[llength $roles] > 0 && [llength [lsearch -all -inline -not -regexp $roles {^(buffer|gate)$}]] == 0} {
    set net_class($name) upper
  } else {
    set net_class($name) other
  }
  set points [list $net_source($name)]
  foreach load $net_loads($name) {
    lappend points [lindex $load 2]
  }
  set net_hpwl($name) [span $points]
}
set routed 0
foreach name $tree_nets {
  if {$net_wire($name) >= 0} {
    set routed 1
  }
}

proc wire_text {name} {
  if {$::net_wire($name) < 0} {
    return "-"
  }
  return [um $::net_wire($name)]
}

proc class_nets {class} {
  return [lmap name $::tree_nets {expr {$::net_class($name) eq $class ? $name : [continue]}}]
}

proc total {names array} {
  upvar #0 $array values
  set sum 0
  foreach name $names {
    if {$values($name) > 0} {
      incr sum $values($name)
    }
  }
  return $sum
}

set upper_nets [class_nets upper]
set leaf_nets  [class_nets leaf]
set macro_nets [class_nets macro]
set other_nets [class_nets other]

set report [open $report_file w]
puts $report "# [file tail $report_file] : clock tree of $port_name in $database, written by clock_tree_levels.tcl"
puts $report "# Distances in um, Manhattan. HPWL spans the driver pin and every load pin of a net."
if {$routed} {
  puts $report "# Routed lengths are the nets' wires in the database."
} else {
  puts $report "# The database holds no routed clock wires, so routed lengths stand as -."
}

# ------------------------------------------------------------------
# Outline and macros
# ------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $report "\n## Outline\n"
puts $report [format "%-10s %8s %8s %8s %8s %8s %8s" area x_min y_min x_max y_max width height]
foreach {label box} [list die $die core $core] {
  puts $report [format "%-10s %8s %8s %8s %8s %8s %8s" $label [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [um [$box dx]] [um [$box dy]]]
}

puts $report "\n## Macros\n"
puts $report [format "%-24s %-18s %8s %8s %8s %8s %-6s %s" instance master x_min y_min x_max y_max orient "clock pin (x y)"]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set clock_pin "-"
  foreach macro $macros {
    if {[lindex $macro 0] eq [$inst getName]} {
      set clock_pin "[um [lindex $macro 1 0]] [um [lindex $macro 1 1]] on [lindex $macro 2]"
    }
  }
  puts $report [format "%-24s %-18s %8s %8s %8s %8s %-6s %s" [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] $clock_pin]
}

# ------------------------------------------------------------------
# Port and root
# ------------------------------------------------------------------

set edges [list west [expr {[lindex $port_xy 0] - [$die xMin]}] east [expr {[$die xMax] - [lindex $port_xy 0]}] \
                south [expr {[lindex $port_xy 1] - [$die yMin]}] north [expr {[$die yMax] - [lindex $port_xy 1]}]]
set port_edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
puts $report "\n## Port and root\n"
puts $report [format "%-28s %s" "port" "$port_name at [um [lindex $port_xy 0]] [um [lindex $port_xy 1]], $port_edge edge"]
puts $report [format "%-28s %s" "port net" "HPWL [um $net_hpwl($port_name)], routed [wire_text $port_name]"]
foreach load $net_loads($port_name) {
  lassign $load role inst xy
  set master [expr {[info exists cell_master($inst)] ? $cell_master($inst) : "-"}]
  puts $report [format "%-28s %s" "root $role" "$inst ($master) at [um [lindex $xy 0]] [um [lindex $xy 1]],\
    [um [distance $port_xy $xy]] from the port"]
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

proc centroid {points} {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc median_point {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

set register_points [lmap register $registers {lindex $register 1}]
set leaf_points     [lmap name $leaf_nets {set net_source($name)}]
puts $report "\n## Sinks\n"
puts $report [format "%-28s %d" "register clock pins" [llength $registers]]
puts $report [format "%-28s %d" "clock gate clock pins" [llength $gates]]
puts $report [format "%-28s %d" "macro clock pins" [llength $macros]]
puts $report [format "%-28s %d" "other pins" [llength $others]]
foreach other $others {
  puts $report [format "%-28s %s" "  other" "[lindex $other 0] at [um [lindex $other 1 0]] [um [lindex $other 1 1]]"]
}
foreach {label point} [list "register centroid" [centroid $register_points] \
                            "register median" [median_point $register_points] \
                            "leaf driver centroid" [centroid $leaf_points] \
                            "leaf driver median" [median_point $leaf_points]] {
  puts $report [format "%-28s %s" $label "[um [lindex $point 0]] [um [lindex $point 1]],\
    [um [distance $port_xy $point]] from the port"]
}

puts $report "\nClock gates, their place and what each drives:\n"
puts $report [format "%-34s %-20s %5s %8s %8s %8s %s" gate master level x y regs "leaf nets below"]
foreach gate $gates {
  lassign $gate inst xy input
  set below 0
  set below_registers 0
  foreach name $leaf_nets {
    if {[lsearch -exact -index 0 $net_path($name) $inst] >= 0 || $net_driver($name) eq $inst} {
      incr below
      foreach load $net_loads($name) {
        if {[lindex $load 0] eq "register"} {
          incr below_registers
        }
      }
    }
  }
  puts $report [format "%-34s %-20s %5d %8s %8s %8d %d" $inst $cell_master($inst) $cell_level($inst) \
    [um [lindex $xy 0]] [um [lindex $xy 1]] $below_registers $below]
}

# ------------------------------------------------------------------
# Sink grid
# ------------------------------------------------------------------

set grid_size 8
if {[info exists ::env(CLOCK_TREE_GRID)]} {
  set grid_size $::env(CLOCK_TREE_GRID)
}
set tile_width  [expr {double([$core dx]) / $grid_size}]
set tile_height [expr {double([$core dy]) / $grid_size}]

proc tile_of {xy} {
  global core grid_size tile_width tile_height
  set column [expr {int(([lindex $xy 0] - [$core xMin]) / $tile_width)}]
  set row    [expr {int(([lindex $xy 1] - [$core yMin]) / $tile_height)}]
  set column [expr {min(max($column, 0), $grid_size - 1)}]
  set row    [expr {min(max($row, 0), $grid_size - 1)}]
  return [list $column $row]
}

proc count_grid {points} {
  global grid_size
  for {set row 0} {$row < $grid_size} {incr row} {
    for {set column 0} {$column < $grid_size} {incr column} {
      set counts($column,$row) 0
    }
  }
  foreach point $points {
    lassign [tile_of $point] column row
    incr counts($column,$row)
  }
  return [array get counts]
}

proc write_grid {report title cells_list} {
  global grid_size core tile_width tile_height
  array set cells $cells_list
  puts $report "\n$title\n"
  set header [format "%-16s" "y \\ x"]
  for {set column 0} {$column < $grid_size} {incr column} {
    append header [format " %7s" [um [expr {[$core xMin] + $column * $tile_width}]]]
  }
  puts $report $header
  for {set row [expr {$grid_size - 1}]} {$row >= 0} {incr row -1} {
    set y_low  [um [expr {[$core yMin] + $row * $tile_height}]]
    set y_high [um [expr {[$core yMin] + ($row + 1) * $tile_height}]]
    set line [format "%-16s" "$y_low-$y_high"]
    for {set column 0} {$column < $grid_size} {incr column} {
      append line [format " %7s" $cells($column,$row)]
    }
    puts $report $line
  }
}

# Share of each tile that a macro covers
for {set row 0} {$row < $grid_size} {incr row} {
  for {set column 0} {$column < $grid_size} {incr column} {
    set x_low  [expr {[$core xMin] + $column * $tile_width}]
    set y_low  [expr {[$core yMin] + $row * $tile_height}]
    set x_high [expr {$x_low + $tile_width}]
    set y_high [expr {$y_low + $tile_height}]
    set covered 0.0
    foreach box $macro_boxes {
      lassign $box box_x_low box_y_low box_x_high box_y_high
      set overlap_x [expr {min($x_high, $box_x_high) - max($x_low, $box_x_low)}]
      set overlap_y [expr {min($y_high, $box_y_high) - max($y_low, $box_y_low)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set covered [expr {$covered + $overlap_x * $overlap_y}]
      }
    }
    set macro_cover($column,$row) [format "%.0f%%" [expr {100.0 * $covered / ($tile_width * $tile_height)}]]
  }
}

puts $report "\n## Sink grid\n"
puts $report [format "%d x %d tiles of %s x %s um over the core, north row first, x and y at each tile's low edge" \
  $grid_size $grid_size [um $tile_width] [um $tile_height]]
write_grid $report "Register clock pins per tile:" [count_grid $register_points]
write_grid $report "Clock gate clock pins per tile:" [count_grid [lmap gate $gates {lindex $gate 1}]]
write_grid $report "Leaf drivers per tile:" [count_grid $leaf_points]
write_grid $report "Share of each tile under macros:" [array get macro_cover]

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

set leaf_sinks     {}
set leaf_diameters {}
set leaf_reaches   {}
set leaf_hpwl      {}
set leaf_paths     {}
set leaf_detours   {}
set leaf_rows      {}
set leaf_masters   [dict create]
foreach name $leaf_nets {
  set points {}
  set buffers 0
  foreach load $net_loads($name) {
    if {[lindex $load 0] in {register gate}} {
      lappend points [lindex $load 2]
    } else {
      incr buffers
    }
  }
  set driver $net_driver($name)
  set master [expr {[info exists cell_master($driver)] ? $cell_master($driver) : "port"}]
  dict incr leaf_masters $master
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, [distance $net_source($name) $point])}]
  }
  set path_length 0
  foreach hop $net_path($name) {
    incr path_length [lindex $hop 1]
  }
  set direct [distance $port_xy $net_source($name)]
  lappend leaf_sinks     [llength $points]
  lappend leaf_diameters [diameter $points]
  lappend leaf_reaches   $reach
  lappend leaf_hpwl      $net_hpwl($name)
  lappend leaf_paths     $path_length
  if {$direct > 0} {
    lappend leaf_detours [expr {double($path_length) / $direct}]
  }
  lappend leaf_rows [list $driver $master $net_level($name) $net_source($name) [llength $points] $buffers \
                          [diameter $points] $reach $net_hpwl($name) [wire_text $name] $path_length $direct]
}

puts $report "\n## Leaves\n"
puts $report [format "%-28s %d" "leaf nets" [llength $leaf_nets]]
puts $report [format "%-28s %s" "leaf drivers by cell" [lsort -stride 2 -index 0 $leaf_masters]]
puts $report [format "%-28s %s" "sinks per leaf" [summary $leaf_sinks]]
puts $report [format "%-28s %s" "sink diameter per leaf" [summary $leaf_diameters $dbu]]
puts $report [format "%-28s %s" "driver to farthest sink" [summary $leaf_reaches $dbu]]
puts $report [format "%-28s %s" "leaf net HPWL" [summary $leaf_hpwl $dbu]]
puts $report [format "%-28s %s" "path from port to leaf" [summary $leaf_paths $dbu]]
puts $report [format "%-28s %s" "path over direct distance" [format "mean %.2f  max %.2f" \
  [expr {[::tcl::mathop::+ 0.0 {*}$leaf_detours] / max(1, [llength $leaf_detours])}] [tcl::mathfunc::max 0 {*}$leaf_detours]]]
puts $report [format "%-28s %s um HPWL, %s um routed" "leaf nets in all" [um [total $leaf_nets net_hpwl]] \
  [expr {$routed ? [um [total $leaf_nets net_wire]] : "-"}]]

set bins {16 24 32 40 48 56 64 1000000}
set previous 0
set histogram {}
foreach bin $bins {
  set count [llength [lmap sinks $leaf_sinks {expr {$sinks > $previous && $sinks <= $bin ? 1 : [continue]}}]]
  lappend histogram [expr {$bin == 1000000 ? ">$previous" : "[expr {$previous + 1}]-$bin"}] $count
  set previous $bin
}
puts $report [format "%-28s %s" "leaves by sink count" $histogram]
set bins {10 20 30 40 50 60 80 1000000}
set previous 0
set histogram {}
foreach bin $bins {
  set count [llength [lmap diameter $leaf_diameters {expr {$diameter > $previous * $dbu && $diameter <= $bin * $dbu ? 1 : [continue]}}]]
  lappend histogram [expr {$bin == 1000000 ? ">$previous" : "$previous-$bin"}] $count
  set previous $bin
}
puts $report [format "%-28s %s" "leaves by diameter (um)" $histogram]

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

# Level n holds the cells that n-1 cells separate from the port. The
# nets of a level are those that its cells drive, the port net at 0.
set max_level [tcl::mathfunc::max {*}[lmap name $tree_nets {set net_level($name)}]]
puts $report "\n## Levels\n"
puts $report [format "%5s %6s %6s %6s %6s %6s %-18s %9s %9s %9s %9s" \
  level cells upper leaf macro gates "upper fanout" "upper" "upper" "leaf" "leaf"]
puts $report [format "%5s %6s %6s %6s %6s %6s %-18s %9s %9s %9s %9s" \
  "" "" nets nets nets "" "min/mean/max" HPWL routed HPWL routed]
for {set level 0} {$level <= $max_level} {incr level} {
  set nets [lmap name $tree_nets {expr {$net_level($name) == $level ? $name : [continue]}}]
  set counts [dict create upper 0 leaf 0 macro 0 other 0]
  set fanouts {}
  set upper {}
  set leaf {}
  set level_gates 0
  foreach name $nets {
    dict incr counts $net_class($name)
    if {$net_class($name) eq "upper"} {
      lappend fanouts [llength $net_loads($name)]
      lappend upper $name
    } elseif {$net_class($name) eq "leaf"} {
      lappend leaf $name
    }
    if {[info exists cell_role($net_driver($name))] && $cell_role($net_driver($name)) eq "gate"} {
      incr level_gates
    }
  }
  set cells [expr {$level == 0 ? 0 : [llength [lmap cell [array names cell_level] {expr {$cell_level($cell) == $level ? 1 : [continue]}}]]}]
  set fanout_text "-"
  if {[llength $fanouts] > 0} {
    set fanout_text [format "%d/%.1f/%d" [tcl::mathfunc::min {*}$fanouts] \
      [expr {double([::tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] [tcl::mathfunc::max {*}$fanouts]]
  }
  puts $report [format "%5d %6d %6d %6d %6d %6d %-18s %9s %9s %9s %9s" $level $cells \
    [dict get $counts upper] [dict get $counts leaf] [dict get $counts macro] $level_gates $fanout_text \
    [um [total $upper net_hpwl]] [expr {$routed ? [um [total $upper net_wire]] : "-"}] \
    [um [total $leaf net_hpwl]] [expr {$routed ? [um [total $leaf net_wire]] : "-"}]]
}
puts $report ""
puts $report [format "%-28s %d" "upper nets" [llength $upper_nets]]
puts $report [format "%-28s %s um" "upper nets HPWL" [um [total $upper_nets net_hpwl]]]
puts $report [format "%-28s %s" "upper nets routed" [expr {$routed ? "[um [total $upper_nets net_wire]] um" : "-"}]]
puts $report [format "%-28s %d, %s um HPWL, %s um routed" "macro nets" [llength $macro_nets] \
  [um [total $macro_nets net_hpwl]] [expr {$routed ? [um [total $macro_nets net_wire]] : "-"}]]
puts $report [format "%-28s %d" "other nets" [llength $other_nets]]

set upper_masters [dict create]
foreach name $upper_nets {
  set driver $net_driver($name)
  dict incr upper_masters [expr {[info exists cell_master($driver)] ? $cell_master($driver) : "port"}]
}
puts $report [format "%-28s %s" "upper drivers by cell" [lsort -stride 2 -index 0 $upper_masters]]

# ------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------

# Each net belongs to the nearest clock gate above it, or to the port.
proc subtree_of {name} {
  set owner $::port_name
  foreach hop $::net_path($name) {
    if {$::cell_role([lindex $hop 0]) eq "gate"} {
      set owner [lindex $hop 0]
    }
  }
  return $owner
}

puts $report "\n## Subtrees\n"
puts $report [format "%-32s %6s %6s %6s %6s %-30s %6s %9s %9s" \
  subtree sinks leaves "sinks" "diam" "leaf drivers by cell" upper "upper" "upper"]
puts $report [format "%-32s %6s %6s %6s %6s %-30s %6s %9s %9s" \
  "" "" "" "/leaf" "mean" "" nets HPWL routed]
set owners [concat [list $port_name] [lmap gate $gates {lindex $gate 0}]]
foreach owner $owners {
  set leaves [lmap row $leaf_rows {expr {[subtree_of [set ::cell_output([lindex $row 0])]] eq $owner ? $row : [continue]}}]
  set upper  [lmap name $upper_nets {expr {[subtree_of $name] eq $owner ? $name : [continue]}}]
  set sinks  [::tcl::mathop::+ 0 {*}[lmap row $leaves {lindex $row 4}]]
  set diameters [lmap row $leaves {lindex $row 6}]
  set masters [dict create]
  foreach row $leaves {
    dict incr masters [regsub {_ASAP7_75t_.*} [lindex $row 1] ""]
  }
  set count [llength $leaves]
  puts $report [format "%-32s %6d %6d %6s %6s %-30s %6d %9s %9s" $owner $sinks $count \
    [expr {$count ? [format %.1f [expr {double($sinks) / $count}]] : "-"}] \
    [expr {$count ? [um [expr {[::tcl::mathop::+ 0 {*}$diameters] / $count}]] : "-"}] \
    [lsort -stride 2 -index 0 $masters] [llength $upper] [um [total $upper net_hpwl]] \
    [expr {$routed ? [um [total $upper net_wire]] : "-"}]]
}

# ------------------------------------------------------------------
# Upper nets
# ------------------------------------------------------------------

set by_length [lsort -integer -decreasing -index 1 \
  [lmap name $upper_nets {list $name [expr {$routed && $net_wire($name) >= 0 ? $net_wire($name) : $net_hpwl($name)}]}]]
puts $report "\n## Upper nets, longest first\n"
puts $report [format "%-28s %-28s %-20s %5s %15s %7s %8s %8s %8s" net driver cell level "driver (x y)" loads HPWL routed reach]
foreach entry $by_length {
  set name [lindex $entry 0]
  set driver $net_driver($name)
  set master [expr {[info exists cell_master($driver)] ? $cell_master($driver) : "port"}]
  set reach 0
  foreach load $net_loads($name) {
    set reach [expr {max($reach, [distance $net_source($name) [lindex $load 2]])}]
  }
  puts $report [format "%-28s %-28s %-20s %5d %15s %7d %8s %8s %8s" $name $driver $master $net_level($name) \
    "[um [lindex $net_source($name) 0]] [um [lindex $net_source($name) 1]]" [llength $net_loads($name)] \
    [um $net_hpwl($name)] [wire_text $name] [um $reach]]
}

# ------------------------------------------------------------------
# Upper tree
# ------------------------------------------------------------------

# One line per cell that drives an upper net, below its driver; the
# leaves under each are counted on the same line.
proc write_upper {report name depth} {
  set leaves 0
  set sinks  0
  set macros 0
  set below  {}
  foreach load [lsort -index 1 $::net_loads($name)] {
    set inst [lindex $load 1]
    set output $::cell_output($inst)
    if {$output eq ""} {
      continue
    }
    switch -- $::net_class($output) {
      upper {
        lappend below $inst
      }
      leaf {
        incr leaves
        incr sinks [llength $::net_loads($output)]
      }
      macro {
        incr macros
      }
    }
  }
  set driver $::net_driver($name)
  set master [expr {[info exists ::cell_master($driver)] ? [regsub {_ASAP7_75t_.*} $::cell_master($driver) ""] : "port"}]
  puts $report [format "%-58s %-8s %15s %8s %8s %6d %6d %6d %6d" "[string repeat {  } $depth]$driver" $master \
    "[um [lindex $::net_source($name) 0]] [um [lindex $::net_source($name) 1]]" [um $::net_hpwl($name)] \
    [wire_text $name] [llength $::net_loads($name)] [llength $below] $leaves $macros]
  foreach inst $below {
    write_upper $report $::cell_output($inst) [expr {$depth + 1}]
  }
}

puts $report "\n## Upper tree\n"
puts $report [format "%-58s %-8s %15s %8s %8s %6s %6s %6s %6s" driver cell "driver (x y)" HPWL routed loads upper leaves macros]
write_upper $report $port_name 0

puts $report "\nLoads of the ten longest upper nets:\n"
foreach entry [lrange $by_length 0 9] {
  set name [lindex $entry 0]
  puts $report "$name from $net_driver($name) at [um [lindex $net_source($name) 0]] [um [lindex $net_source($name) 1]]"
  foreach load [lsort -index 1 $net_loads($name)] {
    lassign $load role inst xy
    set kind $role
    if {[info exists cell_output($inst)] && $cell_output($inst) ne ""} {
      set kind "$role, drives $net_class($cell_output($inst)) net"
    }
    puts $report [format "    %-34s %-20s %8s %8s %7s  %s" $inst $cell_master($inst) [um [lindex $xy 0]] [um [lindex $xy 1]] \
      [um [distance $net_source($name) $xy]] $kind]
  }
}

# ------------------------------------------------------------------
# Leaf table
# ------------------------------------------------------------------

puts $report "\n## Leaf nets\n"
puts $report [format "%-34s %-20s %5s %15s %5s %4s %8s %8s %8s %8s %8s %8s  %s" \
  driver cell level "driver (x y)" sinks bufs diameter reach HPWL routed path direct subtree]
foreach row [lsort -index 0 $leaf_rows] {
  lassign $row driver master level xy sinks buffers diameter reach hpwl wire path direct
  puts $report [format "%-34s %-20s %5d %15s %5d %4d %8s %8s %8s %8s %8s %8s  %s" $driver $master $level \
    "[um [lindex $xy 0]] [um [lindex $xy 1]]" $sinks $buffers [um $diameter] [um $reach] [um $hpwl] $wire \
    [um $path] [um $direct] [subtree_of $cell_output($driver)]]
}

# ------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------

puts $report "\n## Tree cells\n"
puts $report [format "%-36s %-20s %-6s %5s %8s %8s %6s %-6s %s" cell master role level x y loads drives "driven by"]
foreach inst [lsort [array names cell_level]] {
  set output $cell_output($inst)
  set class  [expr {$output eq "" ? "none" : $net_class($output)}]
  set loads  [expr {$output eq "" ? 0 : [llength $net_loads($output)]}]
  puts $report [format "%-36s %-20s %-6s %5d %8s %8s %6d %-6s %s" $inst $cell_master($inst) $cell_role($inst) \
    $cell_level($inst) [um [lindex $cell_xy($inst) 0]] [um [lindex $cell_xy($inst) 1]] $loads $class \
    $net_driver($cell_input($inst))]
}

close $report
puts "clock_tree_levels: [llength $tree_nets] nets, [llength $upper_nets] upper, [llength $leaf_nets] leaf,\
  [llength $registers] register pins, written to $report_file"
