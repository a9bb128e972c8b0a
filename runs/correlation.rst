..
   ==================================================================
   correlation.rst : layer RC fit and correlation with extraction
   ==================================================================

================================================
Runs R1 to R7: layer RC fit and correlation
================================================

The specification asks for three results at SS in functional mode: 90% of the nets routed over 20 um within 10% of their extracted capacitance, the 100 worst paths within 5% of their extracted delay, and a worst slack at global route within 25 ps of sign-off's. ``make correlation`` measures all three against the extraction that sign-off leaves, and ``make layer-rc-fit`` fits the table. Both read the global-route database (``route_global.odb``), the final layout and sign-off's ``parasitics/SS.spef``.

1 Method
========

The estimate is the router's global-route estimate with the flow's layer table, written to SPEF. A net is judged by its routed length, and its total capacitance (ground and coupling) is compared with the extraction's. The judged paths are sign-off's 100 worst, one per endpoint, each timed again in both databases as the worst path through its pins, from the launching register's clock pin to the endpoint. The global route's own 100 worst paths are reported beside them, because choosing paths by the estimate picks those whose delay it overstates. The global-route slack is the flow's own figure from the stage report.

The fit needs each net's length on each layer as the estimator sees it. One estimate per layer is taken with 1 kilohm and 1 fF per um on that layer and nothing on the others, and one with the vias alone. The capacitance per um of M2 to M7 then follows from a least-squares fit of the relative error over the nets routed over 20 um, and the resistance the same way with the vias at the kit's values. The result is ``flow/layer_rc_fit.tsv``, which the technology set-up writes into ``layer_rc.tcl`` for every stage.

2 Runs on layout L2
===================

R1 is the check on layout L2 with the platform's table. R2 is the table fitted to L2, applied to L2's global routes again without a new layout. R3 replaces the table with the kit's extraction rules as the estimator's model.

+----------------------------------+------------------+------------------+------------------+
| Figure                           | R1, platform     | R2, fitted       | R3, rules        |
+==================================+==================+==================+==================+
| Nets within 10%                  | 48.2%            | 57.1%            | 57.7%            |
+----------------------------------+------------------+------------------+------------------+
| Capacitance ratio, median        | 1.074            | 0.968            | 1.045            |
+----------------------------------+------------------+------------------+------------------+
| Ratio, 5th and 95th percentile   | 0.864, 1.351     | 0.806, 1.210     | 0.857, 1.289     |
+----------------------------------+------------------+------------------+------------------+
| Sign-off's paths within 5%       | 78 of 100        | 96 of 100        | not measured     |
+----------------------------------+------------------+------------------+------------------+
| Path delay error, median         | +3.4%            | +2.2%            | not measured     |
+----------------------------------+------------------+------------------+------------------+
| Global-route WNS (ps)            | +53.1            | +64.9            | +41.5            |
+----------------------------------+------------------+------------------+------------------+
| Sign-off WNS (ps), run F3        | +107.0           | +107.0           | +107.0           |
+----------------------------------+------------------+------------------+------------------+

R2 and R3 re-estimate L2's global routes, so their slack is an indication only. The fitted capacitance per um is 0.150 to 0.162 fF, against 0.147 to 0.189 fF in the platform's table.

3 Causes
========

The nets target is out of reach of any per-layer table at global route on this block. Two reasons were given, and R7 withdrew the first.

* The router's per-net length report gives global routes 24% longer than the detailed routes (median over the nets over 5 um), and only 68.5% of the nets over 20 um within 10% of their routed length once the median ratio is taken out. R7 (section 6) found that this report adds one GCell per wire, and that the global routes themselves are as long as the detailed routes, so this is no bound on the estimate. The detailed router does move much of a net to other layers.
* The extracted capacitance per um of routed wire spreads from 0.127 to 0.226 fF (5th to 95th percentile), since coupling depends on the neighbours. A per-layer fit on the detailed routes' own lengths places only 37.6% of the nets within 10% (42.8% with terms for vias and pins).

The slack gap has two parts. On the same layout and the same sign-off SPEF, the flow's timer gives +97.3 ps and sign-off's +107.0 ps, because they compute the slew at the far pins of long nets differently (for example ``_102772_/A`` behind a 22.5 fF net, 60.3 ps against 50.6 ps of cell delay). The rest is the estimate's excess on the worst paths, which sit near the macros' pin edges.

The flow's own extraction, which the stage reports after routing use, gives 8.1% more capacitance than sign-off's (median; 72.4% of nets within 10%). Its final slack on L2 was therefore +79.6 ps, where the flow's timer gives +97.3 ps on sign-off's SPEF. The two extractions differ in their engines, not in their set-up (rules file, corner, coupling threshold and reach were each tried), so from run L5 on the ECO and fill stages extract with sign-off's own extractor, whose SPEF equals sign-off's (runs L5 and L6 record it).

4 Fix and results
=================

The fitted table of R2 is now the flow's table, and layouts L3 and L4 were built with it. R4 is the check on L3 against an extraction by sign-off's own commands, whose slack matched sign-off run F4's +91.2 ps; R5 is the check that ``make signoff`` ran after F6 on L4.

+------------------------------------+--------------+--------------+
| Figure                             | R4, L3       | R5, L4 (F6)  |
+====================================+==============+==============+
| Nets within 10%                    | 59.5%        | 59.8%        |
+------------------------------------+--------------+--------------+
| Capacitance ratio, median          | 0.967        | 0.962        |
+------------------------------------+--------------+--------------+
| Ratio, 5th and 95th percentile     | 0.815, 1.196 | 0.809, 1.189 |
+------------------------------------+--------------+--------------+
| Sign-off's paths within 5%         | 93 of 100    | 95 of 100    |
+------------------------------------+--------------+--------------+
| Path delay error, median and worst | +1.6%, -7.6% | +1.2%, +6.6% |
+------------------------------------+--------------+--------------+
| Global route's paths within 5%     | 83 of 100    | 77 of 100    |
+------------------------------------+--------------+--------------+
| Global-route WNS (ps)              | +61.8        | +86.5        |
+------------------------------------+--------------+--------------+
| Sign-off WNS (ps)                  | +91.2 (F4)   | +122.0 (F6)  |
+------------------------------------+--------------+--------------+
| Difference (ps)                    | -29.4        | -35.5        |
+------------------------------------+--------------+--------------+

A fit on L3 gave every layer's capacitance within 2.5% of the fit on L2 (M2 0.1475 against 0.1498 fF per um, M7 0.1612 against 0.1559), so the table has settled and a refit would not move the figures. On L4 the flow's timer on sign-off's SPEF gives +121.5 ps against sign-off's +122.0 ps, so the whole of R5's slack gap lies in the estimate. The worst path of the estimate runs from ``u_counter.row_valid0`` to ``u_selector.stage2_below[4]``, whose nets the global routes give 16 to 39% more capacitance than the extraction (``_072728_/Y`` 2.90 against 2.09 fF), and which has 85.5 ps of slack estimated against 163.6 ps extracted. The global-route slack is the least over many paths with an error of a few percent each, so it takes the path that the estimate overstates most.

Nets by routed length, R5 (ratio of estimate to extraction)::

    0 to 2 um     37,821 nets   median 1.038   quartiles 0.896, 1.222
    2 to 5 um     13,306 nets   median 1.023   quartiles 0.922, 1.148
    5 to 10 um     6,856 nets   median 1.010   quartiles 0.932, 1.102
    10 to 20 um    4,810 nets   median 0.997   quartiles 0.923, 1.081
    20 to 40 um    3,376 nets   median 0.975   quartiles 0.908, 1.054
    over 40 um     3,735 nets   median 0.950   quartiles 0.885, 1.029

5 Crowding factors, R6
======================

R6 tried a fourth way on L4's global routes: the router's crowding factors, which scale a wire's capacitance between a lone and a crowded value. The estimate is linear in the two factors, so two probe estimates (one factor at 1 and the other at 0) gave each net's lone and crowded parts, and a least-squares fit over the nets routed over 20 um gave 0.610 and 1.778 on top of the fitted table. That placed 64.0% of the nets within 10% (59.8% without), but the global-route slack fell from +86.5 to +75.6 ps, 46.4 ps from sign-off's, since the critical nets sit in crowded logic. It was not adopted.

6 Global route calibration, R7
==============================

R7 tried to bring the global route itself closer to the detailed router, in three parts: the GCell size, the capacity of each layer, and the capacity in front of the macros' pin edges. Each setting was derived once from L4's routed layout and not swept. The global route was redone on L4's database after repair (``route_global.odb``), so that netlist and placement are L4's, and the result was compared with L4's detailed routes and with the extraction of sign-off run F6. The layout was not rebuilt, because the share of nets within 10% of their routed length fell.

6.1 Settings
------------

The router uses a GCell of 0.57 um (422 by 382 GCells), replaces a GCell grid that the database holds with its own, and takes no command for the GCell size, so the size stayed as it is.

Each layer keeps the share of its capacity given by its share of the routed wire over its share of the global routes, divided by the largest such ratio. M5, which the global route uses least against the detailed routes, keeps all of its tracks. The layers of L4 (all nets) and the derived adjustments are these.

+-------+---------------------+---------------------+-----------------+--------------------+
| Layer | Routed wire (um)    | Global routes (um)  | Ratio of shares | Adjustment         |
+=======+=====================+=====================+=================+====================+
| M2    | 87,404              | 70,075              | 1.227           | none               |
+-------+---------------------+---------------------+-----------------+--------------------+
| M3    | 148,363             | 152,364             | 0.958           | 0.23               |
+-------+---------------------+---------------------+-----------------+--------------------+
| M4    | 117,465             | 125,798             | 0.919           | 0.26               |
+-------+---------------------+---------------------+-----------------+--------------------+
| M5    | 97,945              | 77,737              | 1.240           | none               |
+-------+---------------------+---------------------+-----------------+--------------------+
| M6    | 72,749              | 72,914              | 0.982           | 0.21               |
+-------+---------------------+---------------------+-----------------+--------------------+
| M7    | 34,942              | 51,055              | 0.673           | 0.46               |
+-------+---------------------+---------------------+-----------------+--------------------+

M2's 0.01 was left out, because the router takes whole tracks off a GCell edge and would have removed one of its 14 or 15. For the same reason the other adjustments removed 25.3, 31.6, 24.6 and 54.6% of M3, M4, M6 and M7.

In front of each macro pin edge, over the halo and the hold room (6.48 um deep, along the macro's height), the detailed routes still used M5 far more and M3 far less than the global routes with the layer adjustments. The same rule on the layers that run along the edge gave a further adjustment in these strips, as follows. M4, which carries the macro pins, and the other layers across the edge kept their tracks, so that pin access was not narrowed.

+-------+---------------------+---------------------+----------------+--------------------+
| Layer | Routed wire (um)    | Global routes (um)  | Ratio          | Adjustment         |
+=======+=====================+=====================+================+====================+
| M3    | 17,735              | 24,890              | 0.713          | 0.48               |
+-------+---------------------+---------------------+----------------+--------------------+
| M5    | 20,203              | 14,679              | 1.376          | none               |
+-------+---------------------+---------------------+----------------+--------------------+
| M7    | 7,727               | 7,349               | 1.051          | 0.24               |
+-------+---------------------+---------------------+----------------+--------------------+

6.2 Results
-----------

The figures below are of the global route alone. The first column holds L4's own global routes, with R5's figures where R5 has them and R7's measurement otherwise. The second is the global route redone without a change, which is the reference for the other two, since the stage's routes were updated after repair. A net's length on its global route is the sum of its route segments, and its length in the estimate comes from the resistance of the one-layer probes of section 1. The slack of the three R7 columns is that of a plain global route on L4's repaired netlist, without the stage's repair, and so an indication only.

+----------------------------------------+--------------+--------------+--------------+----------------+
| Figure                                 | R5, L4       | R7, again    | R7, layers   | R7, layers and |
|                                        |              |              |              | pin edges      |
+========================================+==============+==============+==============+================+
| Nets over 20 um, global-route length   | 91.9%        | 90.4%        | 89.2%        | 86.7%          |
| within 10% of routed                   |              |              |              |                |
+----------------------------------------+--------------+--------------+--------------+----------------+
| The same, length in the estimate       | 97.8%        | 96.4%        | 94.5%        | 92.0%          |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Routed wire on the global route's      | 68.9%        | 68.0%        | 68.3%        | 68.6%          |
| layers, median per net                 |              |              |              |                |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Global over routed wire, M5 and M7     | 0.79, 1.46   | 0.79, 1.46   | 0.85, 1.24   | 0.91, 1.27     |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Nets within 10% of extracted           | 59.8%        | 58.9%        | 56.5%        | 56.7%          |
| capacitance                            |              |              |              |                |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Sign-off's paths within 5%             | 95 of 100    | 96 of 100    | 95 of 100    | 98 of 100      |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Global-route WNS (ps)                  | +86.5        | +83.7        | +91.5        | +74.2          |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Difference from sign-off's +122.0 ps   | -35.5        | -38.2        | -30.5        | -47.8          |
+----------------------------------------+--------------+--------------+--------------+----------------+
| GCell edges over the adjusted capacity | 0            | 0            | 7            | 35             |
+----------------------------------------+--------------+--------------+--------------+----------------+
| Global route, wall time (s)            | 3.0          | 3.5          | 4.9          | 5.3            |
+----------------------------------------+--------------+--------------+--------------+----------------+

The check of the whole attempt reported::

    net_cap_within_10pct          56.7 % (target 90 %)
    signoff_paths_within_5pct     98.0 % (target 100 %)
    slack_difference_ps           -47.8 (window 25)

The layer adjustments moved the layer totals toward the routed ones, but not the layers of single nets, and the strips in front of the pin edges made the global routes 1.4% longer (557,486 against 549,581 um) with 35 edges over their adjusted capacity (every one of them with free tracks). Every share fell, and the global-route slack moved away from sign-off's, so none of the settings was adopted. The table was not refitted, no layout was built and no sign-off timing was run on R7's routes. The calibrated routes were not routed in detail, so their effect on the detailed route is unknown.

6.3 Cause
---------

R7's measurement replaces the route-shape cause of section 3. The segments of L4's global routes add up to 549,943 um against 558,869 um routed, and the lengths of 91.9% of the nets over 20 um lie within 10% of the routed ones, 98.5% of those that reach a macro pin. The spread lies in the capacitance per um of the estimate, which scales each wire's capacitance with the global routes around it. Over the nets routed over 20 um this factor runs from 0.877 to 1.356 of the table's value (5th to 95th percentile), and it follows the extraction's own ratio to the table with a correlation coefficient of 0.74. With the estimate's lengths, the table's values alone would place 27.0% of these nets within 10%, and each net's extracted capacitance per um would place 97.5%.

7 Open
======

Layout L8, the release layout, was measured by the correlation check of sign-off run F10. Sign-off's 100 worst paths all lie within 5% of their extracted delay there (worst +4.6%, median +1.0%), so that result is met. The other two stay missed and are listed in the pending list with F10's figures: 61.3% of the nets over 20 um lie within 10% of their extracted capacitance, and the global-route setup slack of +59.4 ps lies 47.6 ps from sign-off's +107.0 ps. Of that 47.6 ps, 32.3 ps lie between the global-route estimate and the extraction, both timed by the router's timer (+59.4 against the flow's final +91.7 ps on a SPEF equal to sign-off's), and 15.3 ps between the router's timer and sign-off's on the same parasitics, which was not traced further. On L4 the two timers agreed within 0.5 ps on their worst paths. Before L8, all three results were missed, with R5's figures. Four ways of estimating were tried (the platform's table, the fitted table, the extraction rules and the fitted crowding factors), and R7 calibrated the global route itself. The global routes already match the detailed routes in length, so what could still close the results is a capacitance per um at global route that follows each net's neighbours as the extraction sees them.
