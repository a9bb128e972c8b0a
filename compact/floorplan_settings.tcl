# ==================================================================
# floorplan_settings.tcl : outline and channels of the compact variant
# ==================================================================

# Read over flow/floorplan_settings.tcl, whose other values hold.

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The placed area of release 1.0 at 65% of the core, on the height of
# the release: the column of u_leaf, u_pkg0 and u_hist0 and the north
# band above it fix the height, so only the width shrinks.
set die_width            201.744
set die_height           218.160
set core_width           197.424
set core_height          213.840

# Target of the placed cells, taps and macros over the core
set core_utilization     0.65
set core_utilization_of  placed

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

# The centre channel keeps its width, since the histogram rows and the
# sorter weights cross it. The symbol buffer and table channels carry
# 39-bit and 128-bit words and shrink to what their buses and port
# registers need.
set channel_center       40.0
set channel_symbuf_min   10.0
set channel_table_min    12.0

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The stream pins of layout L8 moved west as one, by twelve steps of
# the 2.16 um strap pitch of M5, so that the stream switch meets the
# same pin pattern and every pin keeps its place between the straps.
# L8's groups start at 35.326 and 120.355 um before the track snap.
set north_pin_shift      25.92
set north_in_start       [expr {35.326 - $north_pin_shift}]
set north_out_start      [expr {120.355 - $north_pin_shift}]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# At 65% the rows next to the register clusters fill up, and the tree
# builder then drives its leaves with small buffers of fewer loads,
# about twice as many as on the release (run L12). One site of room on
# each side of every register keeps space for leaf buffers of full
# size. Room around every cell did the same but lengthened the wires
# by a tenth (runs P7, L13 and P9).
set place_register_padding   1

# The release's target density of 0.60 spreads the logic over the
# narrower channels. At 0.70, with the room beside the registers, the
# placed wire is 7% shorter and the clock tree 5% (runs P10 and L16).
set place_density            0.70
