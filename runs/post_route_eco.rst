..
   ==================================================================
   post_route_eco.rst : run L5, sign-off's extraction and the ECO
   ==================================================================

===========================================================
Run L5: sign-off's extraction in the flow, post-route ECO
===========================================================

L5 is layout L4's flow with two changes. The ECO and fill stages take their parasitics from OpenROAD's extraction of the stage's DEF, which is the engine that sign-off runs, and a new ECO stage between routing and fill repairs the routed database on those parasitics. Synthesis, placement, clock tree and routing are L4's, and the routed DEF of L5 is L4's file byte for byte.

1 Extraction
============

1.1 Cause
---------

On L4's final DEF the router's extraction gave 108,318.6 fF over the 69,904 extracted nets, 9.3% more than sign-off's 99,134.3 fF in run F6. Over the nets routed over 20 um the median net read 8.0% more, and 72.6% of them fell within 10%. The flow's final setup slack was therefore +100.3 ps against sign-off's +122.0 ps.

The set-up of both extractions was compared item by item, and none of the items explains the gap.

* Both read the platform's rules file, which holds a single model, so the corner cannot differ.
* The coupling threshold only moves small couplings to ground. Thresholds of 0 and 1 fF gave the router the same totals as its default.
* Sign-off reads the DEF into a new database from the kit's LEF. The router read the DEF that way and gave every net the same capacitance, to a millionth, as from its own database, which carries the fitted layer table.
* Sign-off sets the cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), which the kit's LEF lacks. The flow's database holds the same values on V1 to V8 from its layer table. They bear on resistance alone, and the router's total resistance was 1.8% below sign-off's.
* Both ran with their default reach. The router's totals were the same with a context of 5 or 10 layers and a coupling reach of 10 or 20 tracks as with its defaults.

The gap lies in the engines. A least-squares fit of each net's capacitance over its routed length on each layer, its vias and its pins (R squared 0.98 for both files) gives the capacitance per um below. The router counts more of each wire to ground (75,742 fF to ground and 32,576 fF of coupling, against sign-off's 46,325 and 52,810), most of all on M2, which lies just above the cells' M1.

+-------+-----------------------+---------------------+------------+
| Layer | Sign-off (fF per um)  | Router (fF per um)  | Difference |
+=======+=======================+=====================+============+
| M2    | 0.179                 | 0.210               | +17%       |
+-------+-----------------------+---------------------+------------+
| M3    | 0.141                 | 0.151               | +7%        |
+-------+-----------------------+---------------------+------------+
| M4    | 0.161                 | 0.171               | +6%        |
+-------+-----------------------+---------------------+------------+
| M5    | 0.188                 | 0.201               | +7%        |
+-------+-----------------------+---------------------+------------+
| M6    | 0.142                 | 0.149               | +5%        |
+-------+-----------------------+---------------------+------------+
| M7    | 0.206                 | 0.206               | 0%         |
+-------+-----------------------+---------------------+------------+
| Via   | 0.051 fF each         | 0.056 fF each       | +10%       |
+-------+-----------------------+---------------------+------------+

No option of the router selects another engine, so its extraction cannot be set up as sign-off's. Its reach options can be fitted instead: a vertical context of one layer, a coupling reach of two tracks and an older engine version brought the total to within 0.2%, but only 16.9% of the nets came within 1%. That is a fit to one layout, and it was not adopted.

1.2 Fix
-------

The ECO stage runs a short OpenROAD script on the routed DEF, and again on its own DEF after a change, and the fill stage runs it on the final DEF. The script reads the kit's LEF and the DEF, sets each cut's resistance in ohms from the flow's layer table, chooses model 0 of the platform's rules and extracts with the default options. On L4's final DEF its SPEF equals sign-off's SPEF of F6 byte for byte, apart from the date line. One extraction takes about 40 s on three threads. V9 gets no resistance, because the flow's table has none and no signal net reaches it.

The table compares the extractions of L4's final DEF and the flow's final timing on each. Slack is the worst at SS for setup and at FF for hold, in functional mode.

+------------------------+---------------+------------------+---------------+---------------+
| Figure                 | Router, L4    | Router, fitted   | L5 set-up     | Sign-off, F6  |
|                        | as built      | (not adopted)    |               |               |
+========================+===============+==================+===============+===============+
| Total capacitance (fF) | 108,318.6     | 99,009.3         | 99,134.3      | 99,134.3      |
+------------------------+---------------+------------------+---------------+---------------+
| Ratio to sign-off      | 1.093         | 0.999            | 1.000         | 1.000         |
+------------------------+---------------+------------------+---------------+---------------+
| Median net ratio       | 1.127         | 0.997            | 1.000         | 1.000         |
+------------------------+---------------+------------------+---------------+---------------+
| Nets within 1%         | 0.4%          | 16.9%            | 100%          | 100%          |
+------------------------+---------------+------------------+---------------+---------------+
| Nets within 10%        | 31.4%         | 91.9%            | 100%          | 100%          |
+------------------------+---------------+------------------+---------------+---------------+
| Setup slack (ps)       | +100.3        | +120.6           | +121.5        | +122.0        |
+------------------------+---------------+------------------+---------------+---------------+
| Hold slack (ps)        | +9.4          | +9.7             | +9.3          | +9.3          |
+------------------------+---------------+------------------+---------------+---------------+

The 0.5 ps of setup that remains comes from the two timers' delay calculation on the same SPEF (correlation record, section 4).

2 ECO stage
===========

The ECO stage reads the routed database and its DEF, extracts as above and times both modes at SS and FF. It then runs repair_design, setup repair without margin (the parasitics are sign-off's), hold repair at the flow's margins of 10 ps and 25 ps at the macro inputs, and repair_design again. Hold repair pads only the ends that miss the margin. In a first trial it padded every end near the margin as well, and put 738 buffers behind the single end under it. When anything changed, the stage legalizes, closes the incremental global route, routes in detail and extracts again. It writes ``eco.odb``, ``eco.def`` and ``eco.rpt``, from which the fill stage goes on.

The stage fails on a missing input or extractor, an extraction that leaves no SPEF, a driver without parasitics beyond the unrouted nets, a scene without a constrained path, a router or antenna violation, and a slack that ends below zero and below its value before, or a limit broken more often than before.

On L4's routed database it added one hold buffer, in front of the scan input of ``u_emitter.meta_select[61]``, the one end under the 10 ps margin::

    cells_added                  1
    cells_removed                0
    cells_resized                0
    cells_moved                  0
    nets_reconnected             2
    nets_rerouted                2
    result                       changed

    figure                             before        after
    setup_wns_ps_func_SS                121.5        121.5
    hold_wns_ps_func_SS                  12.4         20.3
    hold_wns_ps_func_FF                   9.3         10.3
    hold_wns_ps_shift_FF                  9.3         10.3
    slew_violations                         0            0

The stage took 1 min 48 s of a 4 min 53 s ``make layout`` from the clock tree to the picture, two extractions included. Run again on its own output it changed nothing in 62 s and wrote the DEF byte for byte as it was read.

The final figures of L5 are given below. Sign-off timed L5's final DEF with ``--only timing`` (parasitics, electrical, slack, corners, exceptions, clocks, constrained and sdc all passed). Its SPEF equals the flow's ``final.spef`` apart from the date line.

+--------------------------------+--------------+--------------+----------------+
| Figure                         | L4, flow     | L5, flow     | L5, sign-off   |
+================================+==============+==============+================+
| Setup slack, func SS (ps)      | +100.3       | +121.5       | +122.0         |
+--------------------------------+--------------+--------------+----------------+
| Hold slack, worst (ps)         | +9.4         | +10.3        | +10.3          |
+--------------------------------+--------------+--------------+----------------+
| Hold buffers                   | 1,960        | 1,961        | \-             |
+--------------------------------+--------------+--------------+----------------+

``make own-checks`` passed on L5's final layout (SLVT 7.3%, utilization and the clock tree in both modes at SS, TT and FF), and so did ``make scan-sim`` (8 chains, 10,929 flops) and ``make reset-xcheck``.

3 Bad inputs
============

Each trial ran the stage on a copy outside the build, and none is kept.

+--------------------------------------------------+--------------------+-------------------------------------+
| Input                                            | Hold at FF (ps)    | Result                              |
+==================================================+====================+=====================================+
| L4's routed database, every 50th of its 1,960    | +9.2 to +10.3      | 6 hold buffers, 12 nets rerouted    |
| hold buffers removed and rerouted                |                    |                                     |
+--------------------------------------------------+--------------------+-------------------------------------+
| The hold buffers in front of the 25 ends with    | -11.7 to +10.3     | 26 hold buffers, 52 nets rerouted,  |
| the least hold slack removed and rerouted        |                    | setup unchanged at +121.5 ps        |
+--------------------------------------------------+--------------------+-------------------------------------+
| A copy of the stage that strips the hold buffers | +9.3 to -4.2       | fails: the repair left the layout   |
| of the ten worst ends after its repair           |                    | worse                               |
+--------------------------------------------------+--------------------+-------------------------------------+
| No routed database                               | \-                 | fails: input missing                |
+--------------------------------------------------+--------------------+-------------------------------------+
| An extractor that is not installed               | \-                 | fails: extractor not found          |
+--------------------------------------------------+--------------------+-------------------------------------+
| The clock tree's DEF, which has no wires         | \-                 | fails: no SPEF                      |
+--------------------------------------------------+--------------------+-------------------------------------+
| The DEF of the second trial beside L4's database | \-                 | fails: 49 drivers without and 25    |
|                                                  |                    | with partial parasitics             |
+--------------------------------------------------+--------------------+-------------------------------------+
| The fill stage given that SPEF beside L5's       | \-                 | fails: 50 drivers without and 26    |
| database                                         |                    | with partial parasitics             |
+--------------------------------------------------+--------------------+-------------------------------------+

4 Open
======

The route stage still reports its own figures after detailed routing (``route_timing.rpt``) on the router's extraction, so they stay about 21 ps pessimistic. The ECO report's column before the repair gives the routed database on sign-off's engine. The global-route correlation targets are unchanged, since the global-route stage is unchanged.

Sign-off ran on L5 for timing alone. The whole command (equivalence of the netlist with its new buffer, DRC, LVS and the rest) and ``make correlation`` were not run on L5. The ECO's setup repair and repair_design found nothing to do on L4, so only hold repair has been seen to change a routed database. The fitted extraction of section 1.1 was measured on L4 alone.
