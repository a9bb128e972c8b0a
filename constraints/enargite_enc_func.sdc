# ==================================================================
# enargite_enc_func.sdc : functional mode constraints
# ==================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_clk_period 1250
set ring_clk_period 10000

source [file join $constraints_dir functional.tcl]
