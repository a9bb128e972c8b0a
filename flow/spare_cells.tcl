# ==================================================================
# spare_cells.tcl : spare cell clusters with tied inputs
# ==================================================================

# Sourced by place.tcl after the first global placement and the scan
# stitch, so the spares join no chain. Each cluster is put on free
# sites near a point of a grid over the core, and fixed there, so that
# the legalizer and every later stage place the logic around it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------

set spare_masters {}
set cluster_sites 0
foreach {kind master_name count} $spare_cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name for kind $kind"
  }
  dict set spare_masters $kind $master
  incr cluster_sites [expr {$count * [$master getWidth]}]
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "spare_cells: no tie master $spare_tie_master"
}
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "spare_cells: clock port $spare_clock_port is on no net"
}

# Input pins of a cluster, and the tie cells that they need
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
set cluster_inputs 0
foreach {kind master_name count} $spare_cluster_cells {
  incr cluster_inputs [expr {$count * [llength [spare_inputs [dict get $spare_masters $kind]]]}]
}
set ties_per_cluster [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr cluster_sites [expr {$ties_per_cluster * [$tie_master getWidth]}]

# ------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------

# Row heights in order, and at each the row pieces between the macros
array set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names row_pieces]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros with the keep-out around them, and every placement blockage,
# which holds the hold buffer strips
set keepout [expr {round($spare_macro_keepout * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fixed cells (taps and end caps) by row
array set row_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend row_fixed([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc spare_blocked {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

proc spare_row_free {y x1 x2} {
  if {![info exists ::row_fixed($y)]} {
    return 1
  }
  foreach span $::row_fixed($y) {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------

# A cluster takes spare_cluster_rows rows and the width that its cells
# need there, with 30 sites in each row for a tap met on the way and the
# widest cell that then no longer fits. The grid point is tried first,
# then points around it in steps of one row and eight sites, up to half
# the pitch away, and each cluster found is an obstacle to the next.
set pitch       [expr {round($spare_cluster_pitch * $dbu)}]
set reach       [expr {$pitch / 2}]
set widest      0
foreach {kind master} $spare_masters {
  set widest [expr {max($widest, [$master getWidth] / $site_width)}]
}
set wide_sites  [expr {int(ceil(double($cluster_sites) / $site_width / $spare_cluster_rows)) + 30}]
set narrow_sites [expr {$widest + 2 * $place_register_padding + 4}]

# Where the wide shape finds no room, as in the narrow channels beside
# the hold buffer strips, a column of the widest cell's width is tried.
set shapes [list [list $spare_cluster_rows $wide_sites] [list $spare_narrow_rows $narrow_sites]]

proc spare_row_index {y} {
  set index 0
  foreach row_y $::row_ys {
    if {$row_y >= $y} {
      return $index
    }
    incr index
  }
  return -1
}

# The row piece at a height that holds the span, or nothing
proc spare_piece {y x1 x2} {
  foreach piece $::row_pieces($y) {
    if {[lindex $piece 0] <= $x1 && [lindex $piece 1] >= $x2} {
      return $piece
    }
  }
  return {}
}

proc spare_span_rows {first rows x1 x2} {
  for {set offset 0} {$offset < $rows} {incr offset} {
    if {[spare_piece [lindex $::row_ys [expr {$first + $offset}]] $x1 $x2] eq ""} {
      return 0
    }
  }
  return 1
}

# The free span nearest a grid point for one shape, or nothing
proc spare_find {gx gy rows sites} {
  set span_width  [expr {$sites * $::site_width}]
  set span_height [expr {$rows * $::row_height}]
  set x_step      [expr {($rows > $::spare_cluster_rows ? 2 : 8) * $::site_width}]
  set best {}
  for {set dy 0} {$dy <= $::reach} {incr dy $::row_height} {
    foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
      for {set dx 0} {$dx <= $::reach} {incr dx $x_step} {
        foreach sx [lsort -unique [list $dx [expr {-$dx}]]] {
          set first [spare_row_index [expr {$gy + $sy - $span_height / 2}]]
          if {$first < 0 || $first + $rows > [llength $::row_ys]} {
            continue
          }
          set y1 [lindex $::row_ys $first]
          set x1 [expr {[$::core xMin] + (($gx + $sx - $span_width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
          set x2 [expr {$x1 + $span_width}]
          if {![spare_span_rows $first $rows $x1 $x2] || [spare_blocked $x1 $y1 $x2 [expr {$y1 + $span_height}]]} {
            continue
          }
          set distance [expr {abs($sx) + abs($sy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $first $x1 $rows $span_width]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  return {}
}

# Logic cells of the global placement in each grid square. A square
# with fewer than spare_min_logic_cells gets no cluster, since nothing
# there could use it.
array set logic_count {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  incr logic_count([expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}])
}

set places {}
set empty  0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set square [expr {($gx - [$core xMin]) / $pitch}],[expr {($gy - [$core yMin]) / $pitch}]
    if {![info exists logic_count($square)] || $logic_count($square) < $spare_min_logic_cells} {
      incr empty
      continue
    }
    foreach shape $shapes {
      set found [spare_find $gx $gy {*}$shape]
      if {$found ne ""} {
        lassign $found first x1 rows span_width
        lappend obstacles [list $x1 [lindex $row_ys $first] [expr {$x1 + $span_width}] \
                                [expr {[lindex $row_ys $first] + $rows * $row_height}]]
        lappend places [concat $found $gx $gy]
        break
      }
    }
  }
}
if {[llength $places] == 0} {
  error "spare_cells: no cluster place found at a pitch of $spare_cluster_pitch um"
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# Cells go row by row from the west end of the span in the order of the
# cluster list, past any fixed cell, and take their row's orientation.
# Registers keep the room on each side that the legality check asks of
# every register.
proc spare_place {inst first x1 rows span_width cursor_var} {
  upvar $cursor_var cursor
  set master [$inst getMaster]
  set width  [$master getWidth]
  set pad    0
  if {[$master isSequential]} {
    set pad [expr {$::place_register_padding * $::site_width}]
  }
  while {1} {
    lassign $cursor row_offset x
    if {$row_offset >= $rows} {
      error "spare_cells: cluster at row $first, x $x1 is full"
    }
    set y [lindex $::row_ys [expr {$first + $row_offset}]]
    if {$x + $width + 2 * $pad > $x1 + $span_width} {
      set cursor [list [expr {$row_offset + 1}] $x1]
      continue
    }
    if {![spare_row_free $y $x [expr {$x + $width + 2 * $pad}]]} {
      set cursor [list $row_offset [expr {$x + $::site_width}]]
      continue
    }
    $inst setOrient [lindex [spare_piece $y $x1 [expr {$x1 + $span_width}]] 2]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    lappend ::row_fixed($y) [list $x [expr {$x + $width + 2 * $pad}]]
    set cursor [list $row_offset [expr {$x + $width + 2 * $pad}]]
    return
  }
}

set cluster_index 0
set spare_count 0
foreach place $places {
  lassign $place first x1 rows span_width gx gy
  set prefix [format "spare_c%02d" $cluster_index]
  set cursor [list 0 $x1]

  # Tie cells and their nets
  set ties {}
  set held {}
  for {set index 0} {$index < $ties_per_cluster} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$index"]
    spare_place $tie $first $x1 $rows $span_width cursor
    set net [odb::dbNet_create $block "${prefix}_low_$index"]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend held $tie
  }

  # Spares, each input on the next tie net with room. A register's clock
  # pin goes on the clock port's net, so that the tree builder takes it
  # as a sink. Sign-off's constraint check fails a register with a held
  # clock (run E3), and a register on the tree needs no clock wiring
  # when an ECO takes it.
  set tie_loads 0
  set tie_index 0
  foreach {kind master_name count} $spare_cluster_cells {
    set master [dict get $spare_masters $kind]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      spare_place $inst $first $x1 $rows $span_width cursor
      foreach pin [spare_inputs $master] {
        if {$tie_loads == $spare_tie_fanout} {
          incr tie_index
          set tie_loads 0
        }
        [$inst findITerm $pin] connect [lindex $ties $tie_index]
        incr tie_loads
      }
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        lappend held $inst
      }
      incr spare_count
    }
  }

  # Held against resizing and removal. Spare registers are left free,
  # since the tree builder stops at a held register.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts [format "spare_cells: %s at %8.3f %8.3f for grid point %8.3f %8.3f" $prefix \
          [expr {double($x1) / $dbu}] [expr {double([lindex $row_ys $first]) / $dbu}] \
          [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
  incr cluster_index
}
global_connect
puts "spare_cells: $cluster_index clusters, $spare_count spare cells, [expr {$cluster_index * $ties_per_cluster}] tie cells, $empty grid squares without logic"
