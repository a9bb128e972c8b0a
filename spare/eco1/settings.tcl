# ==================================================================
# settings.tcl : routing of release 1.6's metal-only change
# ==================================================================

# The change's wires keep to M4 and below, so that only the masks up to
# M4 are cut again. M5 to M9 and the vias from V4 up are held.
set spare_eco_top_layer   M4
set spare_eco_held_layers {M5 M6 M7 M8 M9}
