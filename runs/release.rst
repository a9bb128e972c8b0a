..
   ==================================================================
   release.rst : releases 1.0, 1.1 and 1.2 of enargite_enc
   ==================================================================

==========================================
Releases 1.0, 1.1 and 1.2 of enargite_enc
==========================================

1 Release 1.0
=============

Release 1.0 is commit 4ad2f91. Its RTL, constraints, flow and sign-off configuration equal those of commit 59612d7, from which run F10 built the release. F10 was ``make signoff`` in a clean clone with an empty build folder. It rebuilt layout L8 byte for byte, and the whole sign-off command gave SIGNOFF PASS with 28 checks passed and its figures recorded in runs/signoff.csv. The project's own checks passed except the correlation check, whose two misses stand in the pending list. The block is therefore not signed off against every target of the specification. The closure record gives the runs that led to the release.

The release run's main figures are given below.

+----------------------------------------------+--------------------------------+
| Figure                                       | Value                          |
+==============================================+================================+
| Setup slack, both modes, SS, TT and FF       | +107.0 ps                      |
+----------------------------------------------+--------------------------------+
| Hold slack                                   | +10.7 ps                       |
+----------------------------------------------+--------------------------------+
| Worst-case block (bench_block_cycles_worst)  | 9,809 cycles, bound 10,240     |
+----------------------------------------------+--------------------------------+
| Sustained workload (bench_block_cycles)      | 5,370.2 cycles, bound 10,240   |
+----------------------------------------------+--------------------------------+
| Random blocks (bench_block_cycles_random)    | 9,629 cycles                   |
+----------------------------------------------+--------------------------------+
| Die area                                     | 52,589 um2, bound 52,590       |
+----------------------------------------------+--------------------------------+
| Cells synthesized                            | 60,328                         |
+----------------------------------------------+--------------------------------+
| Cell area                                    | 8,670 um2                      |
+----------------------------------------------+--------------------------------+
| Wire length                                  | 567,299 um                     |
+----------------------------------------------+--------------------------------+
| Power on the workload, TT (estimate)         | 53.65 mW                       |
+----------------------------------------------+--------------------------------+
| Static IR drop (estimate)                    | 0.28% of VSS, 0.27% of VDD     |
+----------------------------------------------+--------------------------------+

``make views`` then built the hand-off views from the same build and read each back, in about one minute. The views and their read-back are given below. The timing models and the parasitics rest on the macros' typical-only views and are estimates where a path touches a macro.

+----------------+--------------------------------+------------------------------------------------+
| View           | File                           | Read back                                      |
+================+================================+================================================+
| GDS            | enargite_enc.gds               | top enargite_enc on 241.056 x 218.160 um, 140  |
|                |                                | port and 2 supply labels, 299 cells            |
+----------------+--------------------------------+------------------------------------------------+
| Abstract       | enargite_enc.lef               | 142 pins, 140 signal ports and 2 supplies, as  |
|                |                                | in the layout                                  |
+----------------+--------------------------------+------------------------------------------------+
| Timing models  | enargite_enc_SS.lib,           | 140 pins each, clocks core_clk and ring_clk,   |
|                | enargite_enc_TT.lib,           | scan_en and scan_mode held                     |
|                | enargite_enc_FF.lib            |                                                |
+----------------+--------------------------------+------------------------------------------------+
| Netlist        | enargite_enc.v                 | 750,394 instances, linked with the cells and   |
|                |                                | macros                                         |
+----------------+--------------------------------+------------------------------------------------+
| Parasitics     | enargite_enc_SS.spef,          | read onto the netlist at each corner; 26       |
|                | enargite_enc_TT.spef,          | unloaded drivers without parasitics            |
|                | enargite_enc_FF.spef           |                                                |
+----------------+--------------------------------+------------------------------------------------+
| Constraints    | enargite_enc_func.sdc,         | read with the netlist and each corner's        |
|                | enargite_enc_shift.sdc         | parasitics; no sourced file or absolute path   |
+----------------+--------------------------------+------------------------------------------------+

``make integration-figures`` measured the pins, straps, chains and clock insertion of the integration notes on the same build.

The open items of the release are the two correlation targets: 61.3% of the nets over 20 um lie within 10% of their extracted capacitance against 90%, and the global-route slack (+59.4 ps) lies 47.6 ps from sign-off's against 25 ps. The macros' timing and power views are typical only, so power, IR drop and the timing of macro paths are estimates.

Run F12 rebuilt release 1.0 from a clean checkout of commit f994334 with an empty build folder, as the first part of the release 1.1 run below. It rebuilt L8's final DEF byte for byte and gave SIGNOFF PASS with the same figures as F10, and the correlation check missed the same two targets.

2 Release 1.1
=============

Release 1.1 is commit f994334, the ECO of section 16 of the Design Specification on layout L8, which adds the status field blocks_folded. Its RTL, model and testbench are release 1.0's with the patches of ``eco/``, and its layout is K2. Run F12 and F13 were one ``make signoff`` in a clean clone of that commit with an empty build folder (60 minutes). After release 1.0's sign-off (F12) it built the patched copy, its synthesis (S8), the derived change and the ECO layout, which came out byte for byte as K2 in the working tree, and ran the whole sign-off command on the ECO's configuration with ``--record`` (F13). The command gave SIGNOFF PASS with 29 checks passed, the frozen check and the ECO's targets among them, and the own checks of the ECO layout passed: VT share, outline, clock tree in both modes at SS, TT and FF, the layout check, scan-sim through every chain, reset-xcheck and both steps of the ECO equivalence. The run record of K1 to F13 gives the change, the frozen check and what failed on the way.

The main figures of both parts are given below.

+------------------------------------------+--------------------+--------------------+
| Figure                                   | Release 1.1 (F13)  | Release 1.0 (F12)  |
+==========================================+====================+====================+
| Setup slack, both modes, SS, TT and FF   | +107.2 ps          | +107.0 ps          |
+------------------------------------------+--------------------+--------------------+
| Hold slack                               | +10.6 ps           | +10.7 ps           |
+------------------------------------------+--------------------+--------------------+
| Worst-case block                         | 9,809 cycles       | 9,809 cycles       |
| (bench_block_cycles_worst)               |                    |                    |
+------------------------------------------+--------------------+--------------------+
| Sustained workload (bench_block_cycles)  | 5,370.2 cycles     | 5,370.2 cycles     |
+------------------------------------------+--------------------+--------------------+
| Cells synthesized                        | 60,630             | 60,328             |
+------------------------------------------+--------------------+--------------------+
| Cell area                                | 8,705 um2          | 8,670 um2          |
+------------------------------------------+--------------------+--------------------+
| Power on the workload, TT (estimate)     | 53.7 mW            | 53.65 mW           |
+------------------------------------------+--------------------+--------------------+
| Static IR drop (estimate)                | 0.28%              | 0.28%              |
+------------------------------------------+--------------------+--------------------+
| Frozen check: cells added, removed,      | 319, 19, 0, 1; 518 | \-                 |
| moved, resized; nets rerouted            |                    |                    |
+------------------------------------------+--------------------+--------------------+

``make eco-views`` then built the hand-off views of K2 from the same build and read each back in about two minutes: a GDS of 300 cells with 140 port and 2 supply labels, an abstract of 142 pins, timing models at SS, TT and FF with 140 pins each, and a netlist of 749,498 instances that links with each corner's parasitics and both constraint modes (28 unloaded drivers without parasitics). Read back, the functional constraints gave +92.2 ps setup at SS and +10.6 ps hold at FF, the figures of the flow's own timer.

The open items of release 1.1 are those of release 1.0: the two correlation targets, whose figures are L8's, since the ECO runs no global route, and the estimates that rest on the macros' typical-only views.

3 Release 1.2
=============

Release 1.2 is the 900 MHz speed grade of release 1.1 (Design Specification, section 17): release 1.1's RTL, implemented again with core_clk at 1.111 ns in the outline and behind the pins of L8, as layout L10. It was first released as commit 867fcde, whose sign-off stayed open on the locked bench's race, and is signed off as commit 12cbc53, on the bench with the repair of its status-read test (below). Runs F16 to F18 were one ``make signoff`` in a clean clone of that commit with an empty build folder (114 minutes). It rebuilt L8 and K2 byte for byte, and the whole sign-off command gave SIGNOFF PASS on both with the figures of F12 and F13 and their rows of runs/signoff.csv unchanged (F16, F17), with the same own-check results. It then built the grade, whose final DEF came out byte for byte as L10 in the working tree, and ran the whole sign-off command on the grade's configuration with ``--record`` (F18)::

    SIGNOFF OPEN enargite_enc_900-locked (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The four open items are the locked bench's mixed run and the coverage, mutant and netlist checks that need it, listed in the pending list with their cause in the bench. The project's own checks of the grade passed, except correlation: VT share, outline, clock tree in both modes at SS, TT and FF, scan-sim, reset-xcheck, the routed layout check, the equivalence of the final netlist, hold-cost, and the stand-in bench, which passed every run with the coverage and mutant figures of release 1.1. The grade's run record gives the runs that led to it.

The main figures of the grade are given below beside release 1.1's.

+----------------------------------------------+------------------------+------------------------+
| Figure                                       | Release 1.2 (F18)      | Release 1.1 (F17)      |
+==============================================+========================+========================+
| core_clk period                              | 1.111 ns               | 1.25 ns                |
+----------------------------------------------+------------------------+------------------------+
| Setup slack, both modes, SS, TT and FF       | +107.9 ps              | +107.2 ps              |
+----------------------------------------------+------------------------+------------------------+
| Hold slack                                   | +10.9 ps               | +10.6 ps               |
+----------------------------------------------+------------------------+------------------------+
| SS period at zero setup slack                | 1,003.3 ps (T10)       | \-                     |
+----------------------------------------------+------------------------+------------------------+
| Worst-case block (bench_block_cycles_worst)  | 9,809 cycles           | 9,809 cycles           |
+----------------------------------------------+------------------------+------------------------+
| Sustained workload (bench_block_cycles)      | 5,370.2 cycles         | 5,370.2 cycles         |
+----------------------------------------------+------------------------+------------------------+
| Cells synthesized                            | 60,874                 | 60,630                 |
+----------------------------------------------+------------------------+------------------------+
| Cell area                                    | 8,714 um2              | 8,705 um2              |
+----------------------------------------------+------------------------+------------------------+
| Power on the workload, TT (estimate)         | 57.5 mW at 900 MHz     | 53.7 mW at 800 MHz     |
+----------------------------------------------+------------------------+------------------------+
| Static IR drop (estimate)                    | 0.29%                  | 0.28%                  |
+----------------------------------------------+------------------------+------------------------+
| Frozen check on L8: ports, pins, pin order,  | Passed                 | Passed, with placement |
| outline                                      |                        |                        |
+----------------------------------------------+------------------------+------------------------+

``make g900-views`` built the hand-off views of L10 and read each back: a GDS of 300 cells with 140 port and 2 supply labels, an abstract of 142 pins, timing models at SS, TT and FF with 140 pins each, and a netlist of 748,884 instances that links with each corner's parasitics and both constraint modes (40 unloaded drivers without parasitics). Read back, the functional constraints gave +107.3 ps setup at SS and +11.5 ps hold at FF.

The repair of the status-read test, which the stand-in bench carried, was then locked as the grade's bench, and commit 12cbc53 drops the locked/stand-in choice and the four pending rows of the locked bench. Run F19 was the whole sign-off command on L10 with ``--record`` from that commit, on the same layout (final DEF md5 b88abe7f...)::

    SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of F15 and F18: setup +107.9 ps and hold +10.9 ps over both modes at SS, TT and FF, 57.53 mW on the workload and 0.29% IR drop, both estimates. Its bench run (B12) passed every run and gave 98.6% of lines, 98.3% of branches, 30 of 30 mutants and 19 of 20 in control logic (survivor 91 as before), and the netlist runs passed 22 of 22 items. The project's own checks passed on the same build as in F18, except correlation. Its row in runs/signoff.csv, named enargite_enc_900, replaces the row of the locked bench.

The open items of release 1.2 are the three correlation targets on the grade's own global route (27.6 ps against 25, 60.3% of nets, 80 of 100 paths), and the estimates that rest on the macros' typical-only views.

4 Release 1.3
=============

Release 1.3 is commit c3c03c9, the compact variant of release 1.1 at 800 MHz for the sixteen copies on the chip (Design Specification, section 18): release 1.1's RTL on a die of 201.744 x 218.160 um (44,012 um2), with the ports of L8 on the same edges in the same order, as layout L16. Runs F22 to F25 were one ``make signoff`` in a clean clone of that commit with an empty build folder (137 minutes). The lock check was not applicable in F22 and F23, which found no lock folder beside the clone, and it ran and passed in F24 and F25 after a link to the lock folder was placed there during F22's own checks. ``signoff lock`` passes in the working checkout. The run gave these verdicts, as the make target lists them::

    F22  SIGNOFF PASS enargite_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    F23  SIGNOFF PASS enargite_enc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    F24  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F25  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0, 1.1 and 1.2 came out as before: L8, K2 and L10 byte for byte (final DEF md5 e8b5e4c3..., 9e709127... and b88abe7f...), with the sign-off figures of F10, F13 and F19. L16 came out byte for byte as in the working tree (md5 e94c078b...), with F21's figures, and runs/signoff.csv after the run equals the committed file, rows of F21 included. The whole sign-off command passed every check of the variant but the power goal, 53.81 mW against release 1.1's 53.70 mW, which stands in the pending list with its cause in the clock tree. The project's own checks of the variant passed, except two of the three correlation targets: VT share, outline and utilization, the clock tree in both modes at each corner, scan-sim, reset-xcheck, the routed layout check with the pin comparison against L8, the equivalence of the final netlist, hold-cost and leakage at each corner. The variant's run record gives the runs that led to it and its figures beside release 1.1's.

``make cmp-views`` built the hand-off views of L16 and read each back (run record, section 7). The open items of release 1.3 are the power goal (0.11 mW over), two correlation targets on the variant's own global route (57.5% of nets, 97 of 100 paths), the stage margins of M7, derived but not yet used for a build, and the estimates that rest on the macros' typical-only views.


5 Release 1.4
=============

Release 1.4 is the low-power variant of release 1.3 for the sixteen copies on the chip (Design Specification, section 19): release 1.1's function at 800 MHz on release 1.3's outline and pins, with a clock gate in each SRAM wrapper, as layout L20. Its design and flow are those of commit 5939021, and later commits add the bounded macro clock duty check, documents and records. Runs F28 to F32 were one ``make signoff`` in a clean clone of commit 5939021 with an empty build folder (185 minutes). The lock check was not applicable in F28, which found no lock folder beside the clone, and it ran and passed from F29 on after a link to the lock folder was placed there. ``signoff lock`` passes in the working checkout. The run gave these verdicts, as the make target lists them::

    F28  SIGNOFF PASS enargite_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    F29  SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F30  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F31  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    F32  SIGNOFF PASS enargite_enc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0 to 1.3 came out as before: L8, K2, L10 and L16 byte for byte (final DEF md5 e8b5e4c3..., 9e709127..., b88abe7f... and e94c078b...), with the sign-off figures of F10, F13, F19 and F21. L20 came out byte for byte as in its scratch build (md5 de44d515...). runs/signoff.csv after the run equals the committed file but for the variant's new row, which is committed from F32. The variant met every check and goal of the sign-off command: setup +114.0 ps and hold +10.3 ps over both modes and three corners, workload power 38.50 mW against 48.3 mW, leakage 1.2206 mW against 1.24 mW at TT, and the frozen check on L16's ports, pin shapes, pin order and outline. The project's own checks passed but two correlation targets (57.7% of nets within 10% of their extracted capacitance, and the global-route slack 34.8 ps from sign-off's), which stand in the pending list. The variant's run record gives its figures beside releases 1.1 and 1.3.

``make lp-views`` built the hand-off views of L20 and read each back, and ``make lp-integration-figures`` measured the figures of the integration notes, section 15, both on the scratch build whose final DEF equals F32's. Release 1.3's power goal stays open for release 1.3, whose layout is unchanged. The open items of release 1.4 are the two correlation targets, the estimates that rest on the macros' typical-only views, the scan coverage of the macro gates' enables, and the power plan's measures 2 and 4, which were not taken.

6 Release 1.5
=============

Release 1.5 is the spare variant of release 1.4 that the chip tapes out in place of it (Design Specification, section 20): the low-power variant's RTL, outline and pins, with 65 clusters of spare cells in its base layers, as layout L23, and a scripted metal-only ECO stage rehearsed on it. Its design and flow are those of commit 9147e82, and later commits add documents, records and pictures. Runs F37 to F43 were one ``make signoff`` in a clean clone of commit 9147e82 with an empty build folder and a link to the lock folder beside it (229 minutes, with each level's layout built beside the sign-off run of the level before). The run gave these verdicts, as the make target lists them::

    F37  SIGNOFF PASS enargite_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    F38  SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F39  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F40  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    F41  SIGNOFF PASS enargite_enc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F42  SIGNOFF PASS enargite_enc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F43  SIGNOFF FAIL enargite_enc_spare_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 to 1.4 came out as before: L8, K2, L10, L16 and L20 byte for byte (final DEF md5 e8b5e4c3..., 9e709127..., b88abe7f..., e94c078b... and de44d515...), with the verdicts of F28 to F32, and F37 compared the lock too (28 checks passed, against 27 in F28). L23 came out equal to its working build (md5 2350be96...), and runs/signoff.csv after the run equals the committed file but for the variant's new rows, which are committed from F42. The spare variant met every check and goal of the sign-off command: setup +106.0 ps and hold +10.1 ps over both modes and three corners, workload power 38.95 mW against 39.5 mW, leakage 1.2212 mW against 1.24 mW at TT, and the frozen check on L16's ports, pin shapes, pin order and outline. The project's own checks passed but two correlation targets (58.3% of nets within 10% of their extracted capacitance, and the global-route slack 33.1 ps from sign-off's) and the hold-cost check (132.2 ps of hold cells on six of the 100 worst setup paths), which stand in the pending list. F43, the rehearsal of a metal-only change on L23, is recorded in the variant's run record, section 6.

``make spare-views`` built the hand-off views of L23 and read each back, and ``make spare-integration-figures`` measured the figures of the integration notes, section 16, both on the working build whose final DEF equals F42's. Release 1.3's power goal stays open for release 1.3. The open items of release 1.5 are the two correlation targets and the hold-cost check, the power aim missed by 0.15 mW, the estimates that rest on the macros' typical-only views, and the kinds of metal-only change that the rehearsal did not run (a crossing, a register of a gated bank, a hold repair with spare hold cells).

7 Release 1.6
=============

Release 1.6 is release 1.5 with the status field blocks_expanded made in the metal layers alone (Design Specification, section 21): 43 spares of L23 taken and 92 nets added or rerouted on M1 to M4, with every cell, tap and fill cell, the pins, the outline and the wires and vias of M5 to M9 kept, as layout K14. Its design and flow are those of commit 8bf9302, which records F45. Later commits change documents, the order of CI and the own checks' prerequisites, and the release is commit d4ac984, from which F47 to F53 rebuilt every release. Commit f718d52 adds the equivalence of the edited netlist before routing (finding DR-67), which leaves the layout as it is. The change's folder is ``spare/eco1``. F45 ran the whole sign-off command with ``--record`` in the working tree and gave::

    F45  SIGNOFF PASS enargite_enc_spare_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal of the locked limits was met, with setup +106.0 ps and hold +10.1 ps over both modes and three corners, workload power 38.955 mW against 39.5 mW and leakage 1.2212 mW against 1.24 mW. The frozen check kept the base layers, pins, pin order and outline of L23 and each of the layers V4 to M9. The project's own checks passed but the hold-cost check, which misses on the same two hold cells as on L23. ``make spare-eco1-views`` wrote the hand-off views of K14 and read each back, and the abstract has L23's size and 142 pins unchanged, with obstructions that differ on M3 and M4 alone (``scripts/lef_compare.py``). runs/spare_eco1.rst gives the runs and the figures beside release 1.5's.

F46 built release 1.6 alone in a clean clone of commit 8d4805c with an empty build folder (``make spare-eco1-signoff``, 46 minutes): L23 and K14 came out byte for byte (final DEF md5 2350be96... and d0973f9f...), the sign-off command passed 29 checks with F45's figures, and the own checks gave F45's results once release 1.0's floorplan, which the routed layout check reads, was built (commit d509fd8 makes the own checks build it). Runs F47 to F53 were one ``make signoff`` in a clean clone of commit d4ac984 with an empty build folder and a link to the lock folder beside it (250 minutes, against 229 for release 1.5's F37 to F43, with release 1.6 and its own checks in place of the rehearsal). The run gave these verdicts, as the make target lists them::

    F47  SIGNOFF PASS enargite_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    F48  SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F49  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F50  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    F51  SIGNOFF PASS enargite_enc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F52  SIGNOFF PASS enargite_enc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F53  SIGNOFF PASS enargite_enc_spare_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every layout came out byte for byte: L8, K2, L10, L16, L20, L23 and K14 (final DEF md5 e8b5e4c3..., 9e709127..., b88abe7f..., e94c078b..., de44d515..., 2350be96... and d0973f9f...). runs/signoff.csv was written by each run with ``--record`` and after the run equals the committed file, so every figure of F37 to F42 and of F45 came out again. The make target exits non-zero on the listed misses alone: the correlation targets of L8, L10, L16, L20 and L23 (F47, F49 to F52), release 1.3's power goal (F50, 53.808 against 53.7 mW) and the hold-cost check on L23 and K14 (F52, F53). Every other own check passed, on release 1.6 the SLVT share (6.6%), outline and utilization (66.1%, aspect 1.081), the clock tree in both modes at SS, TT and FF, the shift simulation through the eight chains (6,875 shifts), the four-state reset simulation, leakage at each corner, the routed layout check with the pin comparison, the equivalence of the final netlist with the patched RTL (1,758 of 1,758 points), the spare report (1,517 spares free, 43 used) and the macro clock duty check. In the same clone, after commit f718d52 was pulled, ``make spare-eco1`` proved the edited netlist before routing equal to the patched RTL (1,758 of 1,758 points, 22.7 s) and left K14 as it was.

The open items of release 1.6 are the hold-cost check, the correlation targets of L23, which the change inherits, the estimates that rest on the macros' typical-only views, and the kinds of metal-only change that still have not been run (a new register stitched into a chain, a crossing, a hold repair with spare hold cells). The block is therefore not signed off against every target of the specification.
