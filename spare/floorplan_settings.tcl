# ==================================================================
# floorplan_settings.tcl : spare cell clusters of the spare variant
# ==================================================================

# The variant keeps the low-power variant's outline, channels, pins and
# macro clock gates.
source [file join [file dirname [file normalize [info script]]] .. lp floorplan_settings.tcl]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One cluster near each point of a 20 um grid where the rows are free
# and the square around the point holds logic. From any cell a cluster
# lies at most half a pitch away in x and in y, unless the cell stands
# in a strip that holds none.
set spare_cluster_pitch      20.0
set spare_cluster_rows       3
set spare_narrow_rows        14
set spare_macro_keepout      2.16
set spare_min_logic_cells    1

# Each cluster takes the decode fix or the single register change of
# the Design Specification on its own. The spares are RVT, which leaks
# a tenth of LVT, except one LVT buffer for a slow or long ECO net. The
# two HB4 hold cells give 40 to 49 ps each at FF, which a register
# taking a ring_clk value on core_clk needs (review finding DR-56).
set spare_cluster_cells {
  nand2   NAND2xp5_ASAP7_75t_R   2
  nor2    NOR2xp67_ASAP7_75t_R   1
  and2    AND2x2_ASAP7_75t_R     1
  or2     OR2x2_ASAP7_75t_R      1
  aoi21   AOI21xp5_ASAP7_75t_R   1
  oai21   OAI21xp5_ASAP7_75t_R   1
  aoi22   AOI22xp5_ASAP7_75t_R   1
  oai22   OAI22xp5_ASAP7_75t_R   2
  xnor2   XNOR2xp5_ASAP7_75t_R   1
  inv     INVxp67_ASAP7_75t_R    2
  invx2   INVx2_ASAP7_75t_R      1
  hold    HB1xp67_ASAP7_75t_R    2
  hold4   HB4xp67_ASAP7_75t_R    2
  buf     BUFx2_ASAP7_75t_R      1
  bufx4   BUFx4_ASAP7_75t_L      1
  reg     SDFHx1_ASAP7_75t_R     4
}
set spare_tie_master         TIELOx1_ASAP7_75t_R
set spare_tie_fanout         16
