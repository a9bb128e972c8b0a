..
   ==================================================================
   compact.rst : runs of the compact variant, U1 to F21
   ==================================================================

==============================================
Runs U1 to F21: the compact variant at 800 MHz
==============================================

The compact variant is release 1.1's RTL at 800 MHz on a die of at most 44,100 um2, with no more workload power than release 1.1 (Design Specification, section 18). Each layout run below was made with ``make cmp-NAME`` in the working tree with the place-and-route stages on 8 threads. P7, P8, P10, P11 and T14 were scratch runs of the placement and tree stages on copies of the flow, on 4 threads. Power checks were ``signoff run --only power`` on the layout as it stood.

1 Runs
======

The runs are listed below in the order they were made.

+--------+--------------------------------------------------+--------------------------------------------------+
| Run    | What was run                                     | Result                                           |
+========+==================================================+==================================================+
| U1     | Vertical signal wires across each channel of L8  | Centre channel 1,118 wires at the histogram      |
|        | (F10's routed DEF), scripts/channel_usage.py     | level and 872 at the sorter level on 2,566       |
|        |                                                  | tracks, table channel 305 on 1,560, symbol       |
|        |                                                  | buffer channels 9 and 6 (specification, section  |
|        |                                                  | 18.4)                                            |
+--------+--------------------------------------------------+--------------------------------------------------+
| S10    | Synthesis of release 1.1's RTL with the          | 60,630 cells, S8's netlist byte for byte         |
|        | variant's settings                               |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| P5     | First placement, pin groups centred on 28% and   | +147.0 ps at SS, 65.2% of the core               |
|        | 70% of the width                                 |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| L11    | P5 routed, post-route ECO, fill, GDS             | Tree +72.5, global route +86.1, final +119.0 ps, |
|        |                                                  | hold +10.7 ps; 1,808 hold and 474 clock tree     |
|        |                                                  | cells; no overflow, 0 DRC                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| P6     | Placement with L8's pin pattern moved 25.92 um   | -58.8 ps at SS on u_selector.tf_wd[49] to [51]   |
|        | west (DR-39)                                     |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| L12    | P6 routed                                        | Tree -74.0, global route +82.2, final +124.1 ps; |
|        |                                                  | 3,642 hold and 577 clock tree cells, 261 of the  |
|        |                                                  | 448 leaves BUFx4                                 |
+--------+--------------------------------------------------+--------------------------------------------------+
| P7     | P6's grid placed with one site of room beside    | Placement +110.0, tree +66.7 ps; 261 clock       |
|        | every cell, then the tree (4 threads)            | buffers, 1,266 hold cells                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| P8     | P6's grid placed at a density of 0.50, then the  | Placement +114.3, tree +51.2 ps; 332 clock       |
|        | tree (4 threads)                                 | buffers, 2,234 hold cells                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| L13    | Layout with P7's room in the variant's settings  | Final +126.6 ps, hold +10.3 ps; 1,639 hold and   |
|        |                                                  | 277 clock tree cells; routed wire 614,000 um     |
|        |                                                  | against L11's 553,000                            |
+--------+--------------------------------------------------+--------------------------------------------------+
| F20    | Whole sign-off command on L13 with --record      | SIGNOFF FAIL: 28 checks passed, goals failed on  |
|        |                                                  | power_mw 53.887 mW against 53.7; hold-cost       |
|        |                                                  | failed on hold6990                               |
+--------+--------------------------------------------------+--------------------------------------------------+
| P9     | Room beside the registers alone, then the tree   | Placement +72.9, tree +31.1 ps; 247 clock        |
|        |                                                  | buffers, tree wire 13,797 um, legalized HPWL     |
|        |                                                  | 497,859 um against P7's 541,044                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| L14    | Layout with P9's room                            | Final +138.5 ps, hold +10.8 ps; power check      |
|        |                                                  | 53.858 mW                                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| L15    | L14 with power recovery after global-route       | Area -0.1%, 1,463 cones rebuilt; power check     |
|        | repair                                           | 53.854 mW; taken out                             |
+--------+--------------------------------------------------+--------------------------------------------------+
| T14    | Tree options on L14's placement: slew aim,       | None below the default's clock power estimate    |
|        | cluster diameter 40 and 100 um, no NDR, skew     |                                                  |
|        | limit 40 and 55 ps, buffer lists                 |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| P10    | Room beside the registers at densities 0.70,     | 0.70: HPWL 460,892 um, 269 clock buffers, tree   |
|        | 0.75 and 0.80                                    | wire 13,054 um, tree +71.8 ps; 0.75 and 0.80:    |
|        |                                                  | 364 and 437 clock buffers                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| P11    | Two sites of room beside the registers, and one  | 440 and 420 clock buffers                        |
|        | on the right side alone                          |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| L16    | Layout with P10's density of 0.70                | Final +120.8 ps, hold +10.1 ps; 1,852 hold and   |
|        |                                                  | 291 clock tree cells; power check 53.808 mW      |
+--------+--------------------------------------------------+--------------------------------------------------+
| U2     | Channel wires on L16's routed DEF                | Centre 1,209 and 1,183, table 202 on 804 tracks, |
|        |                                                  | symbol buffer channels 23 and 7 on 670           |
+--------+--------------------------------------------------+--------------------------------------------------+
| T13    | Reference register of the port budgets on L13,   | Traced to the two implementations of the         |
|        | flow's timer with F20's extraction               | constraints' clock-arrival helper (section 5)    |
+--------+--------------------------------------------------+--------------------------------------------------+
| F21    | Whole sign-off command on L16 with --record      | SIGNOFF OPEN: 28 checks passed, the power goal   |
|        |                                                  | open and listed (53.808 against 53.7 mW); setup  |
|        |                                                  | +120.9, hold +10.2 ps                            |
+--------+--------------------------------------------------+--------------------------------------------------+
| M7     | make cmp-stage-margins, L16 against F21          | Largest losses 90.2, 49.5, 33.9 and 11.7 ps      |
+--------+--------------------------------------------------+--------------------------------------------------+
| Q1     | make cmp-leakage on L16, and the same script on  | SS at 100 C: 1.592 against 1.628 mW; TT: 1.220   |
|        | K2                                               | against 1.226 mW                                 |
+--------+--------------------------------------------------+--------------------------------------------------+
| T15    | L16 on F21's SS extraction, flow's timer         | Worst slack 0 at 1,129.2 ps, on                  |
|        | aligned, the grade's constraints with core_clk   | u_selector.tf_wd[63]                             |
|        | at 1,125 to 1,133 ps                             |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+

2 Outline and channels (U1, P5, L11, U2)
========================================

The outline of section 18.2 keeps the height of release 1.0 and narrows the core to 197.424 um, with the channel widths that U1 gave (section 18.4). The first placement, with each stream pin group centred on its share of the width, reached +147.0 ps at SS with 65.2% of the core placed, and its layout L11 routed without overflow and with no DRC violation, at +119.0 ps. No channel was full. The table gives the wires across each channel of L16, the final layout, beside L8's, as run U2 counted them on the routed DEF.

+--------------------------------+------------------+------------------+-----------------+
| Cut                            | L8 wires, tracks | L16 wires,       | L16 share of    |
|                                |                  | tracks           | the tracks      |
+================================+==================+==================+=================+
| Centre, histogram level        | 1,118 of 2,566   | 1,209 of 2,566   | 47%             |
+--------------------------------+------------------+------------------+-----------------+
| Centre, sorter level           | 872 of 2,566     | 1,183 of 2,566   | 46%             |
+--------------------------------+------------------+------------------+-----------------+
| Table channel                  | 305 of 1,560     | 202 of 804       | 25%             |
+--------------------------------+------------------+------------------+-----------------+
| West symbol buffer channel     | 9 of 1,558       | 23 of 670        | 3%              |
+--------------------------------+------------------+------------------+-----------------+
| East of the table store        | 6 of 1,554       | 7 of 673         | 1%              |
+--------------------------------+------------------+------------------+-----------------+
| Below the table store          | 277 of 4,190     | 443 of 2,553     | 17%             |
+--------------------------------+------------------+------------------+-----------------+
| North band, horizontal         | 295 of 1,402     | 241 of 1,402     | 17%             |
+--------------------------------+------------------+------------------+-----------------+

The shares count every track of M3, M5 and M7 (M2, M4 and M6 for the north band). About 54 of the 64 vertical tracks a micron are free of the grid, so the centre channel uses about 56% of its usable tracks at both levels.

3 Pin pattern and the clock tree (P6, L12, P7, P8, L13)
=======================================================

The review found that the centred pin groups started 68.5 um apart against 85.0 um on L8, so that a stream switch made for release 1.0 could not meet both (DR-39). The pins now keep L8's pattern, moved west by 25.92 um, and the layout check compares each pin with L8's floorplan. Its placement P6 fell to -58.8 ps on three u_selector.tf_wd ends, whose count-pass adders were split across u_hist1: part of the cone sat in the table channel at x = 141.7 um and part in the centre channel at x = 103.6 um, so the path crossed the macro twice::

    _105578_/Y (OAI21xp5_ASAP7_75t_R)   123.86  651.83   (103.6, 148.0)
    _112096_/CON (FAx1_ASAP7_75t_R)      97.69  749.51   (141.7, 145.5)
    _112137_/SN (FAx1_ASAP7_75t_L)      203.07 1064.79   (141.7, 146.6)
    _113429_/Y (AND2x2_ASAP7_75t_R)      93.20 1157.99   (103.6, 148.8)
                                               -58.78   slack (VIOLATED)

Its layout L12 closed at +124.1 ps, but with 577 clock tree cells and 3,642 hold cells. The tree builder's log showed the cause of the first::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 66.9 ps at the
    registers ... and drive 64 pin(s) at most
    [INFO CTS-0018]     Created 560 clock buffers.

261 of its 448 leaf buffers were BUFx4, against 3 of 244 tree cells on L8, because the rows beside the register clusters had no room for BUFx8 and BUFx12f at 65%. With most paths under 150 ps after the tree (-74.0 ps), the guarded hold repair kept 4,628 nets from its first pass and placed 2,669 hold cells. P7 kept one site of room on each side of every cell during placement: the tree had 261 buffers and the placement +110.0 ps. P8, a lower density target of 0.50 without room, gave 332 buffers. L13 took P7's room into the flow and closed at +126.6 ps with 1,639 hold cells and 277 clock tree cells, but its routed wire grew from 553,000 to 614,000 um.

4 Power (F20 to L16)
====================

F20, the whole sign-off command on L13, passed every check but one goal::

    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 53.887 (at most 53.7)

The power check's instance table, grouped by unit against release 1.1's (F17), put the whole difference in the clock tree: 2.673 against 2.528 mW, with 270 tree cells against 244. The hold cells draw 0.01 mW in both. Room beside the registers alone (P9) kept the tree's leaves at full size with less spread and the placed wire back at L8's (HPWL 497,859 against 499,874 um). L14 drew 53.858 mW. Power recovery after the global-route repair (L15) rebuilt 1,463 cones of logic for 0.1% of the area and saved 0.003 mW, so it was taken out again, since rebuilt cones also lengthen the equivalence proof. T14 tried the tree builder's own options on L14's placement, each judged by the clock group of a power estimate on the tree's database. None came below the default: a slew aim raised by -load_ratio, cluster diameters of 40 and 100 um, no non-default rules, skew limits of 40 and 55 ps, and buffer lists without BUFx12f or with BUFx8 leaves. P10 raised the placement density with the room beside the registers. At 0.70 the wire fell by 7% (HPWL 460,892 um) and the tree to 269 buffers and 13,054 um, while at 0.75 and 0.80 the rows filled again (364 and 437 buffers). L16 took 0.70 and drew 53.808 mW.

The table gives the power of each layout beside release 1.1's.

+---------------------+-----------+-----------+-----------+-----------+-------------+
| Figure (mW)         | K2 (F17)  | L13 (F20) | L14       | L16       | L16 against |
|                     |           |           |           |           | K2          |
+=====================+===========+===========+===========+===========+=============+
| Total               | 53.698    | 53.887    | 53.858    | 53.808    | +0.110      |
+---------------------+-----------+-----------+-----------+-----------+-------------+
| Clock group         | 2.678     | 2.863     | 2.820     | 2.802     | +0.124      |
+---------------------+-----------+-----------+-----------+-----------+-------------+
| Sequential group    | 7.153     | 7.144     | 7.165     | 7.162     | +0.009      |
+---------------------+-----------+-----------+-----------+-----------+-------------+
| Combinational group | 0.781     | 0.793     | 0.787     | 0.757     | -0.024      |
+---------------------+-----------+-----------+-----------+-----------+-------------+
| Macros              | 43.087    | 43.087    | 43.086    | 43.087    | 0.000       |
+---------------------+-----------+-----------+-----------+-----------+-------------+
| Leakage             | 1.240     | 1.232     | 1.242     | 1.234     | -0.006      |
+---------------------+-----------+-----------+-----------+-----------+-------------+

The tree's leaf nets are as long as L8's (4,864 against 4,845 um of half-perimeter over 239 and 226 leaves, measured on L14 and L8), but its upper levels have 47 nets and 2,635 um against 34 and 1,988 um. Why the tree builder makes more upper levels on this outline was not traced. The variant therefore misses the power goal by 0.11 mW, 0.2%, and the item stands in the pending list with its figure.

5 Reference register of the port budgets (T13)
==============================================

Run T12 of the grade found that the flow's timer and sign-off's take different reference registers for the output budgets. The constraints take them from the clock-arrival helper that the sign-off installation provides, which names the register clock pin nearest the mean arrival at every corner of the session. The helper has two implementations: one for OpenSTA, which sign-off runs, reads path arrivals at each register's clock pin, and one for the place-and-route tool, which lacks OpenSTA's inner commands, reads the midpoint of its arrival report. Sign-off times each corner in a session of its own and took u_intake.recency[202] at SS, u_sorter.u_scan.assembly[161] at TT and u_sorter.leaf_wd[200] at FF on L13 (its effective constraints of F20). The flow's timer, on the same extraction at SS alone, took u_sorter.u_merge.u_stream_b.slot_key[0][85]. Among its 10,841 rising-edge registers, whose mean arrival is 263.113 ps, its choice lies 0.0003 ps from the mean, and sign-off's 0.0106 ps, 19th in its ranking. Both registers are ties to within a hundredth of a picosecond, and the two implementations order them differently. The two registers then differ in their early arrival and in the clock path they share with the launching register, which sets the reconvergence credit, and that difference gave the 28.3 ps of T12 on in_ready. The constraints of releases 1.0 to 1.2 stay as they are, since their layouts must rebuild byte for byte, so the difference remains and is listed as a weakness of the flow's port timing.

6 Sign-off of L16 (F21)
=======================

F21 was the whole sign-off command on L16 with ``--record``, after ``make cmp-layout`` had rebuilt L16 byte for byte (final DEF md5 e94c078b...) from the committed flow. It ended::

    FAIL  goals        7 of 8 items passed
            fail power_mw: 53.808 (at most 53.7) [open: the compact variant draws 53.81 mW ...]
    SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed in func and shift at SS, TT and FF, among them the die area goal (44,012 against 44,100 um2), the frozen check of the ports and their order against L8, DRC, LVS, IR drop, the bench on the RTL and both netlists, coverage (98.6% of lines, 98.3% of branches) and mutants (30 of 30, 19 of 20 in control logic, survivor 91 as before). The project's own checks passed: VT share (8.1% SLVT), outline and utilization (aspect 1.081, 65.6% of the core), the clock tree in both modes at each corner, scan-sim through the eight chains, reset-xcheck, the routed layout check with the pin comparison against L8, the equivalence of the final netlist with the RTL (1,731 of 1,731 points, registers free) and hold-cost (no hold cell on the 100 worst setup paths). Correlation on the variant's own global route met the slack target (+107.1 against +120.9 ps, 13.8 ps apart) and missed the other two: 57.5% of the nets within 10% of their extracted capacitance and 97 of the 100 worst paths within 5%, listed in the pending list. The table gives the figures beside release 1.1's. Power, leakage and IR drop rest on the macros' typical views and assumed power, and are estimates.

+------------------------------------------+-----------------------------+-----------------------------+
| Figure                                   | Release 1.1 (K2, F13 and    | Compact variant (L16, F21)  |
|                                          | F17)                        |                             |
+==========================================+=============================+=============================+
| Die, core                                | 241.056 x 218.160 um        | 201.744 x 218.160 um        |
|                                          | (52,589 um2); 236.736 x     | (44,012 um2); 197.424 x     |
|                                          | 213.840 um                  | 213.840 um                  |
+------------------------------------------+-----------------------------+-----------------------------+
| Utilization of the core, cells, taps and | 54.7%                       | 65.6%                       |
| macros                                   |                             |                             |
+------------------------------------------+-----------------------------+-----------------------------+
| Aspect ratio, long over short            | 1.105                       | 1.081, west edge the longer |
+------------------------------------------+-----------------------------+-----------------------------+
| Setup slack, func SS / TT / FF           | +107.2 / +326.4 / +399.3 ps | +120.9 / +343.3 / +408.6 ps |
+------------------------------------------+-----------------------------+-----------------------------+
| Setup slack, shift SS / TT / FF          | +3,883.8 / +4,222.3 /       | +3,848.1 / +4,215.1 /       |
|                                          | +4,410.0 ps                 | +4,414.0 ps                 |
+------------------------------------------+-----------------------------+-----------------------------+
| Hold slack, SS / TT / FF                 | +22.0 / +15.0 / +10.6 ps    | +21.0 / +16.1 / +10.2 ps    |
+------------------------------------------+-----------------------------+-----------------------------+
| Cells synthesized; placed; cell area     | 60,630; 66,530; 8,705 um2   | 60,630; 66,943; 8,730 um2   |
+------------------------------------------+-----------------------------+-----------------------------+
| Hold cells; clock tree cells (routed)    | 1,417; 253                  | 1,852; 291                  |
+------------------------------------------+-----------------------------+-----------------------------+
| Wire length                              | 571,881 um                  | 526,770 um                  |
+------------------------------------------+-----------------------------+-----------------------------+
| Global-route overflow                    | 0                           | 0                           |
+------------------------------------------+-----------------------------+-----------------------------+
| SLVT share of the routed cells           | 8.9%                        | 8.1%                        |
+------------------------------------------+-----------------------------+-----------------------------+
| Leakage at TT (sign-off)                 | 1.240 mW                    | 1.234 mW                    |
+------------------------------------------+-----------------------------+-----------------------------+
| Leakage at SS, 100 C (make leakage, run  | 1.628 mW, of which cells    | 1.592 mW, of which cells    |
| Q1)                                      | 0.468                       | 0.432                       |
+------------------------------------------+-----------------------------+-----------------------------+
| Workload power at TT                     | 53.70 mW                    | 53.81 mW, goal 53.7 missed  |
+------------------------------------------+-----------------------------+-----------------------------+
| Clock skew (sign-off); register skew at  | 21.2 ps; 22.7 ps            | 24.2 ps; 21.0 ps            |
| SS (own check)                           |                             |                             |
+------------------------------------------+-----------------------------+-----------------------------+
| Worst clock slew at SS (own check)       | 81.8 ps                     | 72.7 ps                     |
+------------------------------------------+-----------------------------+-----------------------------+
| core_clk mean insertion at SS            | 224.8 ps (L8)               | 254.5 ps                    |
+------------------------------------------+-----------------------------+-----------------------------+
| SS period at zero setup slack (run T15)  | About 1,143 ps, period less | 1,129.2 ps, about 886 MHz   |
|                                          | slack                       |                             |
+------------------------------------------+-----------------------------+-----------------------------+
| Static IR drop, worst rail               | 0.28%                       | 0.275% (1.93 mV)            |
+------------------------------------------+-----------------------------+-----------------------------+
| Block cycles, workload / worst / random  | 5,370.2 / 9,809 / 9,629     | 5,370.2 / 9,809 / 9,629     |
+------------------------------------------+-----------------------------+-----------------------------+

7 Stage margins (M7) and hand-off
=================================

``make cmp-stage-margins`` compared each stage of L16 with F21 endpoint by endpoint over the core_clk ends under 300 ps at the stage. The largest losses are 90.2 ps at placement, 49.5 ps after the tree and 33.9 ps at global route, and the final stage comes within 11.7 ps of sign-off, so the margins derived for the variant are 100, 50 and 40 ps, against the grade's 110, 50 and 50 ps with which L16 was built. The variant's settings keep the grade's margins, since L16 is the layout that was signed off, and the derived ones stand in section 18.7 of the specification for its next build. ``make cmp-views`` wrote the hand-off views of L16 and read each back: a GDS of 289 cells on 201.744 x 218.160 um with 140 port and 2 supply labels, an abstract of 142 pins, timing models at SS, TT and FF with 140 pins each, and a netlist of 461,594 instances that links with each corner's parasitics and both constraint modes (24 unloaded drivers without parasitics); read back at SS the functional constraints gave +119.5 ps setup and +21.1 ps hold. ``make cmp-integration-figures`` measured the pins and the clock insertion of the integration notes, section 14.

8 Not run or not closed
=======================

The variant misses its power goal by 0.11 mW (section 4), and the item stands in the pending list with its figure. Two of the three correlation targets are missed on its own global route. The stage margins of M7 were derived but not yet used for a build. Leakage at SS is the flow's own measurement with the kit's SS libraries at 100 C and the macros' typical view. T13 explains the difference in the port reference registers, but the constraints were not changed. The power checks of L14 to L16 were partial runs of the sign-off command (power alone), and the whole command ran on L13 (F20) and L16 (F21).
