# ==================================================================
# spare_eco.tcl : metal-only ECO on free spare cells
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/stage_reports.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

foreach input [list $::env(SPARE_ECO_BASE_DB) $::env(SPARE_ECO_EDIT) $::env(LAYOUT_RCX_RULES)] {
  if {![file isfile $input]} {
    error "spare_eco: input $input is missing"
  }
}
if {[auto_execok $::env(LAYOUT_EXTRACTOR)] eq ""} {
  error "spare_eco: extractor $::env(LAYOUT_EXTRACTOR) is not found"
}

set ::clock_tree_built 1
set stage_database $::env(SPARE_ECO_BASE_DB)
source $flow_dir/scenes.tcl

# A change may keep its wires below a layer, so that the masks above it
# are not cut again. Those layers and their vias are then held. The
# global route of the touched nets keeps below that layer, and detailed
# routing follows its guides. Detailed routing itself keeps the base
# layer range, since below it every net with wires above is routed anew.
set spare_eco_top_layer   [lindex $signal_layers 1]
set spare_eco_held_layers {}
set spare_eco_nets_first  1
set spare_eco_fixed_margin_um 20.0
if {[info exists ::env(SPARE_ECO_SETTINGS)] && $::env(SPARE_ECO_SETTINGS) ne ""} {
  source $::env(SPARE_ECO_SETTINGS)
}
if {$spare_eco_top_layer ne [lindex $signal_layers 1]} {
  set_routing_layers -signal [lindex $signal_layers 0]-$spare_eco_top_layer
  foreach layer $spare_eco_held_layers {
    set_global_routing_layer_adjustment $layer 1.0
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------

# Every cell's master, place and orientation, fill and taps included,
# and every signal net's wiring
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

set base_cells [cell_states]
set base_wires [net_wires]

# The shapes of a net's wiring on the held layers, vias by the metal
# layers that they join
proc held_shapes {shapes} {
  set held {}
  for {set index 0} {$index < [llength $shapes]} {} {
    set name [lindex $shapes $index]
    set via [[ord::get_db_tech] findVia $name]
    if {$via ne "NULL"} {
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set size 3
    } else {
      set layers [list $name]
      set size 5
    }
    foreach layer $layers {
      if {$layer in $::spare_eco_held_layers} {
        lappend held [lrange $shapes $index [expr {$index + $size - 1}]]
        break
      }
    }
    incr index $size
  }
  return [lsort $held]
}

# Free spares by kind: every input on a tie net of its own cluster and
# the output open
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match "${cluster}_low_*" [$net getName]]} {
        set is_free 0
      }
    } elseif {$net ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind $inst
  }
}
if {[dict size $free] == 0} {
  error "spare_eco: the base layout holds no free spare cell"
}
set free_before [dict map {kind insts} $free {llength $insts}]

global_route -start_incremental

# ------------------------------------------------------------------
# Edit commands
# ------------------------------------------------------------------

set taken       {}
set tie_of      [dict create]
set touched     {}
set new_nets    {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: $name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Held nets and cells are opened for the edit only.
proc with_open {net inst body} {
  set net_kept  [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  set inst_kept [$inst isDoNotTouch]
  if {$net_kept} {
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  uplevel 1 $body
  if {$net_kept} {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch $inst_kept
}

# The nearest free spare of a kind to a cell or to a point in um. Its
# inputs come off the tie nets.
proc eco_take {kind near} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    error "spare_eco: no free spare of kind $kind is left"
  }
  if {[llength $near] == 2 && [string is double -strict [lindex $near 0]]} {
    set here [list [expr {round([lindex $near 0] * $::dbu)}] [expr {round([lindex $near 1] * $::dbu)}]]
  } else {
    set here [centre [find_inst $near]]
  }
  set best ""
  foreach inst [dict get $::free $kind] {
    set at [centre $inst]
    set span [expr {abs([lindex $at 0] - [lindex $here 0]) + abs([lindex $at 1] - [lindex $here 1])}]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $inst]
    }
  }
  lassign $best span inst
  return [take_spare $kind $inst $span $near]
}

# A spare named by a generated edit, which chose it by distance from
# the point given. It must be free and of the kind asked for.
proc eco_take_named {kind name near} {
  set inst [find_inst $name]
  if {![dict exists $::free $kind] || [lsearch -exact [dict get $::free $kind] $inst] < 0} {
    error "spare_eco: $name is no free spare of kind $kind"
  }
  set here [list [expr {round([lindex $near 0] * $::dbu)}] [expr {round([lindex $near 1] * $::dbu)}]]
  set at [centre $inst]
  set span [expr {abs([lindex $at 0] - [lindex $here 0]) + abs([lindex $at 1] - [lindex $here 1])}]
  return [take_spare $kind $inst $span $near]
}

proc take_spare {kind inst span near} {
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      dict set ::tie_of [$inst getName] [[$iterm getMTerm] getName] [$net getName]
      touch $net
      with_open $net $inst {
        $iterm disconnect
      }
    }
  }
  lappend ::taken [list [$inst getName] $kind [expr {$span / double($::dbu)}]]
  puts [format "spare_eco: %s taken, %.1f um from %s" [$inst getName] [expr {$span / double($::dbu)}] $near]
  return [$inst getName]
}

proc eco_pin_net {name pin} {
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "spare_eco: $name/$pin is on no net"
  }
  return [$net getName]
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "spare_eco: net $name is already in the layout"
  }
  odb::dbNet_create $::block $name
  lappend ::new_nets $name
  return $name
}

proc eco_disconnect {name pin} {
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  touch $net
  with_open $net [$iterm getInst] {
    $iterm disconnect
  }
}

proc eco_connect {name pin net_name} {
  set iterm [find_iterm $name $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "spare_eco: no net $net_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    eco_disconnect $name $pin
  }
  touch $net
  with_open $net [$iterm getInst] {
    $iterm connect $net
  }
}

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

source $::env(SPARE_ECO_EDIT)

# Inputs of a taken spare that the edit left open go back to their tie
# net, and every taken spare must drive something.
set retied 0
foreach item $taken {
  set inst [find_inst [lindex $item 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      set net [$block findNet [dict get $tie_of [$inst getName] [[$iterm getMTerm] getName]]]
      with_open $net $inst {
        $iterm connect $net
      }
      incr retied
    }
    if {[$iterm getIoType] eq "OUTPUT" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
      error "spare_eco: [$inst getName] drives nothing after the edit"
    }
  }
}

# Every touched net has one driver and a load, or none at all
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    error "spare_eco: net $name has $drivers drivers for $loads loads"
  }
}
puts "spare_eco: [llength $taken] spares taken, [llength $new_nets] nets added, [llength $touched] nets touched, $retied inputs tied again"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Every cell stays where it is, so no placement step runs. The touched
# nets lose their wires and are routed again, which a net with wires on
# a held layer cannot.
foreach name $touched {
  if {![dict exists $base_wires $name]} {
    continue
  }
  set held [held_shapes [dict get $base_wires $name]]
  if {[llength $held] > 0} {
    error "spare_eco: net $name has wires on the held layers ([lindex $held 0]) and cannot be routed again"
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# With held layers the touched nets keep to the layers below them and
# are routed first and without timing, so that they do not climb by
# slack.
#
# The router moves neighbouring wires to make way, onto the held layers
# too. Every other net near the change with wire on a held layer is
# therefore fixed for the route, and marked routed again after it, and
# the rest near the change keep below the held layers like the change's
# own nets.
set route_options {}
set fixed_nets {}
set kept_nets {}
if {[llength $spare_eco_held_layers] > 0} {
  set change_nets [lsort [concat $touched $new_nets]]
  lappend route_options -no_timing
  if {$spare_eco_nets_first} {
    lappend route_options -first_nets $change_nets
  }
  set ::spare_eco_route_nets $change_nets

  set margin [expr {round($spare_eco_fixed_margin_um * $dbu)}]
  set area {}
  foreach name $::spare_eco_route_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                       [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  lassign $area x1 y1 x2 y2
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]
  set via_names [dict create]
  foreach via [[ord::get_db_tech] getVias] {
    dict set via_names [$via getName] 1
  }
  dict for {name shapes} $base_wires {
    if {$name in $change_nets} {
      continue
    }
    for {set index 0} {$index < [llength $shapes]} {} {
      set shape [lrange $shapes $index [expr {$index + 4}]]
      if {[dict exists $via_names [lindex $shape 0]]} {
        set shape [lrange $shape 0 2]
      }
      incr index [llength $shape]
      if {[llength $shape] == 3} {
        lassign $shape layer xa ya
        set xb $xa
        set yb $ya
      } else {
        lassign $shape layer xa ya xb yb
      }
      if {$xb >= $x1 && $xa <= $x2 && $yb >= $y1 && $ya <= $y2} {
        set net [$block findNet $name]
        if {[llength [held_shapes $shapes]] > 0} {
          $net setWireType FIXED
          lappend fixed_nets $net
        } else {
          lappend kept_nets $name
        }
        break
      }
    }
  }
  set ::spare_eco_route_nets   [concat $change_nets $kept_nets]
  set ::spare_eco_route_layers [lindex $signal_layers 0]-$spare_eco_top_layer
  stage_step spare_eco_route
  puts [format "spare_eco: within %.1f um of the change %d nets fixed and %d kept below %s" \
          $spare_eco_fixed_margin_um [llength $fixed_nets] [llength $kept_nets] [lindex $spare_eco_held_layers 0]]
}
detailed_route \
  -output_drc           $layout_dir/spare_eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers 1] \
  -verbose              1 \
  {*}$route_options
foreach net $fixed_nets {
  $net setWireType ROUTED
}
if {[file size $layout_dir/spare_eco_drc.rpt] > 0} {
  error "spare_eco: detailed routing left violations, see $layout_dir/spare_eco_drc.rpt"
}

# An antenna violation is mended by a routing layer change, never by a
# diode, which would be a new cell.
set antennas [check_antennas -report_file $layout_dir/spare_eco_antennas.rpt]
if {$antennas > 0} {
  error "spare_eco: $antennas antenna violations after routing, see $layout_dir/spare_eco_antennas.rpt"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "spare_eco: [llength $unrouted] nets without wires after routing, first [lindex $unrouted 0]"
}

# ------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------

# No cell of the base layout, fill and taps included, is added, removed,
# resized, moved or turned.
set cells_after [cell_states]
set changed {}
dict for {name state} $base_cells {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $cells_after {
  if {![dict exists $base_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "spare_eco: [llength $changed] cells differ from the base layout, first [lindex $changed 0]"
}

set wires_after [net_wires]
set rerouted {}
dict for {name shapes} $base_wires {
  if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne $shapes} {
    lappend rerouted $name
  }
}

# No wire or via on a held layer is added, removed or moved.
set held_changed {}
dict for {name shapes} $wires_after {
  set before [expr {[dict exists $base_wires $name] ? [held_shapes [dict get $base_wires $name]] : {}}]
  if {[held_shapes $shapes] ne $before} {
    lappend held_changed $name
  }
}
dict for {name shapes} $base_wires {
  if {![dict exists $wires_after $name] && [llength [held_shapes $shapes]] > 0} {
    lappend held_changed $name
  }
}
if {[llength $held_changed] > 0} {
  foreach name [lrange $held_changed 0 19] {
    set before [expr {[dict exists $base_wires $name] ? [held_shapes [dict get $base_wires $name]] : {}}]
    set after  [held_shapes [dict get $wires_after $name]]
    puts "spare_eco: $name changed on a held layer[expr {$name in $touched ? ", touched by the edit" : ""}]"
    puts "  removed: [lrange [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}] 0 5]"
    puts "  added:   [lrange [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}] 0 5]"
  }
  error "spare_eco: [llength $held_changed] nets changed on the held layers, first [lindex $held_changed 0]"
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# The open timer extracts the final DEF, as in the finishing stage.
set spef $layout_dir/final.spef
set ::env(LAYOUT_EXTRACT_DEF)  $layout_dir/final.def
set ::env(LAYOUT_EXTRACT_SPEF) $spef
file delete -force $spef
if {[catch {exec $::env(LAYOUT_EXTRACTOR) -no_splash -no_init -threads $::env(LAYOUT_THREADS) \
              -exit $flow_dir/extract.tcl < /dev/null >& $layout_dir/final_extract.log} message]} {
  error "spare_eco: extraction of final.def failed, see $layout_dir/final_extract.log: $message"
}
if {![file isfile $spef] || [file size $spef] == 0} {
  error "spare_eco: extraction of final.def left no SPEF"
}
read_spef $spef
read_mode_constraints

set timing {}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set setup [sta::worst_slack -max -scene $scene]
  set hold  [sta::worst_slack -min -scene $scene]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "spare_eco: no constrained path at $scene"
  }
  lappend timing [format "%-28s %10.1f %10.1f %10.1f" $scene $setup \
                    [sta::total_negative_slack -max -scene $scene] $hold]
}

# Paths through each taken spare, worst setup and hold in each scene
set spare_paths {}
foreach item $taken {
  set name [lindex $item 0]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set row [list $name $scene]
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_cells $name] -path_delay $delay -scene $scene]
      if {[llength $paths] == 0} {
        lappend row -
      } else {
        lappend row [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    lappend spare_paths $row
  }
}
report_checks -through [get_cells [lmap item $taken {lindex $item 0}]] -path_delay min_max \
  -group_path_count 10 > $layout_dir/spare_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/spare_eco_electrical.rpt

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $layout_dir/spare_eco.rpt w]
puts $report "# spare_eco.rpt : metal-only ECO on spare cells, written by spare_eco.tcl"
puts $report [format "%-28s %d" spares_taken [llength $taken]]
puts $report [format "%-28s %d" nets_added [llength $new_nets]]
puts $report [format "%-28s %d" nets_touched [llength $touched]]
puts $report [format "%-28s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-28s %d" inputs_tied_again $retied]
puts $report [format "%-28s %d" cells_changed [llength $changed]]
puts $report [format "%-28s %s" top_routing_layer $spare_eco_top_layer]
puts $report [format "%-28s %s" held_layers [expr {[llength $spare_eco_held_layers] ? [join $spare_eco_held_layers ,] : "none"}]]
puts $report [format "%-28s %d" held_layer_nets_changed [llength $held_changed]]

puts $report "\n## spares taken (distance from the point asked for, um)"
foreach item $taken {
  puts $report [format "%-28s %-8s %8.1f" {*}$item]
}

puts $report "\n## free spares by kind, before and after"
dict for {kind count} $free_before {
  puts $report [format "%-28s %4d %4d" $kind $count [llength [dict get $free $kind]]]
}

puts $report "\n## timing on the extracted final.def (ps)"
puts $report [format "%-28s %10s %10s %10s" scene setup_wns setup_tns hold_wns]
foreach line $timing {
  puts $report $line
}

puts $report "\n## worst slack through each taken spare (ps)"
puts $report [format "%-28s %-12s %10s %10s" spare scene setup hold]
foreach row $spare_paths {
  puts $report [format "%-28s %-12s %10s %10s" {*}$row]
}
close $report
puts "spare_eco: report written to $layout_dir/spare_eco.rpt"

# The cells and nets of the change, for its picture
set stream [open $layout_dir/spare_eco_objects.txt w]
foreach item $taken {
  puts $stream "cell [lindex $item 0]"
}
foreach name [lsort -unique [concat $new_nets $rerouted]] {
  puts $stream "net $name"
}
close $stream
