# ==================================================================
# floorplan_settings.tcl : outline, macro slots, channels and pins
# ==================================================================

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The outline is frozen with the RTL. It was sized once from the
# synthesized area at the starting utilization, and is no longer taken
# from the netlist, so that a later change of the logic cannot move it.
set die_width            241.056
set die_height           218.160
set core_width           236.736
set core_height          213.840
set core_margin          2.16
set core_step_x          0.432
set core_step_y          2.16
set core_site            asap7sc7p5t

# Targets that the frozen outline was sized to, the utilization taken
# over the floorplan's cells and macros
set core_utilization     0.52
set core_utilization_of  floorplan
set core_aspect_min      1.0
set core_aspect_max      1.3

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Every kit macro has its signal pins on the left edge, so N puts them
# west and FN puts them east.
set macro_slots {
  u_symbuf0  fakeram7_2048x39  FN
  u_symbuf1  fakeram7_2048x39  N
  u_hist0    fakeram7_256x256  FN
  u_hist1    fakeram7_256x256  N
  u_table    fakeram_256x128   N
  u_leaf     fakeram7_64x256   FN
  u_pkg0     fakeram7_64x256   FN
  u_pkg1     fakeram7_64x256   N
  u_merge    fakeram7_128x64   FN
}

# Origins snap to 2.16 um in y, a multiple of both the row height and
# the M4 track pitch, so that the mirrored copies keep their pins on
# tracks.
set macro_step_x         0.108
set macro_step_y         2.16
set macro_halo           2.16

# A strip in front of each pin edge is held at half density, so that the
# hold buffers on the macro inputs find room beside the pins.
set hold_room_depth      4.32
set hold_room_density    50

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

set channel_center       40.0
set channel_symbuf_min   20.0
set channel_table_min    20.0
set stack_gap            4.32
set band_gap             8.64
set north_band_min       21.6

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# North edge, west to east, in the stream switch's order
set north_in_pins {
  in_valid       1
  in_ready       1
  in_data        32
  in_last        1
  in_origin      12
}
set north_out_pins {
  out_valid      1
  out_ready      1
  out_data       64
  out_last       1
}

# West edge, north to south, above u_symbuf0
set west_pins {
  ring_in        1
  ring_out       1
  ring_shift     1
  ring_update    1
  ring_rst_n     1
  ring_clk       1
  core_clk       1
  core_rst_n     1
  scan_mode      1
  scan_en        1
  scan_in        8
  scan_out       8
}

set north_pin_layer      M5
set west_pin_layer       M4
set pin_pitch            1.44
set pin_length           0.24
set north_in_centre      0.28
set north_out_centre     0.70
set west_pin_top_gap     2.16

# ------------------------------------------------------------------
# Layers and taps
# ------------------------------------------------------------------

set signal_layer_min     M2
set signal_layer_max     M7
set clock_layer_min      M4
set supply_pin_layer     M9
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Target density of global placement, and the sites of room kept on
# each side of every register while it is placed
set place_density            0.60
set place_register_padding   0

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# Where a clock gate drives a macro's clock pin alone: whether the gate
# is placed at that pin, and how many levels above the register leaf
# nearest it the gate hangs on the tree (0: on the leaf)
set macro_gate_at_pin        0
set macro_gate_tree_level    0

# Cell that each such gate is sized to when it is placed (empty: as
# synthesized)
set macro_gate_master        ""

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Clusters of spare cells on a grid of this pitch in um (0: none), each
# of spare_cluster_rows rows, or of spare_narrow_rows where only a
# column of the widest cell's width is free. A cluster keeps this far
# from every macro and out of every placement blockage, and a grid
# square with fewer than spare_min_logic_cells cells of logic gets
# none. Each entry of the cluster list gives a kind, its master and its
# count. Every input is tied low through tie cells of at most
# spare_tie_fanout loads.
set spare_cluster_pitch      0
set spare_cluster_rows       3
set spare_narrow_rows        14
set spare_macro_keepout      2.16
set spare_min_logic_cells    0
set spare_cluster_cells      {}
set spare_tie_master         TIELOx1_ASAP7_75t_R
set spare_tie_fanout         16

# Clock port whose tree clocks the spare registers
set spare_clock_port         core_clk

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chain_count     8

# Clock that times scan_out, on which every chain but one ends
set scan_end_clock       core_clk

# ------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------

# A layout variant reads its own outline, channels and pins over these.
if {[info exists ::env(LAYOUT_VARIANT_SETTINGS)] && $::env(LAYOUT_VARIANT_SETTINGS) ne ""} {
  source $::env(LAYOUT_VARIANT_SETTINGS)
}
