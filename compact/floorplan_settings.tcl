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

set north_in_centre      0.28
set north_out_centre     0.70
