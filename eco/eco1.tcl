# ==================================================================
# eco1.tcl : functional ECO 1 on the routed release 1.0 layout
# ==================================================================

set eco_dir    [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname $eco_dir] flow]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/stage_reports.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

foreach input [list $::env(ECO_BASE_DB) $::env(ECO_BASE_CHAINS) $::env(ECO_CHANGE) $::env(LAYOUT_RCX_RULES)] {
  if {![file isfile $input]} {
    error "eco1: input $input is missing"
  }
}
if {[auto_execok $::env(LAYOUT_EXTRACTOR)] eq ""} {
  error "eco1: extractor $::env(LAYOUT_EXTRACTOR) is not found"
}

set ::clock_tree_built 1
set stage_database $::env(ECO_BASE_DB)
source $flow_dir/scenes.tcl
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Mux-scan twins of the plain flops, as at the scan swap
set scan_swap_map {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
}
set enable_leaf_fanout 24

# ------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] has no output"
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# Names of change.tcl are the netlist's, and the database escapes the
# brackets in them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the layout"
  }
  return $inst
}

# Net of a connection of change.tcl: a new net, a pin of a layout cell
# or a port
proc target_net {target} {
  lassign $target kind name pin
  switch -- $kind {
    new {
      set net [$::block findNet [db_name $name]]
    }
    pin {
      set iterm [[find_inst [db_name $name]] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco1: no port $name"
      }
      set net [$bterm getNet]

      # Where the base layout buffers an input port, logic meets the
      # port behind its buffer. scan_mode, a constant in both modes,
      # drives logic directly in the base layout too.
      if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        set loads [net_loads $net]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[net_driver_of [[lindex $loads 0] getInst]] getNet]
        }
      }
    }
    default {
      error "eco1: connection $target is not understood"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: connection $target has no net"
  }
  return $net
}

# Each cell's master and place, and each signal net's routed shapes
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_wires {} {
  set wires [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lappend shapes [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]
        } else {
          lappend shapes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    dict set wires [$net getName] $shapes
  }
  return $wires
}

# ------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------

# Fill is taken out, so that the new cells find free sites, and the
# finishing stage fills the rows again.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

set base_cells [cell_states]
set base_wires [net_wires]
foreach inst [$block getInsts] {
  set base_status([$inst getName]) [$inst getPlacementStatus]
}
puts "eco1: [dict size $base_cells] cells in the base layout, $fill_removed fill cells taken out"

# Chains as stitched
set chains [dict create]
set stream [open $::env(ECO_BASE_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  # Words as written, since the names hold escaped brackets
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 6} {
    error "eco1: unparsed line in $::env(ECO_BASE_CHAINS): $line"
  }
  lassign $words chain position name master clock role
  dict lappend chains $chain [list $name $clock $role]
}
close $stream
if {[dict size $chains] != $scan_chain_count} {
  error "eco1: [dict size $chains] chains in $::env(ECO_BASE_CHAINS), $scan_chain_count set"
}

proc chain_lengths {chains} {
  set lengths {}
  dict for {chain elements} $chains {
    set count 0
    foreach element $elements {
      if {[lindex $element 2] ne "lockup"} {
        incr count
      }
    }
    lappend lengths $count
  }
  return $lengths
}

proc port_by_name {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "eco1: no port $name"
}

# Driver of a net behind buffers and inverters: a port or a cell's pin
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [string map {\\ {}} [$bterm getName]]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[signal_input $inst] getNet]
  }
  return {}
}

# Every chain as the report gives it, scan input to scan output, with
# the buffers that hold repair put on the scan paths
proc check_chains {chains} {
  dict for {chain elements} $chains {
    set previous [list port "scan_in\[$chain\]"]
    foreach element $elements {
      lassign $element name clock role
      set inst [find_inst $name]
      set data_pin [expr {$role eq "lockup" ? "D" : "SI"}]
      set source [net_source [[$inst findITerm $data_pin] getNet]]
      if {$source ne $previous} {
        error "eco1: chain $chain: $name/$data_pin is reached from $source, not from $previous"
      }
      set previous [list $name [expr {$role eq "lockup" ? "Q" : "QN"}]]
    }
    set out_net [[port_by_name "scan_out\[$chain\]"] getNet]
    set source [net_source $out_net]
    if {$source ne $previous} {
      error "eco1: chain $chain: scan_out\[$chain\] is reached from $source, not from $previous"
    }
  }
}

check_chains $chains
set lengths_before [chain_lengths $chains]

global_route -start_incremental

# ------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------

set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name kind clock pins
  if {$kind eq "register"} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base_cell suffix]
        || ![dict exists $scan_swap_map $base_cell]} {
      error "eco1: new register $name is a $master_name, which has no scan twin"
    }
    set master_name "[dict get $scan_swap_map $base_cell]$suffix"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for $name"
  }
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {$kind eq "register"} {
    lappend new_flops $inst
    set domain($inst) $clock
  }
}

set eco_nets [lmap name $eco_nets {db_name $name}]
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name is already in the layout"
  }
  odb::dbNet_create $block $name
}

foreach cell $eco_cells {
  lassign $cell name master_name kind clock pins
  set inst [$block findInst [db_name $name]]
  dict for {pin target} $pins {
    if {[lindex $target 0] eq "clock"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [target_net $target]
  }
}

# ------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------

set old_nets {}
set reconnected {}
foreach item $eco_reconnect {
  lassign $item name pin target
  set name  [db_name $name]
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $target]
  lappend reconnected "$name/$pin"
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
  }
}

# The old cones are taken out back from the data pins, cell by cell,
# while a cell drives nothing. Registers and macros stay.
set removed {}
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [llength [net_loads [$iterm getNet]]] > 0} {
        set inst ""
        break
      }
    }
    if {$inst eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco1: [llength $reconnected] data pins reconnected, [llength $removed] cells of the old cones removed"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the centre of the pins that it connects to,
# found again a few times while the new cells settle.
foreach inst $new_cells {
  set at($inst) ""
}
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists ::at($other_inst)]} {
        if {$::at($other_inst) ne ""} {
          lappend points $::at($other_inst)
        }
      } else {
        lappend points [centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set at($inst) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {$at($inst) eq ""} {
    error "eco1: [$inst getName] connects to nothing placed"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $at($inst) 0] - [$master getWidth] / 2}] \
                    [expr {[lindex $at($inst) 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalization moves the new cells only: every base cell is held fixed
# (FIRM) for it.
foreach inst [$block getInsts] {
  if {[info exists base_status([$inst getName])]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[info exists base_status([$inst getName])]} {
    $inst setPlacementStatus $base_status([$inst getName])
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    set before [dict get $base_cells $name]
    if {[lrange $before 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "eco1: [llength $moved] cells of the base layout moved, first [lindex $moved 0]"
}

# ------------------------------------------------------------------
# Clocks of the new flops
# ------------------------------------------------------------------

# Sinks of each clock port, reached through the tree's buffers alone,
# so that no gated branch is taken
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^SDFH} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set clock_of {}
foreach port [lsort -unique [lmap inst $new_flops {set domain($inst)}]] {
  set sinks($port) [clock_sinks $port]
  if {[llength $sinks($port)] == 0} {
    error "eco1: no ungated flop found on the tree of $port"
  }
}
foreach inst $new_flops {
  set best ""
  set best_distance ""
  set here [centre $inst]
  foreach sink $sinks($domain($inst)) {
    set span [distance $here [centre [$sink getInst]]]
    if {$best eq "" || $span < $best_distance} {
      set best          $sink
      set best_distance $span
    }
  }
  set clock_net [$best getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set clock_of [$inst getName] [$clock_net getName]
}

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# The nearest leaf of the enable tree with room for one more load
set enable_leaves {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_0_\d+_out$} [$net getName]]} {
    lappend enable_leaves $net
  }
}
if {[llength $enable_leaves] == 0} {
  error "eco1: no leaf of the scan enable tree found"
}
set enable_of {}
foreach inst $new_flops {
  set best ""
  set best_distance ""
  set here [centre $inst]
  foreach net $enable_leaves {
    if {[llength [net_loads $net]] >= $enable_leaf_fanout} {
      continue
    }
    set span [distance $here [centre [[net_driver $net] getInst]]]
    if {$best eq "" || $span < $best_distance} {
      set best          $net
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf of the scan enable tree has room for [$inst getName]"
  }
  # The tree is held against repair, and is opened for the new load only.
  set keep [$best isDoNotTouch]
  $best setDoNotTouch 0
  [$inst findITerm SE] connect $best
  $best setDoNotTouch $keep
  dict set enable_of [$inst getName] [$best getName]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port behind a register, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|CLKBUF)} $master_name]} {
      set net [[signal_input $source] getNet]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data comes from a port or from a register of another
# clock is a synchronizer's first stage, as at stitching.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[signal_input $source] getNet]
    } elseif {[regexp {^SDFH} $master_name]} {
      return [expr {[clock_root $source] ne [clock_root $inst]}]
    } else {
      return 0
    }
  }
  return 0
}

# Each new flop goes between two neighbouring flops of its own clock,
# where it adds the least wire, and never at a chain's end. The chains
# stay within one flop of each other.
set flop_total 0
foreach length $lengths_before {
  incr flop_total $length
}
incr flop_total [llength $new_flops]
set length_low  [expr {$flop_total / $scan_chain_count}]
set long_chains [expr {$flop_total % $scan_chain_count}]

proc chain_room {chains chain} {
  set lengths [chain_lengths $chains]
  set length [lindex $lengths [lsearch -exact [dict keys $chains] $chain]]
  if {$length < $::length_low} {
    return 1
  }
  if {$length > $::length_low} {
    return 0
  }
  set long 0
  foreach other $lengths {
    if {$other > $::length_low} {
      incr long
    }
  }
  return [expr {$long < $::long_chains}]
}

# Ring flops first, since fewer chains hold their clock
set order {}
foreach inst $new_flops {
  lappend order [list [expr {$domain($inst) eq $scan_end_clock}] $inst]
}
set inserted {}
foreach item [lsort -integer -index 0 $order] {
  set inst [lindex $item 1]
  set here [centre $inst]
  set best ""
  dict for {chain elements} $chains {
    if {![chain_room $chains $chain]} {
      continue
    }
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      lassign [lindex $elements $index] before_name before_clock before_role
      lassign [lindex $elements [expr {$index + 1}]] after_name after_clock after_role
      if {$before_role eq "lockup" || $after_role eq "lockup"
          || $before_clock ne $domain($inst) || $after_clock ne $domain($inst)} {
        continue
      }
      if {![info exists flop_at($before_name)]} {
        set flop_at($before_name) [centre [find_inst $before_name]]
      }
      if {![info exists flop_at($after_name)]} {
        set flop_at($after_name) [centre [find_inst $after_name]]
      }
      set before_at $flop_at($before_name)
      set after_at  $flop_at($after_name)
      set cost [expr {[distance $before_at $here] + [distance $here $after_at] - [distance $before_at $after_at]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no place in the chains for [$inst getName] of $domain($inst)"
  }
  lassign $best cost chain index
  set elements [dict get $chains $chain]
  set before [find_inst [lindex [lindex $elements $index] 0]]
  set after  [find_inst [lindex [lindex $elements [expr {$index + 1}]] 0]]

  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  # The new flop takes the scan input net of the flop after it, with any
  # hold buffers on it, and drives that flop's scan input itself.
  set after_input [$after findITerm SI]
  set scan_net [$after_input getNet]
  $after_input disconnect
  [$inst findITerm SI] connect $scan_net
  $after_input connect [$output getNet]

  set role [expr {[first_stage $inst] ? "first_stage" : "flop"}]
  set flop_at([$inst getName]) $here
  dict set chains $chain [linsert $elements [expr {$index + 1}] [list [$inst getName] $domain($inst) $role]]
  dict set inserted [$inst getName] [list $chain [$before getName] [$after getName] [expr {$cost / double($dbu)}]]
}

check_chains $chains
set lengths_after [chain_lengths $chains]
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  error "eco1: chains of $lengths_after flops differ by more than one"
}

# Ends as at stitching: one chain ends on another clock than
# $scan_end_clock, and no chain ends on a first stage.
set crossing 0
dict for {chain elements} $chains {
  lassign [lindex $elements end] name clock role
  if {$role ne "flop"} {
    error "eco1: chain $chain ends on $name, a $role"
  }
  if {$clock ne $scan_end_clock} {
    incr crossing
  }
}
if {$crossing != 1} {
  error "eco1: $crossing chains end on another clock than $scan_end_clock, one expected"
}

# Chain report, positions counted over flops
set stream [open $layout_dir/scan_chains.rpt w]
puts $stream "# scan_chains.rpt : scan chains after ECO 1, written by eco1.tcl"
puts $stream "# chain position instance master clock role"
dict for {chain elements} $chains {
  set position 0
  foreach element $elements {
    lassign $element name clock role
    set inst [find_inst $name]
    puts $stream [format "%d %d %s %s %s %s" $chain $position $name [[$inst getMaster] getName] $clock $role]
    if {$role ne "lockup"} {
      incr position
    }
  }
}
close $stream

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

global_connect
global_route -end_incremental

detailed_route \
  -output_drc           $layout_dir/eco1_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers 1] \
  -verbose              1
if {[file size $layout_dir/eco1_drc.rpt] > 0} {
  error "eco1: detailed routing left violations, see $layout_dir/eco1_drc.rpt"
}
set antennas [check_antennas -report_file $layout_dir/eco1_antennas.rpt]
if {$antennas > 0} {
  error "eco1: $antennas antenna violations after routing, see $layout_dir/eco1_antennas.rpt"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco1: [llength $unrouted] nets without wires after routing, first [lindex $unrouted 0]"
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $layout_dir/route.odb
write_def $layout_dir/route.def

set moved {}
set removed_all {}
set cells_after [cell_states]
dict for {name state} $base_cells {
  if {![dict exists $cells_after $name]} {
    lappend removed_all $name
  } elseif {[lrange $state 1 3] ne [lrange [dict get $cells_after $name] 1 3]} {
    lappend moved $name
  }
}
set wires_after [net_wires]
set rerouted {}
dict for {name shapes} $base_wires {
  if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne $shapes} {
    lappend rerouted $name
  }
}
set routed_new 0
foreach name $eco_nets {
  if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne ""} {
    incr routed_new
  }
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# The open timer extracts the routed DEF, as in the later stages.
set spef $layout_dir/eco1.spef
set ::env(LAYOUT_EXTRACT_DEF)  $layout_dir/route.def
set ::env(LAYOUT_EXTRACT_SPEF) $spef
file delete -force $spef
if {[catch {exec $::env(LAYOUT_EXTRACTOR) -no_splash -no_init -threads $::env(LAYOUT_THREADS) \
              -exit $flow_dir/extract.tcl < /dev/null >& $layout_dir/eco1_extract.log} message]} {
  error "eco1: extraction of route.def failed, see $layout_dir/eco1_extract.log: $message"
}
if {![file isfile $spef] || [file size $spef] == 0} {
  error "eco1: extraction of route.def left no SPEF"
}
read_spef $spef
read_mode_constraints

set timing {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set setup [sta::worst_slack -max -scene $scene]
  set hold  [sta::worst_slack -min -scene $scene]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "eco1: no constrained path at $scene"
  }
  lappend timing [format "%-28s %10.1f %10.1f %10.1f" $scene $setup \
                    [sta::total_negative_slack -max -scene $scene] $hold]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set counts [dict create]
foreach inst $new_cells {
  dict incr counts [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

set report [open $layout_dir/eco1.rpt w]
puts $report "# eco1.rpt : functional ECO 1 on the release 1.0 layout, written by eco1.tcl"
puts $report [format "%-28s %d" cells_added [llength $new_cells]]
puts $report [format "%-28s %d" flops_added [llength $new_flops]]
puts $report [format "%-28s %d" cells_removed [llength $removed_all]]
puts $report [format "%-28s %d" cells_moved [llength $moved]]
puts $report [format "%-28s %d" fill_removed $fill_removed]
puts $report [format "%-28s %d" nets_added [llength $eco_nets]]
puts $report [format "%-28s %d" nets_added_routed $routed_new]
puts $report [format "%-28s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-28s %d" pins_reconnected [llength $reconnected]]
puts $report [format "%-28s %s" chain_flops_before [join $lengths_before {, }]]
puts $report [format "%-28s %s" chain_flops_after [join $lengths_after {, }]]

puts $report "\n## timing on the extracted route.def (ps)"
puts $report [format "%-28s %10s %10s %10s" scene setup_wns setup_tns hold_wns]
foreach line $timing {
  puts $report $line
}

puts $report "\n## cells added by master"
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-28s %d" $master [dict get $counts $master]]
}

puts $report "\n## new flops: chain, neighbours, added wire (um), clock net, enable net"
foreach inst $new_flops {
  set name [$inst getName]
  lassign [dict get $inserted $name] chain before after added
  puts $report [format "%-40s %d %-44s %-44s %6.1f %-28s %s" $name $chain $before $after $added \
                  [dict get $clock_of $name] [dict get $enable_of $name]]
}

puts $report "\n## data pins reconnected"
foreach pin $reconnected {
  puts $report $pin
}

puts $report "\n## cells removed"
foreach item $removed {
  puts $report [format "%-44s %s" {*}$item]
}

puts $report "\n## nets rerouted"
foreach name [lsort $rerouted] {
  puts $report $name
}
close $report

if {[llength $moved] > 0} {
  error "eco1: [llength $moved] cells of the base layout moved, see $layout_dir/eco1.rpt"
}
puts "eco1: [llength $new_cells] cells added, [llength $removed_all] removed, [llength $rerouted] nets rerouted,\
  chains of [join $lengths_after {, }] flops"
