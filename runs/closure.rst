..
   ==================================================================
   closure.rst : runs S7 to F10, closure of the RTL with the table fold
   ==================================================================

======================================================
Runs S7 to F10: closure of the RTL with the table fold
======================================================

The RTL was changed after the freeze so that no block exceeds 4,096 + 49,152 / MERGE_WIDTH cycles (the sort budget of the Design Specification, section 3.3). These runs took the changed RTL to a layout that sign-off passes from a clean checkout, with the frozen outline held as settings, the chain-end rule, the hold repair of missed ends and the post-route ECO stage.

1 Synthesis and first layout
============================

S7 synthesized the RTL with the fold at MERGE_WIDTH 8: 60,328 cells, 7,370 um2 of cell area and 5.6% SLVT, against 60,038 cells and 7,320 um2 for S6. Its ideal worst slack moved from -180.7 to -367.0 ps, in the merge unit's stream window, which the change did not touch. The synthesis estimate of the layout met the clock by 3.9 ps, on the selector's count-pass adder tree.

A first layout of that netlist with the flow of L4 came out 241.488 um wide, 0.432 um wider than the frozen die, since the floorplan still sized the core from the synthesized area. The floorplan now takes the die and core as settings (run L6). L7 is the first layout with all the changes. The flow's final setup slack was +110.2 ps on sign-off's own extractor and hold +11.1 ps at FF, with 1,373 hold buffers against L4's 1,960. Its ECO stage found nothing to change.

2 Sign-off of L7
================

F9 ran the whole command on L7 in the working tree (not with ``--record``). It passed 27 checks and failed two::

    FAIL  electrical   11 of 13 items passed, 354 s
            fail slew/func/SS: 1 pins over; worst scan_en_3_3/A 0.3211 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_en_3_3/A 0.3211 ns (at most 0.32)
    FAIL  record       15 of 20 items passed, 0 s
            fail bench_block_cycles: 5370.2, recorded as 5219.8 (within 104)
    SIGNOFF FAIL enargite_enc (not signed off): 27 passed; failed: electrical, record

Setup slack was +119.2 ps and hold +11.2 ps. The record failed as expected, since the figures of F6 no longer apply. The slew miss lay on the scan enable tree. Its root stood at the scan_en port on the west edge and drove the four top-level buffers directly, over a net of 49 fF that reaches 200 um to the east edge. The router's timer gave 296 ps at the far end and sign-off's timer 321 ps on the same parasitics. The tree is kept from repair, since timing repair would otherwise rebuild it for a path that only scan shift uses, and repair_design does not cut a routed net for length. The ECO stage therefore saw no miss and could not have repaired it.

The root now drives one trunk buffer placed at the centre of the top level, which drives the four. In L8 the worst slew on the tree is 252 ps in sign-off's timer, at a top-level buffer.

3 Layout L8
===========

L8 differs from L7 in the trunk buffer alone. The buffer is added after global placement, and the placement that followed changed, so setup at global route moved from +81.1 to +59.4 ps and the flow's final setup slack from +110.2 to +91.7 ps. The L6 trials showed the same spread of about 20 ps when two flops of a chain were swapped. Hold at FF is +10.6 ps, with 1,413 hold buffers. The ECO stage added one hold buffer in front of the one end under its margin and rerouted two nets.

4 Clean-checkout sign-off F10
=============================

F10 is ``make signoff`` in a clean clone of commit 59612d7, with ``build/`` empty. It rebuilt synthesis and the layout, whose final DEF equals L8's byte for byte, ran the whole command with ``--record`` on eight cores and then the project's own checks, in 27 minutes 37 seconds::

    PASS  electrical   13 of 13 items passed, 395 s
    PASS  slack        36 of 36 items passed, 397 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS enargite_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed but the correlation check::

    build/checks/vt_share.rpt:result  pass  SLVT 9.0% <= 35.0%
    PASS scan-sim: 8 chains, 10951 flops, 3 lockup latches, 6845 shifts, 10.2 s
    PASS reset-xcheck: 4 phases, no unknown control output after release, 2.6 s
    miss  net capacitance: 61.3 % of nets within 10 %, 90 % wanted
    miss  global-route slack +59.4 ps is 47.6 ps from sign-off's +107.0 ps, 25 ps allowed

Sign-off's 100 worst paths now all lie within 5% of their extracted delay (worst +4.6%), so that target is met on L8. The figures of L4 and L8 are given below.

+------------------------------------------+--------------------------------+--------------------------------+
| Figure                                   | L4, F6                         | L8, F10                        |
+==========================================+================================+================================+
| Cells synthesized                        | 60,038 (S6)                    | 60,328 (S7)                    |
+------------------------------------------+--------------------------------+--------------------------------+
| Logic, hold and clock tree cells routed  | 64,203, 1,960, 278             | 64,498, 1,413, 253             |
+------------------------------------------+--------------------------------+--------------------------------+
| Setup slack, sign-off                    | +122.0 ps                      | +107.0 ps                      |
+------------------------------------------+--------------------------------+--------------------------------+
| Hold slack, sign-off                     | +9.3 ps                        | +10.7 ps                       |
+------------------------------------------+--------------------------------+--------------------------------+
| Flow's final setup slack                 | +100.3 ps, router's extraction | +91.7 ps, sign-off's extractor |
+------------------------------------------+--------------------------------+--------------------------------+
| Global-route setup slack                 | +86.5 ps                       | +59.4 ps                       |
+------------------------------------------+--------------------------------+--------------------------------+
| core_clk register skew, SS               | 18.3 ps                        | 21.6 ps                        |
+------------------------------------------+--------------------------------+--------------------------------+
| Worst clock-path slew, SS                | 85.6 ps                        | 81.8 ps                        |
+------------------------------------------+--------------------------------+--------------------------------+
| SLVT share                               | 7.3%                           | 9.0%                           |
+------------------------------------------+--------------------------------+--------------------------------+
| Wire length                              | 558,170 um                     | 567,299 um                     |
+------------------------------------------+--------------------------------+--------------------------------+
| Cell area                                | 8,651 um2                      | 8,670 um2                      |
+------------------------------------------+--------------------------------+--------------------------------+
| Power, workload (estimate)               | 53.6 mW                        | 53.7 mW                        |
+------------------------------------------+--------------------------------+--------------------------------+
| Static IR drop (estimate)                | 0.28%                          | 0.28%                          |
+------------------------------------------+--------------------------------+--------------------------------+
| Scan                                     | 8 chains, 10,929 flops, 2      | 8 chains, 10,951 flops, 3      |
|                                          | lockup latches                 | lockup latches                 |
+------------------------------------------+--------------------------------+--------------------------------+
| block_cycles_worst                       | 14,780                         | 9,809                          |
+------------------------------------------+--------------------------------+--------------------------------+
| Nets within 10% of extracted capacitance | 59.8%                          | 61.3%                          |
+------------------------------------------+--------------------------------+--------------------------------+
| Sign-off's 100 worst paths within 5%     | 95                             | 100                            |
+------------------------------------------+--------------------------------+--------------------------------+
| Global-route slack from sign-off's       | 35.5 ps                        | 47.6 ps                        |
+------------------------------------------+--------------------------------+--------------------------------+

5 Not checked, and known weaknesses
===================================

The flow's final setup slack on L8 (+91.7 ps) lies 15.3 ps below sign-off's (+107.0 ps) on the same parasitics, where on L5 the two agreed within 0.5 ps; the two timers differ on this path, which was not traced further. The flow's figure is the pessimistic one. The worst-case period rests on the bench's worst block and on the bound c(n), which was measured at n = 1, 173 and 258 only. MERGE_WIDTH 16 was not simulated with the fold. One cell in the ring's reset synchronizer drives an output that nothing reads (rst_next of u_ring_reset), since both synchronizers are kept whole in synthesis.
