# ==================================================================
# settings.mk : flow settings of the low-power variant
# ==================================================================

# Plain assignments only, read after the compact variant's settings,
# whose values these replace.

# ------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------

# Derived from the compact layout L16 against its sign-off (run M7)
SYNTH_MARGIN_PS     = 150
PLACE_MARGIN_PS     = 100
CTS_MARGIN_PS       = 50
GRT_MARGIN_PS       = 40
