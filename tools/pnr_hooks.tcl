# ==================================================================
# pnr_hooks.tcl : laypnr options and steps of the late stages
# ==================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and its repair_timing then keeps the tree within the same bound.
# Its setup repair otherwise resizes thousands of cells on paths that
# already meet, and each faster cell then costs hold buffers, so setup
# repair is held to the cells of failing paths (-few_cells).
#
# Its hold repair also pads ends that meet the margin narrowly. On global
# routes it padded again what the tree stage had left (1,021 buffers where
# 129 ends missed, layout L4), and on L4's routed database the ECO put 738
# buffers behind a single end under the margin, so both repairs are held
# to the ends that miss (-hold_missed_only).
proc stage_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      return [list -max_skew $::clock_skew_limit_ps]
    }
    repair_setup {
      return [list -few_cells]
    }
    repair_hold_route -
    repair_hold_eco {
      return [list -hold_missed_only]
    }
    default {
      return {}
    }
  }
}

# laypnr estimates wires from set_wire_rc and set_layer_rc alone until
# extraction rules are read. On those values the routed clock arrivals
# did not follow the estimated ones from branch to branch, so the clock
# tree stage reads the extraction rules before the tree is built, and
# its repairs work on the same estimates.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together, and adds their extra delay on the late side, which sign-off's
# timer does not (runs T1 to T8). A flow variant whose settings give
# timer_joint_inputs 0 times them one by one, as sign-off does.
proc stage_step {step} {
  switch -- $step {
    timer {
      if {[info exists ::timer_joint_inputs]} {
        set_joint_inputs $::timer_joint_inputs
      }
    }
    clock_tree {
      set_extraction_rules_file $::env(LAYOUT_RCX_RULES)
      estimate_parasitics -placement
    }
    spare_eco_route {
      # laypnr's detailed router leaves the layers of the global guides
      # wherever it likes, and its -top_routing_layer routes every net
      # with wire above that layer anew. The nets of a metal-only change
      # therefore get their layer range from set_net_routing.
      set_net_routing -layers $::spare_eco_route_layers $::spare_eco_route_nets
    }
    default {}
  }
}
