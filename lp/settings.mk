# ==================================================================
# settings.mk : flow settings of the low-power variant
# ==================================================================

# Plain assignments only, read after the compact variant's settings,
# whose values these replace.

# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------

# Synthesis maps to RVT as well, where its estimate leaves slack, and
# the later repairs move cells back to LVT or SLVT where timing needs
# them. Mapped to LVT and SLVT alone, the variant's cells leaked 0.114
# mW at TT and the block 1.274 mW, over the limit of 1.24 mW (run F26),
# since the placement that moved most cells of release 1.3 to RVT left
# them at LVT here.
SYNTH_VTS           = LVT SLVT RVT

# ------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------

# Derived from the compact layout L16 against its sign-off (run M7)
SYNTH_MARGIN_PS     = 150
PLACE_MARGIN_PS     = 100
CTS_MARGIN_PS       = 50
GRT_MARGIN_PS       = 40
