# ==================================================================
# settings.mk : flow settings of the compact variant
# ==================================================================

# Plain assignments only, read after flow/settings.mk, whose values
# these replace.

# ------------------------------------------------------------------
# Timer
# ------------------------------------------------------------------

# Inputs of a gate that carry one signal are timed one by one, as in
# sign-off's timer (runs T1 to T8)
TIMER_JOINT_INPUTS  = 0

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# Hold buffers keep off the nets of setup paths under this slack
HOLD_SETUP_GUARD_PS = 150

# ------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------

# The grade's margins, derived with the aligned timer over layouts L9
# and L10, until the variant's own runs give its own
SYNTH_MARGIN_PS     = 150
PLACE_MARGIN_PS     = 110
CTS_MARGIN_PS       = 50
GRT_MARGIN_PS       = 50
