# ==================================================================
# ports.tcl : port groups, drive and load of both modes
# ==================================================================

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set stream_inputs  [get_ports {in_valid in_data* in_last in_origin* out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data* out_last}]
set ring_inputs    [get_ports {ring_in ring_shift ring_update}]
set ring_outputs   [get_ports ring_out]
set test_inputs    [get_ports {scan_en scan_mode scan_in*}]
set test_outputs   [get_ports scan_out*]
set reset_inputs   [get_ports {core_rst_n ring_rst_n}]
set clock_inputs   [get_ports {core_clk ring_clk}]

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load $stream_load_ff [concat $stream_inputs $stream_outputs]
set_load 10              [concat $ring_inputs $ring_outputs $test_inputs $test_outputs $reset_inputs]

# ------------------------------------------------------------------
# Clock arrival for port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_clk_arrival [at_mean_arrival core_clk]
set ring_clk_arrival [at_mean_arrival ring_clk]
