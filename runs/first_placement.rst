..
   ==================================================================
   first_placement.rst : runs P1 and P2, first placed layout
   ==================================================================

===================================
Runs P1 and P2: first placed layout
===================================

P1 placed the S4 netlist (MERGE_WIDTH = 8) on the plan's first floorplan, with u_merge placed N like u_pkg1 below it. The layout check failed on the macro's orientation, because the placer put the decision logic east of the macro while its pins faced west::

    FAIL: u_merge.u_macro: pins face west, its logic lies east (mean x 136.1 um, macro centre 128.3 um)
    check_layout: FAIL, 1 faults

u_merge is narrow and sits on the west side of the right-hand macro column, so the free rows east of it fill with the sorter's logic. P2 places it FN, with its pins toward that logic. Nothing else changed.

+-----------------------------------+----------------------+
| Figure                            | P2                   |
+===================================+======================+
| Core (um)                         | 236.736 x 213.840    |
+-----------------------------------+----------------------+
| Die (um)                          | 241.056 x 218.160    |
+-----------------------------------+----------------------+
| Utilization at floorplan          | 51.6%                |
+-----------------------------------+----------------------+
| Utilization after placement       | 54.3%                |
+-----------------------------------+----------------------+
| WNS at SS, ideal clocks           | +113.4 ps            |
+-----------------------------------+----------------------+
| WNS with the 100 ps margin        | +13.4 ps             |
+-----------------------------------+----------------------+
| Scan chains                       | 8, of 1,369 or 1,370 |
+-----------------------------------+----------------------+
| SLVT share of placed cells        | 6.8%                 |
+-----------------------------------+----------------------+

The worst placed path of each loop that cannot be pipelined, from the loop report::

    loop move_to_front  slack_ps    425.5  u_intake.recency[2025] -> u_intake.recency[1980]
    loop histogram0     slack_ps    335.3  u_hist0.u_macro/rd_out[233] -> u_hist0.u_macro/wd_in[142]
    loop histogram1     slack_ps    361.0  u_hist1.u_macro/rd_out[45] -> u_hist1.u_macro/wd_in[222]
    loop merge          slack_ps    258.6  u_sorter.u_merge.u_stream_a.head[1] -> u_sorter.u_merge.u_stream_a.window_item[2][12]

The worst path overall runs through the selector's count-pass adder tree, from blk_select to tf_wd, at +113.4 ps. Placement repair moved most non-critical cells to RVT (78.7% of the placed cells), with 14.4% LVT.

Not yet known from these runs: clock tree insertion and skew, hold buffers, routing overflow and extracted timing. The hold-room strips before each macro's pin edge only thin global placement and are removed before legalization.
