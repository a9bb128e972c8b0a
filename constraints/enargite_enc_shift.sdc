# ==================================================================
# enargite_enc_shift.sdc : scan shift mode constraints
# ==================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Both clocks run at the tester's 100 MHz and are timed as one domain,
# since every chain crosses between them through a lockup latch.
set core_clk_period 10000
set ring_clk_period 10000

source [file join $constraints_dir clocks.tcl]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift: the clock gates are open, the reset synchronizers are bypassed
# and every flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Every pin takes the same load in shift
set stream_load_ff 10

source [file join $constraints_dir ports.tcl]

# ------------------------------------------------------------------
# Ports of core_clk
# ------------------------------------------------------------------

set core_inputs  [concat $stream_inputs $test_inputs [get_ports core_rst_n]]
set core_outputs [concat $stream_outputs $test_outputs]

set_input_delay  {*}$core_clk_arrival -max 5000 $core_inputs
set_input_delay  {*}$core_clk_arrival -min 0    $core_inputs
set_output_delay {*}$core_clk_arrival -max 5000 $core_outputs
set_output_delay {*}$core_clk_arrival -min 0    $core_outputs

# ------------------------------------------------------------------
# Ports of ring_clk
# ------------------------------------------------------------------

set ring_inputs [concat $ring_inputs [get_ports ring_rst_n]]

set_input_delay  {*}$ring_clk_arrival -max 5000 $ring_inputs
set_input_delay  {*}$ring_clk_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_clk_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_clk_arrival -min 0    $ring_outputs
