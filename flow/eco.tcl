# ==================================================================
# eco.tcl : timing repair on the routed database
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $flow_dir/stage_reports.tcl
source $flow_dir/hold_repair.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

foreach input [list $layout_dir/route.odb $layout_dir/route.def $::env(LAYOUT_RCX_RULES)] {
  if {![file isfile $input]} {
    error "eco: input $input is missing"
  }
}
if {[auto_execok $::env(LAYOUT_EXTRACTOR)] eq ""} {
  error "eco: extractor $::env(LAYOUT_EXTRACTOR) is not found"
}

set ::clock_tree_built 1
set stage_database $layout_dir/route.odb
source $flow_dir/scenes.tcl

# ------------------------------------------------------------------
# Parasitics and figures
# ------------------------------------------------------------------

# On layout L4 the router's own extraction read 9.3% more capacitance
# than sign-off's from the same rules and via resistances, so the routed
# DEF is extracted by the open timer, whose engine sign-off runs, and
# the SPEF is read back.
proc read_extracted {def spef} {
  set ::env(LAYOUT_EXTRACT_DEF)  $def
  set ::env(LAYOUT_EXTRACT_SPEF) $spef
  set log [file rootname $spef]_extract.log
  file delete -force $spef
  if {[catch {exec $::env(LAYOUT_EXTRACTOR) -no_splash -no_init -threads $::env(LAYOUT_THREADS) \
                -exit $::flow_dir/extract.tcl < /dev/null >& $log} message]} {
    error "eco: extraction of $def failed, see $log: $message"
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "eco: extraction of $def left no SPEF, see $log"
  }
  read_spef $spef
  read_mode_constraints

  # A net without wires has no parasitics, nor has an output on no net,
  # such as a spare cell's, and every other driver must find its net in
  # the file.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set open_outputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
        incr open_outputs
      }
    }
  }
  with_output_to_variable annotation report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "eco: cannot read the parasitic annotation of $spef: $annotation"
  }
  if {$unannotated > $unrouted + $open_outputs || $partial > 0} {
    error "eco: $unannotated drivers without and $partial with partial parasitics from $spef, $unrouted nets unrouted, $open_outputs outputs open"
  }
}

proc timing_figures {} {
  set figures [dict create]
  set wns [sta::worst_slack -max -scene $::setup_scene]
  if {abs($wns) > 1e6} {
    error "eco: no constrained setup path at $::setup_scene"
  }
  dict set figures setup_wns_ps_$::setup_scene [format %.1f $wns]
  dict set figures setup_tns_ps_$::setup_scene [format %.1f [sta::total_negative_slack -max -scene $::setup_scene]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set wns [sta::worst_slack -min -scene $scene]
    if {abs($wns) > 1e6} {
      error "eco: no constrained hold path at $scene"
    }
    dict set figures hold_wns_ps_$scene [format %.1f $wns]
  }
  dict set figures slew_violations        [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations      [sta::max_fanout_violation_count]
  return $figures
}

# Each cell's master and place, and each signal net's pins and routed
# shapes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

proc net_wires {} {
  set wires [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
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

# Names whose value differs between two snapshots, or that only the
# second holds
proc changed_names {before after} {
  set names {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend names $name
    }
  }
  return $names
}

# Cells added, removed, resized and moved between two snapshots
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  foreach name [changed_names $before $after] {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
      dict lappend changes resized $name
    } else {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

read_extracted $layout_dir/route.def $layout_dir/eco_before.spef
set figures_before [timing_figures]
set cells_before   [cell_states]
set pins_before    [net_pins]
set wires_before   [net_wires]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

stage_step eco_repair
global_route -start_incremental

set before [instance_names]
repair_design
mark_new_instances $before repair

# The parasitics are sign-off's, so setup is repaired without margin.
set before [instance_names]
repair_timing -setup -setup_margin 0 {*}[stage_options repair_setup]
mark_new_instances $before repair

repair_hold $layout_dir eco

set before [instance_names]
repair_design
mark_new_instances $before repair

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set changes     [cell_changes $cells_before [cell_states]]
set reconnected [changed_names $pins_before [net_pins]]
set changed     [expr {[llength [concat {*}[dict values $changes]]] + [llength $reconnected]}]

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# With no cell or pin changed, the routing stays as it is and the
# figures before the repair stand.
if {$changed > 0} {
  detailed_placement
  check_placement
  global_connect
}
global_route -end_incremental

if {$changed > 0} {
  detailed_route \
    -output_drc           $layout_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -verbose              1
  if {[file size $layout_dir/eco_drc.rpt] > 0} {
    error "eco: detailed routing left violations, see $layout_dir/eco_drc.rpt"
  }
  set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
  if {$antennas > 0} {
    error "eco: $antennas antenna violations after routing, see $layout_dir/eco_antennas.rpt"
  }
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $layout_dir/eco.odb
write_def $layout_dir/eco.def

if {$changed > 0} {
  read_extracted $layout_dir/eco.def $layout_dir/eco_after.spef
}
set figures_after [timing_figures]
set cells_after   [cell_states]
set changes       [cell_changes $cells_before $cells_after]
set wires_after   [net_wires]
set rerouted      [changed_names $wires_before $wires_after]
set nets_removed  [lmap name [dict keys $wires_before] {
  if {[dict exists $wires_after $name]} continue
  set name
}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $layout_dir/eco.rpt w]
puts $report "# eco.rpt : changes and timing of the post-route ECO, written by eco.tcl"
foreach kind {added removed resized moved} {
  puts $report [format "%-28s %d" cells_$kind [llength [dict get $changes $kind]]]
}
foreach {kind names} [list reconnected $reconnected rerouted $rerouted removed $nets_removed] {
  puts $report [format "%-28s %d" nets_$kind [llength $names]]
}
if {[llength [concat {*}[dict values $changes]]] + [llength $reconnected] + [llength $rerouted] + [llength $nets_removed] == 0} {
  puts $report [format "%-28s %s" result "no change"]
} else {
  puts $report [format "%-28s %s" result changed]
}

puts $report ""
puts $report [format "%-28s %12s %12s" figure before after]
dict for {figure value} $figures_before {
  puts $report [format "%-28s %12s %12s" $figure $value [dict get $figures_after $figure]]
}

foreach kind {added removed resized moved} {
  puts $report "\n## cells $kind"
  foreach name [lsort [dict get $changes $kind]] {
    set old [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "-"}]
    set new [expr {[dict exists $cells_after $name] ? [lindex [dict get $cells_after $name] 0] : "-"}]
    puts $report [format "%-44s %-28s %s" $name $old $new]
  }
}
foreach {kind names} [list reconnected $reconnected rerouted $rerouted removed $nets_removed] {
  puts $report "\n## nets $kind"
  foreach name [lsort $names] {
    puts $report $name
  }
}
close $report

# A slack that ends below zero and below its value before, or a limit
# broken more often than before, fails the stage.
set worse {}
dict for {figure value} $figures_before {
  set after [dict get $figures_after $figure]
  if {[string match *_violations $figure] ? $after > $value : $after < min($value, 0.0)} {
    lappend worse "$figure $value -> $after"
  }
}
if {[llength $worse] > 0} {
  error "eco: the repair left the layout worse, see $layout_dir/eco.rpt: [join $worse {, }]"
}
puts "eco: [join [lmap kind {added removed resized moved} {format "%d cells %s" [llength [dict get $changes $kind]] $kind}] {, }],\
  [llength $reconnected] nets reconnected, [llength $rerouted] rerouted"
