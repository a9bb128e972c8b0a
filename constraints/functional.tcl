# ==================================================================
# functional.tcl : functional mode at the period set by the caller
# ==================================================================

# Expects core_clk_period, ring_clk_period and constraints_dir, and
# defines the clocks from them.

source [file join $constraints_dir clocks.tcl]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan is off in functional mode: the clock gates follow their enables,
# the reset synchronizers are in the path and the flops load data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Load of the stream ports
set stream_load_ff 5

source [file join $constraints_dir ports.tcl]

# ------------------------------------------------------------------
# Intake and output streams
# ------------------------------------------------------------------

set_input_delay  {*}$core_clk_arrival -max 450 $stream_inputs
set_input_delay  {*}$core_clk_arrival -min 0   $stream_inputs
set_output_delay {*}$core_clk_arrival -max 560 $stream_outputs
set_output_delay {*}$core_clk_arrival -min 0   $stream_outputs

# ------------------------------------------------------------------
# Configuration and status ring
# ------------------------------------------------------------------

set_input_delay  {*}$ring_clk_arrival -max 5000 $ring_inputs
set_input_delay  {*}$ring_clk_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_clk_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_clk_arrival -min 0    $ring_outputs

# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------

set_input_delay  {*}$core_clk_arrival -max [expr {$core_clk_period / 2}] $test_inputs
set_input_delay  {*}$core_clk_arrival -min 0                              $test_inputs
set_output_delay {*}$core_clk_arrival -max [expr {$core_clk_period / 2}] $test_outputs
set_output_delay {*}$core_clk_arrival -min 0                              $test_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The reset pins are asynchronous and bounded with the crossings. The
# zero delay only ties each to its clock, so that no endpoint is left
# unconstrained.
set_input_delay {*}$core_clk_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$ring_clk_arrival 0 [get_ports ring_rst_n]

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

source [file join $constraints_dir crossings.tcl]
