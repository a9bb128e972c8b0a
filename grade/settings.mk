# ==================================================================
# settings.mk : flow settings of the 900 MHz grade
# ==================================================================

# Plain assignments only, read after flow/settings.mk, whose values
# these replace. The period is set in the grade's constraints.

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

# The largest loss of each stage against sign-off on the grade's
# layouts L9 and L10 (runs F14 and F15), rounded up to 10 ps
SYNTH_MARGIN_PS     = 150
PLACE_MARGIN_PS     = 110
CTS_MARGIN_PS       = 50
GRT_MARGIN_PS       = 50
