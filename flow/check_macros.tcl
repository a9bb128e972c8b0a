# ==================================================================
# check_macros.tcl : macros inside the core, on grid, apart
# ==================================================================

# Every macro lies inside the core, on the manufacturing grid, fixed,
# and apart from every other macro.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_list $inst
  }
}
foreach inst $macro_list {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    error "place: macro $name is off the manufacturing grid"
  }
  foreach other $macro_list {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
}
