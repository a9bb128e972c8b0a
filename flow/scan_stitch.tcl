# ==================================================================
# scan_stitch.tcl : scan chains by location and scan enable tree
# ==================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cells added by stitching
set suffix                 _ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $vt_order 0]]
set scan_flop_pattern      {^SDFH}
set lockup_cell            DLLx1
set stripe_height          10.8
set enable_leaf_tile       21.6
set enable_leaf_fanout     24
set enable_branch_fanout   16
set enable_leaf_buffer     BUFx4
set enable_branch_buffer   BUFx8
set enable_root_buffer     BUFx12f
set enable_root_fanout     4
set enable_tile_growth     2

# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Net source behind buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [input_net $inst]
  }
  return {none {}}
}

# Clock port of a register
proc clock_root {net} {
  while {$net ne "NULL"} {
    lassign [net_source $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "cell" || ![string match ICG* [[$object getMaster] getName]]} {
      return ""
    }
    set net [[$object findITerm CLK] getNet]
  }
  return ""
}

proc port_net {block name} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
      }
      return [list $bterm $net]
    }
  }
  error "scan_stitch: the netlist has no port $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Scan flops, clock domains and synchronizer first stages
# ------------------------------------------------------------------

# A flop whose data comes from a port or from a register of another
# clock is taken for a synchronizer's first stage, and no chain may end
# on it.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists root_of($clock_net)]} {
    set root_of($clock_net) [clock_root $clock_net]
  }
  set domain($inst) $root_of($clock_net)
  if {$domain($inst) eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lappend flops $inst
}
foreach inst $flops {
  lassign [net_source [[$inst findITerm D] getNet]] kind object
  set first_stage($inst) 0
  if {$kind eq "port"} {
    set first_stage($inst) 1
  } elseif {$kind eq "cell" && [info exists domain($object)] && $domain($object) ne $domain($inst)} {
    set first_stage($inst) 1
  }
}

set chain_count $scan_chain_count
set flop_count  [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# ------------------------------------------------------------------
# Partition into balanced regions
# ------------------------------------------------------------------

# Bisection by location
proc partition {flops chains} {
  if {$chains == 1} {
    return [list $flops]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $inst $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set keyed [lsort -integer -index $index $keyed]
  set low_chains [expr {$chains / 2}]
  set total      [llength $flops]
  set low_count  [expr {($total / $chains) * $low_chains + min($total % $chains, $low_chains)}]
  set low  {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$low_count - 1}]] {
    lappend low [lindex $item 0]
  }
  foreach item [lrange $keyed $low_count end] {
    lappend high [lindex $item 0]
  }
  return [concat [partition $low $low_chains] [partition $high [expr {$chains - $low_chains}]]]
}

set regions [partition $flops $chain_count]

# Nearest region first
lassign [port_net $block {scan_in[0]}] scan_pin
set pin_x [[$scan_pin getBBox] xMin]
set pin_y [[$scan_pin getBBox] yMin]
set ranked {}
foreach region $regions {
  set sum_x 0
  set sum_y 0
  foreach inst $region {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $region]
  set distance [expr {abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y)}]
  lappend ranked [list $distance $region]
}
set regions {}
foreach item [lsort -integer -index 0 $ranked] {
  lappend regions [lindex $item 1]
}

# ------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------

# Domains grouped, serpentine stripes. The chain that holds the most
# flops of other clocks ends on one of them, and every other chain ends
# on a flop of the clock that times scan_out, so that exactly one
# scan_out is driven across clocks in any stitch.
set stripe [expr {round($stripe_height * $dbu)}]
set crossing_chain 0
set most_foreign   -1
set index 0
foreach region $regions {
  set foreign 0
  foreach inst $region {
    if {$domain($inst) ne $scan_end_clock} {
      incr foreign
    }
  }
  if {$foreign > $most_foreign} {
    set crossing_chain $index
    set most_foreign   $foreign
  }
  incr index
}
if {$most_foreign == 0} {
  error "scan_stitch: no scan flop outside $scan_end_clock to end the crossing chain on"
}

set chains {}
foreach region $regions {
  set index [llength $chains]
  array unset members
  array unset west_sum
  foreach inst $region {
    lappend members($domain($inst)) $inst
    lassign [centre $inst] x y
    if {![info exists west_sum($domain($inst))]} {
      set west_sum($domain($inst)) 0
    }
    incr west_sum($domain($inst)) $x
  }
  if {$index != $crossing_chain && ![info exists members($scan_end_clock)]} {
    error "scan_stitch: chain $index holds no $scan_end_clock flop to end on"
  }

  # Other clocks west first, the scan_out clock last or, in the
  # crossing chain, first
  set domain_order {}
  foreach name [array names members] {
    if {$name ne $scan_end_clock} {
      lappend domain_order [list [expr {$west_sum($name) / [llength $members($name)]}] $name]
    }
  }
  set domain_order [lsort -integer -index 0 $domain_order]
  if {[info exists members($scan_end_clock)]} {
    if {$index == $crossing_chain} {
      set domain_order [linsert $domain_order 0 [list 0 $scan_end_clock]]
    } else {
      lappend domain_order [list 0 $scan_end_clock]
    }
  }

  set order {}
  foreach item $domain_order {
    set keyed {}
    foreach inst $members([lindex $item 1]) {
      lassign [centre $inst] x y
      set row [expr {$y / $stripe}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }

  # A synchronizer's first stage ends neither a chain nor a run of its
  # domain ahead of a lockup latch, since its output would then also feed
  # the scan output port or the latch's data input. Where one would, the
  # last flop of that run that is not a first stage moves to the run's end.
  set run_end [expr {[llength $order] - 1}]
  while {$run_end >= 0} {
    set run_domain $domain([lindex $order $run_end])
    set run_start $run_end
    while {$run_start > 0 && $domain([lindex $order [expr {$run_start - 1}]]) eq $run_domain} {
      incr run_start -1
    }
    if {$first_stage([lindex $order $run_end])} {
      for {set position [expr {$run_end - 1}]} {$position >= $run_start} {incr position -1} {
        set inst [lindex $order $position]
        if {!$first_stage($inst)} {
          set order [linsert [lreplace $order $position $position] $run_end $inst]
          break
        }
      }
      if {$first_stage([lindex $order $run_end])} {
        error "scan_stitch: chain $index holds a run of $run_domain that can only end on a synchronizer's first stage"
      }
    }
    set run_end [expr {$run_start - 1}]
  }
  set end_domain $domain([lindex $order end])
  if {($index == $crossing_chain) != ($end_domain ne $scan_end_clock)} {
    error "scan_stitch: chain $index ends on [lindex $order end] of $end_domain"
  }
  lappend chains $order
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Chain report
set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
puts $report "# scan_chains.rpt : scan chains as stitched, written by scan_stitch.tcl"
puts $report "# chain position instance master clock role"

set lockups  0
set emptied  {}
set index    0
foreach order $chains {
  lassign [port_net $block "scan_in\[$index\]"] in_port in_net
  lassign [port_net $block "scan_out\[$index\]"] out_port out_net

  set previous_net   $in_net
  set previous_clock ""
  set position       0
  set lengths($index) [llength $order]
  foreach inst $order {
    # A lockup latch, open while the launching clock is low, holds the
    # bit for half a cycle where the chain passes into another domain.
    if {$previous_clock ne "" && $domain($inst) ne $domain($previous)} {
      set latch_name "scan_lockup_${index}_${position}"
      set latch_master [$db findMaster "${lockup_cell}${suffix}"]
      if {$latch_master eq "NULL"} {
        error "scan_stitch: no master ${lockup_cell}${suffix} for the lockup latch"
      }
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      lassign [centre $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      puts $report [format "%d %d %s %s %s lockup" $index $position $latch_name [[$latch getMaster] getName] $domain($previous)]
      set previous_net $latch_net
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set role [expr {$first_stage($inst) ? "first_stage" : "flop"}]
    puts $report [format "%d %d %s %s %s %s" $index $position [$inst getName] [[$inst getMaster] getName] $domain($inst) $role]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous_net   [$output getNet]
    set previous_clock $domain($inst)
    set previous       $inst
    incr position
  }

  # Scan output from the last flop
  if {$out_net ne $previous_net} {
    $out_port disconnect
    $out_port connect $previous_net
    if {[$out_net getName] eq [$out_port getName]} {
      $out_net rename "scan_out_tie_$index"
    }
    lappend emptied $out_net
  }
  incr index
}
close $report

# Unused tie cells
foreach net [lsort -unique $emptied] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads == 0} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

set summary {}
foreach index [lsort -integer [array names lengths]] {
  lappend summary $lengths($index)
}
puts "scan_stitch: $chain_count chains of [join $summary {, }] flops, $lockups lockup latches"

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Tiled buffer levels
lassign [port_net $block scan_en] enable_port enable_net
$enable_net setDoNotTouch 0

proc place_buffer {block master name net loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  lappend ::enable_tree $buffer $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $output
    } else {
      $iterm connect $net
    }
  }
  return $buffer
}

# Levels up to the root
set enable_tree {}
set loads  [$enable_net getITerms]
set tile   [expr {round($enable_leaf_tile * $dbu)}]
set level  0
set master [$db findMaster "${enable_leaf_buffer}${suffix}"]
set fanout $enable_leaf_fanout
set counts {}
while {[llength $loads] > $enable_root_fanout || $level == 0} {
  array unset tile_loads
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend tile_loads([expr {$x / $tile}],[expr {$y / $tile}]) $iterm
  }
  set inputs {}
  set count  0
  foreach key [lsort [array names tile_loads]] {
    set group_loads $tile_loads($key)
    for {set start 0} {$start < [llength $group_loads]} {incr start $fanout} {
      set group  [lrange $group_loads $start [expr {$start + $fanout - 1}]]
      set buffer [place_buffer $block $master "scan_en_${level}_${count}" $enable_net $group]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
          lappend inputs $iterm
        }
      }
      incr count
    }
  }
  lappend counts $count
  set loads  $inputs
  set tile   [expr {$tile * $enable_tile_growth}]
  set master [$db findMaster "${enable_branch_buffer}${suffix}"]
  set fanout $enable_branch_fanout
  incr level
}
# The root stands at the port and drives one trunk buffer at the centre
# of the top level. Driving the top level straight from the port put a
# 200 um wire on one net, whose far end broke the 320 ps slew limit at SS
# in sign-off's timer (layout L7).
set trunk [place_buffer $block [$db findMaster "${enable_root_buffer}${suffix}"] scan_en_trunk $enable_net $loads]
set loads {}
foreach iterm [$trunk getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
    lappend loads $iterm
  }
}
set root [place_buffer $block [$db findMaster "${enable_root_buffer}${suffix}"] scan_en_root $enable_net $loads]
set port_box [$enable_port getBBox]
$root setLocation [$port_box xMax] [$port_box yMin]

# Later repairs leave the tree as built, since timing repair would
# otherwise rebuild it for a path that only scan shift uses.
foreach object $enable_tree {
  $object setDoNotTouch 1
}

puts "scan_stitch: scan enable tree of [join $counts { + }] buffers by level, a trunk and a root"
