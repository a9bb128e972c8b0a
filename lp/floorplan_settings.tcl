# ==================================================================
# floorplan_settings.tcl : macro clock gates of the low-power variant
# ==================================================================

# The variant keeps the compact variant's outline, channels and pins.
source [file join [file dirname [file normalize [info script]]] .. compact floorplan_settings.tcl]

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# Each gate stands at its macro's clock pin, so the gated net is short
set macro_gate_at_pin     1

# Each gate hangs on a copy of the buffer one level above the register
# leaf nearest it, so the gate's delay takes the place of the leaf's
set macro_gate_tree_level 1

# The synthesized ICGx1 drives the macro pin with a 234 ps slew and
# 152 ps of delay at SS, which makes the macro's clock 90 ps later than
# the registers' (run L17). ICGx4 gives 64 ps and 59 ps.
set macro_gate_master     ICGx4_ASAP7_75t_L
