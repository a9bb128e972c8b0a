# ==================================================================
# enargite_enc_900_func.sdc : functional mode of the 900 MHz grade
# ==================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# DDR5-7200 controller clock at 1:4, set here alone
set core_clk_period 1111
set ring_clk_period 10000

source [file join $constraints_dir functional.tcl]

# ------------------------------------------------------------------
# Scan connections between the clocks
# ------------------------------------------------------------------

# At 1111 ps core_clk shares an edge with ring_clk only every 11.11 us,
# beyond the timer's reach, so a scan connection from one clock to the
# other is timed against two edges as little as 1 ps apart. At 1250 ps
# the clocks meet every 10 ns and these paths got a whole period. Scan
# enable at 0 deselects every scan input in this mode, so they carry no
# data here, and shift mode times them as one domain. They are bounded
# as the other crossings are.
set_max_delay $crossing_bound -ignore_clock_latency -from $test_inputs -to [get_clocks ring_clk]
set_false_path -hold -from $test_inputs -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $test_outputs

# A lockup latch drives only the scan input of the next flop, which is
# of the other clock. The latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
