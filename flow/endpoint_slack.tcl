# ==================================================================
# endpoint_slack.tcl : setup slack of every endpoint at one stage
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set stage      $::env(ENDPOINT_STAGE)
set report     $::env(ENDPOINT_REPORT)
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
source $tech_dir/tech.tcl
source $tech_dir/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# ------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------

# Placement times functional mode at SS alone, on ideal clocks. The
# later stages time every scene, with propagated clocks.
switch $stage {
  place {
    set timing_modes   {func}
    set timing_corners {SS}
  }
  cts -
  route_global -
  final {
    set ::clock_tree_built 1
  }
  default {
    error "endpoint_slack: unknown stage $stage"
  }
}
set stage_database $layout_dir/$stage.odb
source $flow_dir/scenes.tcl

# ------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------

# Once the wires are estimated the constraints are read again, because
# the port budgets follow the clock arrival on the built tree.
switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    stage_step clock_tree
    estimate_parasitics -placement
    read_mode_constraints
    estimate_parasitics -placement
  }
  route_global {
    estimate_parasitics -global_routing
    read_mode_constraints
    estimate_parasitics -global_routing
  }
  final {
    read_spef $layout_dir/final.spef
    read_mode_constraints
  }
}

# ------------------------------------------------------------------
# Endpoint report
# ------------------------------------------------------------------

# The timer is brought up to date before the report is redirected, so
# that its warnings go to the log. The path count only has to exceed
# the endpoints of any one group.
set worst [sta::worst_slack -max -scene $setup_scene]
puts [format "endpoint_slack: %s worst setup slack %.1f ps at %s" $stage $worst $setup_scene]

report_checks -path_delay max -scenes $setup_scene -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 2 > $report
puts "endpoint_slack: $report written"
