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

# Hold buffers keep off pins whose setup slack is under this guard
HOLD_SETUP_GUARD_PS = 60
