# ==================================================================
# pnr_hooks.tcl : laypnr options of the clock tree and repair stages
# ==================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and its repair_timing then keeps the tree within the same bound.
# Its setup repair otherwise resizes thousands of cells on paths that
# already meet, and each faster cell then costs hold buffers, so setup
# repair is held to the cells of failing paths (-few_cells).
proc stage_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      return [list -max_skew $::clock_skew_limit_ps]
    }
    repair_setup {
      return [list -few_cells]
    }
    default {
      return {}
    }
  }
}
