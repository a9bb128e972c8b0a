# ==================================================================
# scan_swap.tcl : plain flops to scan flops before the grid
# ==================================================================

# Mux-scan twins of the plain flops
set scan_swap_map {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the netlist has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

set swapped   0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
    continue
  }
  if {![dict exists $scan_swap_map $cell]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $cell]} {
      lappend unswapped $master_name
    }
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_swap_map $cell]$suffix"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master [dict get $scan_swap_map $cell]$suffix for $master_name"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

if {[llength $unswapped] > 0} {
  set counts {}
  foreach master_name $unswapped {
    dict incr counts $master_name
  }
  error "scan_swap: flops without a scan version remain: $counts"
}

# Placement must not buffer the scan enable, since stitching builds its
# tree by location.
$scan_enable_net setDoNotTouch 1

puts "scan_swap: $swapped flops now scan flops, scan inputs open until stitching"
