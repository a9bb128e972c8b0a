..
   ==================================================================
   hold_and_chain_ends.rst : run L6, global-route hold and chain ends
   ==================================================================

==========================================================
Run L6: hold buffers at global route and scan chain ends
==========================================================

L6 is the flow of L4 with three changes: the outline comes from fixed settings, the stitch fixes which chain ends in the ring domain, and the hold repair on global routes buffers only the ends that miss a margin 3 ps wider than the tree stage's. It was built from S6's netlist, as L4 was. Its floorplan, power grid and placement DEF files are byte for byte those of L4, so every difference in the figures below comes from the hold repair.

1 Hold buffers at global route
==============================

1.1 What was read
-----------------

L4's global-route stage added 1,021 hold buffers to the 939 of the tree stage, although few ends missed its margin::

    [INFO RSZ-0046] Found 129 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1021 hold buffers.

The buffers were traced to what they drive in L4's databases, and the hold paths within 30 ps of their slack were timed again with scratch sessions, on the tree stage's estimate, on the global routes before and after the repair, and on the routed extraction. The table gives the 1,021 buffers by their loads. Nearly all are the smallest hold buffer, and no end got more than one.

+--------------------------------------------------+---------+---------------------------------------------+
| Loads                                            | Buffers | Remark                                      |
+==================================================+=========+=============================================+
| Scan inputs (SI) of flops, scan shift paths      | 538     | Timed in both modes                         |
+--------------------------------------------------+---------+---------------------------------------------+
| Macro inputs                                     | 179     | wd_in 169, addr_in 8, ce_in 2 (u_leaf 82)   |
+--------------------------------------------------+---------+---------------------------------------------+
| Data inputs (D) of flops                         | 99      | 16 of them timed in shift mode only         |
+--------------------------------------------------+---------+---------------------------------------------+
| Gates and tree-stage hold buffers on the path    | 205     | Ahead of a common part of the path          |
+--------------------------------------------------+---------+---------------------------------------------+

All of them serve the FF corner. At SS the worst hold slack before the repair was +14.9 ps, above the 10 ps margin. Functional and shift mode give the same ends at FF, because the scan input checks are timed in both. Only 17 ends are timed in shift mode alone, the crossings and reset synchronizer first stages that shift mode times as synchronous, and none of them missed the margin.

1.2 Cause
---------

Of the 129 ends that missed the margin, 122 were scan inputs, 6 macro inputs and 1 a data input. Those also timed at the tree stage had +11.9 ps there on average and +7.7 ps on the global routes. In a trial on the same placement, the repair held to the ends that miss added 128 buffers. The other buffers of L4 padded ends that met the margin narrowly, which the repair does by default.

The 129 ends fall under the margin because the global-route estimate puts the clock later than the tree stage's estimate and the routed extraction do, and unevenly. The table gives the mean change of each part of an end's hold slack at FF, over the ends within 30 ps in both views.

+----------------------------------+-----------------------------+----------------------------+
| Part of the hold slack (ps)      | Tree stage to global route  | Tree stage to extraction   |
+==================================+=============================+============================+
| Launch clock arrival             | +11.9                       | -0.4                       |
+----------------------------------+-----------------------------+----------------------------+
| Capture clock arrival            | +14.1                       | -0.4                       |
+----------------------------------+-----------------------------+----------------------------+
| Capture less launch              | +2.2 (deviation 1.2)        | 0.0 (deviation 0.8)        |
+----------------------------------+-----------------------------+----------------------------+
| Data path                        | -0.2                        | changed by added buffers   |
+----------------------------------+-----------------------------+----------------------------+

The tree stage's estimate, which reads the kit's extraction rules, follows the routed clock to within 1 ps. The global-route estimate, on the fitted layer table, does not. From the global routes to the extraction, an end's hold slack moved +0.6 ps on average, and one end in a hundred lost 2.7 ps or more (7,868 ends). The extraction rules used as the estimate on the same global routes followed the routed clock (capture less launch -0.1 ps, deviation 0.7 ps), but gave +66.4 ps of setup slack at SS against the table's +86.5 ps, so the estimate was left as it is.

The macros' typical-only views and scan shift are not the cause. Their ends lie nearest the margins, so they took most of the padding, but only 6 macro inputs missed, and the scan inputs missed through the clock estimate above.

1.3 Fix
-------

The global-route repair now buffers only the ends that miss its margin, through a repair option that the tool hook gives to that call. Its margins are 3 ps wider than the tree stage's (13 ps, and 28 ps at the macro clock pins), to cover the spread of the estimate against extraction. The tree stage is unchanged.

The trials on L4's placement are given below. Each is one run, and the final hold slack rests on a few ends in each.

+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Tree stage, global route              | Hold buffers            | Global-route | Final setup | Final hold   |
|                                       |                         | hold FF (ps) | SS (ps)     | FF (ps)      |
+=======================================+=========================+==============+=============+==============+
| Padding 10 ps, padding 10 ps (L4)     | 939 + 1,021 = 1,960     | +10.2        | +100.3      | +9.4         |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Padding 10 ps, misses only 10 ps      | 939 + 128 = 1,067       | +10.1        | +108.6      | +9.0         |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Padding 10 ps, misses only 13 ps (L6) | 939 + 299 = 1,238       | +13.0        | +108.9      | +9.8         |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Misses only 10 ps, misses only 13 ps  | 609 + 484 = 1,093       | +13.0        | +108.3      | +9.0         |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Misses only 13 ps at both stages      | 834 + 228 = 1,062       | +13.0        | +99.0       | +9.3         |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Padding 10 ps, margin as added clock  | 939 + 732 = 1,671       | +12.0        | +108.1      | +12.3        |
| uncertainty at global route           |                         |              |             |              |
+---------------------------------------+-------------------------+--------------+-------------+--------------+
| Margin as added clock uncertainty at  | 1,518 + 461 = 1,979     | +12.8        | +83.8       | +12.9        |
| both stages                           |                         |              |             |              |
+---------------------------------------+-------------------------+--------------+-------------+--------------+

The macro margin is 15 ps above the register margin in every row. The last two rows carry the margin as hold uncertainty on the clocks, with the repair's own margin just under zero, and need no tool option. The repair still padded many ends that way, at global route fewer than in L4, and at the tree stage more (1,518 buffers).

1.4 Results
-----------

The table gives L4 and L6 at SS for setup and FF for hold. The flow's figures are its own final report. F8 is sign-off's timing check alone on L6's final DEF, F6 the whole sign-off of L4.

+-----------------------------------+----------+----------+
| Figure                            | L4       | L6       |
+===================================+==========+==========+
| Hold buffers, tree stage          | 939      | 939      |
+-----------------------------------+----------+----------+
| Hold buffers, global route        | 1,021    | 299      |
+-----------------------------------+----------+----------+
| Global-route setup WNS (ps)       | +86.5    | +86.5    |
+-----------------------------------+----------+----------+
| Final setup WNS (ps)              | +100.3   | +108.9   |
+-----------------------------------+----------+----------+
| Final hold WNS, func and shift    | +9.4     | +9.8,    |
| (ps)                              |          | +10.6    |
+-----------------------------------+----------+----------+
| Sign-off setup slack (ps)         | +122.0   | +126.7   |
|                                   | (F6)     | (F8)     |
+-----------------------------------+----------+----------+
| Sign-off hold slack (ps)          | +9.3     | +9.8     |
|                                   | (F6)     | (F8)     |
+-----------------------------------+----------+----------+
| Router DRC violations             | 0        | 0        |
+-----------------------------------+----------+----------+

F8 passed its eight checks (slack, electrical, corners, clocks, constrained, exceptions, sdc, parasitics). Its worst hold end moved to an input port::

    hold/func/FF 0.009763 ns (at least 0), in_data[29] to u_intake.port_data[29]$_DFFE_PP_/D

The own checks passed on L6 (SLVT 7.4%, outline and utilization, and the clock tree in both modes at SS, TT and FF), and so did the layout check. The global-route setup figure is unchanged while sign-off's rose, so the gap between them grows from 35.5 ps to 40.2 ps, which widens the missed correlation target.

2 Scan chain ends
=================

The stitch ordered the clock domains of each chain west first, so whether a chain ended in the ring domain, and the scan_out crossing entry matched, followed the placement. The stitch now ends the chain that holds the most ring_clk flops on one of them and every other chain on a core_clk flop, and it stops when a chain would end otherwise. Exactly one scan_out is then driven from the ring domain in any stitch. The rule gives L4's chains unchanged (the chain report is identical), so L6's placement is L4's.

The crossings check alone on L6's final DEF (run C3) passed 6 of 6, with the entry taking one crossing::

    other/u_ring* pass 1 crossings
    func  u_ring.status_held[35]  ring_clk  scan_out[0]  core_clk  other/u_ring*

The scan shift simulation passed on L6::

    PASS scan-sim: 8 chains, 10929 flops, 2 lockup latches, 6835 shifts

Ending every chain on a core_clk flop, with the ring_clk flops first in each chain, was tried as well. It would need no crossing entry, but it changes chain 0, and any change of the chains gives the incremental placement a new result. The table gives the global-route setup WNS at SS of three placements for each stitch, the second and third with two neighbouring flops of one domain swapped in chain 7 or chain 4.

+------------------------------------+----------+---------------+---------------+
| Stitch                             | As built | Chain 7 swap  | Chain 4 swap  |
+====================================+==========+===============+===============+
| One chain ends in the ring domain  | +86.5    | +89.6         | +67.5         |
| (L4, L6)                           |          |               |               |
+------------------------------------+----------+---------------+---------------+
| Every chain ends on core_clk       | +64.4    | +77.3         | +71.4         |
+------------------------------------+----------+---------------+---------------+

The swaps alone move the figure by up to 19 ps, so three placements cannot tell a cost of the stitch from the spread. The chosen rule keeps L4's placement and its timing. The first row's swaps used L4's hold repair and the second row's L6's, except its first entry.

3 Fixed outline
===============

The floorplan takes the die (241.056 x 218.160 um) and the core (236.736 x 213.840 um) from its settings and no longer from the synthesized area. It stops when the settings disagree with each other, leave the site grid, are too small for the macro slots or leave the aspect range, and when the database's die or core differs from them. Each of these was seen to stop the floorplan on a changed copy of the settings. L6's floorplan DEF is identical to L4's, and its final DEF keeps ``DIEAREA ( 0 0 ) ( 241056 218160 )``.

4 Not run
=========

The whole sign-off was not run on L6, nor the correlation, equivalence and reset checks. The global-route hold margin rests on single runs, and three of the trials above ended under L4's final hold slack. The stitch's last check, that each chain ends in the domain it should, was not seen to fail on a bad input, while its checks for a chain without a core_clk flop were.
