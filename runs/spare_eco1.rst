.. 
   ==================================================================
   spare_eco1.rst : runs of release 1.6, S13 to V2
   ==================================================================

=======================================================
Runs S13 to V2: release 1.6, blocks_expanded in metal
=======================================================

Release 1.6 adds the status field blocks_expanded to release 1.5 by a change in the metal layers alone of layout L23 (Design Specification, section 21). Each run below was made in the working tree. The metal-only stage ran with ``make spare-eco1`` on 8 threads, and the sign-off runs with their own ``--out``, F45 with ``--record``.

1 Runs
======

The runs are listed below in the order they were made.

+------------+--------------------------------------------------+--------------------------------------------------+
| Run        | What was run                                     | Result                                           |
+============+==================================================+==================================================+
| S13        | Synthesis of release 1.5's RTL with the patch    | 60,580 cells (60,453 for release 1.5);           |
|            | (make spare-eco1-synth)                          | u_ring.last_beats[15:11] dropped and             |
|            |                                                  | u_ring.blocks_expanded[4:0] added, no other      |
|            |                                                  | register changed; 10 s                           |
+------------+--------------------------------------------------+--------------------------------------------------+
| B15        | Bench, model and cases of the change: the        | 12 runs pass in both; the expanded run has       |
|            | simulator in four states (make spare-eco1-sim)   | blocks of exactly 512 and 513 beats and 34       |
|            | and sign-off's bench, coverage and mutants (make | expanded blocks without a core reset; coverage   |
|            | spare-eco1-bench)                                | 98.6% of lines, 98.3% of branches; 30 of 30      |
|            |                                                  | mutants caught                                   |
+------------+--------------------------------------------------+--------------------------------------------------+
| K4         | Edit of an area mapping of the cone (31 cells,   | 8,728 nets with wire above M4 routed anew,       |
|            | 10 levels); detailed routing held to M4 by its   | 199,126 violations left; stopped                 |
|            | top layer                                        |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| K5         | The same edit; global route of the change held   | Routed clean, but 44 and 43 of the change's nets |
|            | to M4, detailed routing on M2 to M7, with and    | took wire on M5 (held check failed)              |
|            | without timing and with the change's nets first  |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| K6         | As K5 with M5 allowed and M6 to M9 held          | The change's nets took M6 and M7 as well (held   |
|            |                                                  | check failed)                                    |
+------------+--------------------------------------------------+--------------------------------------------------+
| K7         | Layer range M2 to M4 set on the change's nets    | Routed clean, no held layer changed; setup       |
|            |                                                  | -195.7 ps at SS on a path through ten spares     |
+------------+--------------------------------------------------+--------------------------------------------------+
| K8         | Cone mapped at a 300 ps target (38 cells, 7      | A tie net of cluster c57 moved on M5 and V4      |
|            | levels) and placed by weighted wire length;      | (held check failed)                              |
|            | routing as K7                                    |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| K9         | K8's edit with the change below M3, without the  | One or two untouched nets changed on a held      |
|            | change's nets first, or with M5 allowed          | layer in each, among them a clock net            |
+------------+--------------------------------------------------+--------------------------------------------------+
| K10        | Nets with wire on a held layer within 20 um of   | An untouched net without held wire took new wire |
|            | the change fixed (1,268)                         | on M5 and M6                                     |
+------------+--------------------------------------------------+--------------------------------------------------+
| K11        | Every other net within 20 um of the change fixed | Three violations left between two of the         |
|            | (15,804)                                         | change's nets on M2                              |
+------------+--------------------------------------------------+--------------------------------------------------+
| K12        | Nets with wire on a held layer within 20 um      | Routed clean, no held layer changed; setup       |
|            | fixed (1,331), the others there kept below M5    | through the spares +269.1 ps at SS; 14 slew      |
|            | (14,473)                                         | violations up to 510 ps on nets of three and     |
|            |                                                  | four loads                                       |
+------------+--------------------------------------------------+--------------------------------------------------+
| K13        | A spare BUFx4 beside the driver of each net of   | 43 spares, 43 nets added, 49 rerouted, no cell   |
|            | three or more loads over 30 um or more (five     | or held layer changed, no routing, antenna or    |
|            | nets)                                            | slew violation; setup +106.0 ps at SS, hold      |
|            |                                                  | +10.1 ps at FF; through the spares +406.7 ps and |
|            |                                                  | +77.8 ps                                         |
+------------+--------------------------------------------------+--------------------------------------------------+
| F44        | Frozen, equivalence and RTL checks on K13        | frozen 14 of 14, equiv 6 of 6, rtl passed        |
|            | (--only frozen,equiv,rtl)                        |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| K14        | K13 again, with the stage's list of the change's | Final DEF md5 d0973f9f..., equal to a repeat of  |
|            | cells and nets for the picture (make spare-      | the stage in another folder; the stage's figures |
|            | eco1-signoff)                                    | those of K13                                     |
+------------+--------------------------------------------------+--------------------------------------------------+
| F45        | Whole sign-off with --record on K14, then the    | SIGNOFF PASS enargite_enc_spare_eco1, 29 passed; |
|            | change's own checks (make spare-eco1-signoff)    | own checks pass but hold-cost, as on L23         |
+------------+--------------------------------------------------+--------------------------------------------------+
| F46        | make spare-eco1-signoff in a clean clone of      | L23 and K14 byte for byte (2350be96...,          |
|            | commit 8d4805c with an empty build folder        | d0973f9f...); SIGNOFF PASS, 29 passed, figures   |
|            |                                                  | equal to F45's; own checks as F45's once release |
|            |                                                  | 1.0's floorplan was built                        |
+------------+--------------------------------------------------+--------------------------------------------------+
| V1         | K14's edit applied to L23's netlist before       | EQUIVALENT, 1,758 of 1,758 points in 21.5 s; 48  |
|            | routing, proved against the patched RTL (make    | instances edited, connections equal to K14's     |
|            | spare-eco1-equiv-edit)                           | final netlist                                    |
+------------+--------------------------------------------------+--------------------------------------------------+
| V2         | V1 with the joins of block_beats[8] and          | no relation between the registers found within   |
|            | block_beats[9] swapped in a copy of the edit     | the 600 s budget (exit 2), so the check fails    |
+------------+--------------------------------------------------+--------------------------------------------------+

2 Function
==========

The RTL patch narrows last_beats to 11 bits and counts blocks of more than 512 beats beside blocks_done. The model's status word and a case named expanded were added by patches over release 1.1's model and case generator, and the bench checks blocks_expanded on every status read in the windows in which it checks blocks_folded. The expanded case holds blocks of exactly 512 and 513 beats, found by a deterministic search over random data with repeated bytes, three times each, 32 random blocks of 555 to 557 beats in a row, a block cut by a core reset, an unterminated block and a fragment, both dropped. Its run passes the field through 31, with 47 status reads past the wrap. The case generator's other cases are byte for byte as before.

In B15 the simulator ran all 12 bench runs and the resets from three random start states in 16.5 s, and sign-off's bench, coverage and mutants checks passed in 9 min 32 s at 4 cores: 98.614% of lines (1,707 of 1,731) and 98.265% of branches (793 of 807), 30 of 30 mutants caught. The expanded run takes 7.9 s of the 33 to 39 s of all runs in the bench's simulator.

The new check was seen to fail on bad RTL in scratch copies: with ``>= 16'd512`` it failed at the first read after the 512-beat block ("folded and expanded should be the folded and expanded blocks among the first 1: 1 and 0"), while every other run passed, and it failed on a counter that a core reset does not clear, on a compare constant of 513, an increment of 3, a flag stuck at 0 or at 1, a snapshot without bit 4 of the count and a last_beats bit 9 stuck at 0. The model's self-test failed with ``>=`` in the model.

3 Mapping and routing
=====================

The first edits took the cone of the counter's data inputs from the patched synthesis and mapped it again onto the spare kinds for area: 31 cells in 10 levels. The router then kept neither to the global route's layers nor to its top layer option without side effects.

- K4 held detailed routing to M4 by its top layer. The router routed every net with wire above M4 anew (DRT-9675, 8,728 nets) and left 199,126 violations.
- K5 held the change's global route to M4. Detailed routing took M5 on 44 nets, and on 43 with the change's nets first and without timing. K6 allowed M5 and held M6 up, and the change's nets took M6 and M7.
- K7 set the layer range M2 to M4 on the change's nets alone. It routed clean with no held layer changed, but the path from block_beats[13] through ten spare cells to last_beats[14] missed setup by 195.7 ps at SS, eight of its ten cells driving wires of 20 to 48 um::

      block_beats[13]/QN           157.5  443.2
      spare_c47_nand2_0/Y           74.8  518.0
      spare_c57_or2_0/Y             70.4  588.4
      spare_c56_aoi21_0/Y          123.4  711.8
      spare_c58_aoi21_0/Y          197.8  909.5
      spare_c57_nand2_0/Y          215.6 1125.1
      ...
      last_beats[14]/D               4.2 1639.6   slack -195.7

- K8 mapped the cone at a 300 ps target, 38 cells in 7 levels, placed by weighted wire length. The router then moved a tie net of cluster c57 on M5 and V4 to make way, and in K9 one or two untouched nets changed on a held layer in each of three variants (the change below M3, without the change's nets first, M5 allowed), among them a clock net.
- K10 fixed the wires of the 1,268 nets with wire on a held layer within 20 um of the change. An untouched net without held wire then took new wire on M5 and M6. K11 fixed every net there (15,804), and three end-of-line violations were left between two of the change's nets on M2.
- K12 fixed the 1,331 nets with held wire within 20 um and kept the other 14,473 there below M5 with the change's nets. It routed clean with no held layer changed, and setup through the spares was +269.1 ps at SS, but 14 pins saw slews up to 510 ps against the 320 ps limit on three nets of three and four loads that the counter's bits share, driven by AOI21xp5 and OAI21xp5 cells across 38 to 83 um.
- K13 gave each net of three or more loads over 30 um or more a spare BUFx4 beside its driver, five nets. It routed clean with 43 spares, 43 nets added and 49 rerouted, no cell and no held layer changed, and no slew, capacitance or fanout violator.

The table gives K7 and K13 beside L23, on the stage's own extraction and timer.

+------------------------------------------+----------+----------+----------+
| Figure                                   | L23      | K7       | K13      |
+==========================================+==========+==========+==========+
| Spares taken                             | 0        | 31       | 43       |
+------------------------------------------+----------+----------+----------+
| Levels of logic in the cone              | \-       | 10       | 7        |
+------------------------------------------+----------+----------+----------+
| Nets added, rerouted                     | \-       | 31, 41   | 43, 49   |
+------------------------------------------+----------+----------+----------+
| Worst setup slack, func at SS (ps)       | +106.0   | -195.7   | +106.0   |
+------------------------------------------+----------+----------+----------+
| Worst setup slack through a taken spare  | \-       | -195.7   | +406.7   |
| (ps)                                     |          |          |          |
+------------------------------------------+----------+----------+----------+
| Worst hold slack, func at FF (ps)        | +10.1    | +10.1    | +10.1    |
+------------------------------------------+----------+----------+----------+
| Worst hold slack through a taken spare   | \-       | \-       | +77.8    |
| (ps)                                     |          |          |          |
+------------------------------------------+----------+----------+----------+
| Slew violators                           | 0        | \-       | 0        |
+------------------------------------------+----------+----------+----------+
| Nets changed on M5 to M9                 | \-       | 0        | 0        |
+------------------------------------------+----------+----------+----------+

4 Sign-off
==========

F44 ran sign-off's frozen, equivalence and RTL checks on K13: frozen passed 14 of 14 items, among them the base layers, pins, pin order, outline and the ten held layers V4 to M9, equiv passed 6 of 6 with the five taken-over registers matched to blocks_expanded, and rtl passed, with 28 of 34,802 compare points in the sorter's depth unit resting on random cycles, as for release 1.5.

F45 ran the whole sign-off command with ``--record`` on K14 and then the change's own checks. The command gave::

    SIGNOFF PASS enargite_enc_spare_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed the base layers, pins, pin order and outline of L23 and each of the ten held layers V4 to M9 with 0 changes, and counted 0 cells added, removed, moved or resized and 92 nets rerouted, the 43 new nets among them. Setup and hold passed in both modes at SS, TT and FF, and every goal of the locked limits was met, power 38.955 mW against 39.5 mW and leakage 1.2212 mW against 1.24 mW. Its figures are recorded in runs/signoff.csv under enargite_enc_spare_eco1, which had no rows before, so the record check had nothing to compare.

The own checks passed but one: the SLVT share (6.6%), outline and utilization (66.1%, aspect 1.081), the clock tree in both modes at SS, TT and FF, the shift simulation through the eight chains (1,374 or 1,375 flops and 2 lockup latches, 6,875 shifts), the four-state reset simulation, leakage at each corner, the routed layout check with the pin comparison (260 spare registers, none in a chain), the equivalence of the final netlist with the patched RTL (1,758 of 1,758 points, 22 s), the spare report of the changed layout (65 clusters as set, 1,517 spares free and 43 used, reach 32.3 um) and the macro clock duty check on the patched RTL. The hold-cost check failed as on L23, on the same two hold cells hold5584 and hold5523 on the paths to u_selector.stage2_below, which the change does not touch, and stands in the pending list. The correlation check was not run, since the change runs no global route of its own and L23's correlation stands.

F46 built release 1.6 alone from a clean clone of commit 8d4805c with an empty build folder and the lock folder beside it (``make spare-eco1-signoff``, 46 minutes). The spare layout came out as L23 (final DEF md5 2350be96...), and the change as K14 (md5 d0973f9f..., equal to the working build's), and the whole sign-off command passed 29 checks with figures equal to F45's, so runs/signoff.csv after the run equals the committed file. Of the own checks, the routed layout check stopped, since it compares the pins with release 1.0's floorplan, which a build of release 1.6 alone does not make. The own checks now build that floorplan first, and with it the check passed in the same clone. The others gave F45's results, the hold-cost miss included.

The mapping joins each input of the cone to the layout's net by register name and relies on synthesis keeping each register's polarity (finding DR-67), and until V1 only the equivalence checks after routing tested the joins. ``scripts/spare_edit_netlist.py`` now applies the edit to L23's netlist as the stage applies it to the database: it takes the named spares, which must be free, moves their pins, returns unused inputs to their tie nets and fails on any line that it does not understand. ``make spare-eco1-equiv-edit`` proves that netlist, with the taken-over registers renamed, equal to the patched RTL, and the stage waits for it. In V1 the proof passed on K14's edit in 21.5 s, and a one-off comparison found the edited netlist's 456,116 instances and their connections equal to those of K14's final netlist. In V2 a copy of the edit with the joins of block_beats[8] and block_beats[9] swapped failed: no relation between the registers was found within the 600 s budget (exit 2). V1 and V2 ran in the working tree.

F53 is release 1.6's part of one ``make signoff`` from a clean checkout of commit d4ac984 (F47 to F53, runs/release.rst, section 7), which rebuilt every release byte for byte, K14 included, and gave F45's verdict and figures, with runs/signoff.csv unchanged and the own checks' results of F45. In the same clone, after the commit of V1 was pulled, the proof of the edited netlist passed again in 22.7 s and the stage was not run again.

5 Figures
=========

The table gives release 1.6 beside release 1.5. Power, leakage and IR drop rest on the macros' typical-only views and are estimates.

+------------------------------------+--------------------------------+------------------------------------------+
| Figure                             | Release 1.5 (L23, F42)         | Release 1.6 (K14, F45)                   |
+====================================+================================+==========================================+
| Spares taken, left                 | 0, 1,560                       | 43, 1,517                                |
+------------------------------------+--------------------------------+------------------------------------------+
| Spares taken by kind               | \-                             | 9 NAND2, 8 AOI21, 5 INV, 5 BUFx4, 4 OR2, |
|                                    |                                | 4 NOR2, 4 OAI21, 2 AND2, XNOR2, AOI22    |
+------------------------------------+--------------------------------+------------------------------------------+
| Registers added                    | \-                             | none; five freed registers taken over    |
+------------------------------------+--------------------------------+------------------------------------------+
| Nets added, rerouted               | \-                             | 43, 49 (sign-off's frozen check counts   |
|                                    |                                | 92)                                      |
+------------------------------------+--------------------------------+------------------------------------------+
| Masks re-cut                       | \-                             | M1, V1, M2, V2, M3, V3, M4               |
+------------------------------------+--------------------------------+------------------------------------------+
| Cells placed; added, removed,      | 68,215                         | 68,215; 0, 0, 0, 0                       |
| moved, resized                     |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Cells synthesized                  | 60,453                         | 60,580                                   |
+------------------------------------+--------------------------------+------------------------------------------+
| Setup func SS / TT / FF (ps)       | +106.0 / +337.9 / +402.4       | +106.0 / +338.7 / +402.6                 |
+------------------------------------+--------------------------------+------------------------------------------+
| Setup shift SS / TT / FF (ps)      | +3,839.8 / +4,223.7 / +4,414.8 | +3,787.8 / +4,188.0 / +4,397.0           |
+------------------------------------+--------------------------------+------------------------------------------+
| Hold func and shift SS / TT / FF   | +26.0 / +17.3 / +10.1          | +26.0 / +17.3 / +10.1                    |
| (ps)                               |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Power on the workload (estimate)   | 38.953 mW                      | 38.955 mW                                |
+------------------------------------+--------------------------------+------------------------------------------+
| Leakage at TT (estimate)           | 1.2212 mW                      | 1.2212 mW                                |
+------------------------------------+--------------------------------+------------------------------------------+
| Clock skew, sign-off               | 13.0 ps                        | 13.0 ps                                  |
+------------------------------------+--------------------------------+------------------------------------------+
| Wire length; M2, M3, M4; M5 to M7  | 519,031 um; 81,714, 139,119,   | 520,504 um; 81,781, 139,617, 111,050;    |
|                                    | 110,141; 188,057               | 188,057                                  |
+------------------------------------+--------------------------------+------------------------------------------+
| Static IR drop (estimate)          | 0.316%                         | 0.316%                                   |
+------------------------------------+--------------------------------+------------------------------------------+
| Block cycles, workload and worst   | 5,370.2, 9,809                 | 5,370.2, 9,809                           |
| case                               |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Coverage, lines and branches       | 98.61%, 98.26%                 | 98.61%, 98.27%                           |
+------------------------------------+--------------------------------+------------------------------------------+
| Mutants, all and control           | 30 of 30, 19 of 20             | 30 of 30, 19 of 20                       |
+------------------------------------+--------------------------------+------------------------------------------+

The change's paths set neither worst slack. Shift mode's setup slack fell by 18 to 52 ps, all above 3.7 ns, and the 1,473 um of new wire lie on M2 to M4.

6 Checks seen to fail
=====================

- The stage's held-layer check failed in K5, K6 and K8 to K10, each time naming the net and the shapes added and removed.
- The abstract comparison (``scripts/lef_compare.py``) failed on a copy of L23's abstract with one pin moved and one M6 obstruction changed ("pin scan_en differs", "obstructions on held layer M6 differ").
- ``make spare-eco1-equiv-final`` on L23's final netlist, with the five registers renamed as for the change, failed: no relation between the registers was found within the 600 s budget (exit 2), where K14's netlist was proved equal in 22 s.
- ``make spare-eco1-equiv-edit`` failed on an edit with two joins swapped (V2).
- ``scripts/rename_registers.py`` refuses a pair whose old name stands other than once in the netlist.
- The bench's new check failed on the bad RTL of section 2.

7 Open items
============

- The hold-cost check misses on K14 as on L23 (listed).
- A wrong join of the mapping (finding DR-67) now fails the equivalence of the edited netlist before routing (V1, V2). The proof decides on a swapped join only by its time budget (600 s, exit 2), not by a counterexample.
- The change adds no register, so a register added by a metal-only change and stitched into a chain by metal has still not been run. Neither has a change with a crossing (DR-57) or a hold repair with spare hold cells (DR-56).
- The router keeps a change below a layer only with per-net layer ranges and fixed neighbours (section 3). The global route's guides alone did not hold it.
- The north-west corner has no free AOI21 left within about 40 um.
