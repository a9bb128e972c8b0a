# ==================================================================
# crossings.tcl : resets and ring to core crossings, functional mode
# ==================================================================

# ------------------------------------------------------------------
# Register patterns
# ------------------------------------------------------------------

# Flattened register names of enc_ring and enc_sync, which synthesis keeps
set handshake_first_stages {u_ring.u_*_sync.meta*}
set config_shadow          {u_ring.shadow_config*}
set status_snapshot        {u_ring.status_snapshot*}

# ------------------------------------------------------------------
# Bound
# ------------------------------------------------------------------

set crossing_bound $core_clk_period

# ------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------

# A reset pin is asynchronous and reaches only its own two-flop
# synchronizer here, so its wire is bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs

# Hold has no meaning for an asynchronous pin ahead of a synchronizer.
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------
# Request and acknowledge synchronizers
# ------------------------------------------------------------------

# Both handshakes send four-phase levels from the other clock into a
# two-flop synchronizer, so only the wire to its first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins $handshake_first_stages/D]

# The first stage may go metastable by design, so hold is not checked.
set_false_path -hold -to [get_pins $handshake_first_stages/D]

# ------------------------------------------------------------------
# Configuration, ring_clk to core_clk
# ------------------------------------------------------------------

# The shadow is loaded with the request and held while it is high. The
# core reads it two core_clk edges after the first stage samples the
# request, so one core_clk period bounds it with margin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells $config_shadow] -to [get_clocks core_clk]

# Held data has no hold race with the capturing clock.
set_false_path -hold -from [get_cells $config_shadow] -to [get_clocks core_clk]

# ------------------------------------------------------------------
# Status, core_clk to ring_clk
# ------------------------------------------------------------------

# The status snapshot is loaded with its request and held until the
# acknowledge returns. The ring reads it two ring_clk edges after the
# first stage samples the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells $status_snapshot] -to [get_clocks ring_clk]

# Held data has no hold race with the capturing clock.
set_false_path -hold -from [get_cells $status_snapshot] -to [get_clocks ring_clk]
