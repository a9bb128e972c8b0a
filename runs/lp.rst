..
   ==================================================================
   lp.rst : runs of the low-power variant, Q2 to F32
   ==================================================================

========================================================
Runs Q2 to F32: the low-power compact variant at 800 MHz
========================================================

The low-power variant is release 1.1's function at 800 MHz on release 1.3's outline and pins, with a tenth less workload power than release 1.1 and no more leakage (Design Specification, section 19). Each layout run below was made with ``make lp-NAME`` with the place-and-route stages on 8 threads. S12, L20 and F27 were first made in a scratch checkout of the same commits with the synthesis setting added, and L20 was then rebuilt from the committed settings by the clean-checkout run F28 to F32. E2 and Q3 were scratch scripts on L19's databases.

1 Runs
======

The runs are listed below in the order they were made.

+--------+--------------------------------------------------+--------------------------------------------------+
| Run    | What was run                                     | Result                                           |
+========+==================================================+==================================================+
| Q2     | Power of L16 by group and unit from F21's        | Macro clock pins 19.37 of 53.81 mW, 15.14 mW of  |
|        | instance table, macro ce duty from F21's         | it in cycles without an access; registers 7.16   |
|        | activity, and each register's change share from  | mW; tree upper levels 0.32 mW (specification,    |
|        | a dump of release 1.1's workload run (make lp-   | section 19.2)                                    |
|        | power-table)                                     |                                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| T16    | Clock tree of L8 and L16 traced from the port    | Same port, trunk and first branch; L16 branches  |
|        | through buffers and gates                        | by two below the centroid where L8 branches      |
|        | (scripts/clock_tree_levels.tcl)                  | seven ways; upper wire 3,415 against 2,902 um,   |
|        |                                                  | upper cells 0.38 against 0.29 mW                 |
+--------+--------------------------------------------------+--------------------------------------------------+
| S11    | Synthesis of the power patch over release 1.1's  | 60,527 cells, 9 more clock gates; ideal worst    |
|        | RTL, LVT and SLVT                                | slack -252.3 ps (S10 -192.2)                     |
+--------+--------------------------------------------------+--------------------------------------------------+
| D1     | make lp-clock-duty on the workload run, and on   | Every macro clocked exactly in its ce cycles     |
|        | the patch that ties u_merge's enable high        | (duty 1.5% to 66.1%); the mutant fails at        |
|        |                                                  | u_merge only while the locked bench passes       |
+--------+--------------------------------------------------+--------------------------------------------------+
| L17    | Variant placed and tree built, its floorplan     | Release outline by mistake, caught by the layout |
|        | settings not yet reading the compact variant's   | check; the ICGx1 gates drive the macro pins with |
|        |                                                  | 234 ps of slew and 152 ps of delay, so the       |
|        |                                                  | macros are clocked 90 ps after the registers;    |
|        |                                                  | tree -43.9 ps                                    |
+--------+--------------------------------------------------+--------------------------------------------------+
| L18    | L17 with the gates sized to ICGx4                | Tree +67.2 ps; macro clocks 278 to 310 ps        |
|        |                                                  | against a register mean of 291 ps; still the     |
|        |                                                  | release outline                                  |
+--------+--------------------------------------------------+--------------------------------------------------+
| L19    | Variant on the compact outline, routed, ECO,     | Placement +146.8, tree +61.8, final +126.3 ps,   |
|        | fill, GDS                                        | hold +10.5 ps; 2,703 hold and 342 clock tree     |
|        |                                                  | cells; macro clocks 257 to 290 ps against a      |
|        |                                                  | register mean of 268 ps after the tree           |
+--------+--------------------------------------------------+--------------------------------------------------+
| F26    | Whole sign-off command on L19 with --record      | SIGNOFF FAIL: 28 checks passed, goals failed on  |
|        |                                                  | leakage_power_mw 1.2744 against 1.24; power_mw   |
|        |                                                  | 39.05; hold-cost failed; own checks pass         |
|        |                                                  | otherwise                                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| Q3     | Leakage of L19 and L16 by cell group and         | L19's cells leak 0.095 mW against L16's 0.060 mW |
|        | threshold voltage at TT                          | by the flow's figure: 36,982 LVT logic cells and |
|        |                                                  | 10,896 LVT flops, where L16 has 40,840 RVT logic |
|        |                                                  | cells and 10,226 RVT flops                       |
+--------+--------------------------------------------------+--------------------------------------------------+
| E2     | Power recovery on L19's routed database with     | 825 cells changed, 301 of them to SLVT; setup    |
|        | sign-off's parasitics, cells of the same         | +33.1 ps, hold at FF +9.4 ps, 4 slew violations; |
|        | footprint only (scratch run)                     | not taken                                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| S12    | Synthesis with RVT as well (scratch build, then  | 60,462 cells, 49,828 RVT; ideal worst slack      |
|        | the variant's settings)                          | -337.1 ps                                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| L20    | Variant from S12 (scratch build)                 | Placement +131.6 ps with 53,606 RVT cells, tree  |
|        |                                                  | +65.5, final +113.7 ps, hold +10.2 ps; 1,202     |
|        |                                                  | hold and 410 clock tree cells; leakage 1.209 mW  |
|        |                                                  | at TT and 1.525 mW at SS and 100 C by the flow's |
|        |                                                  | figure                                           |
+--------+--------------------------------------------------+--------------------------------------------------+
| F27    | Power check alone (signoff run --only power) on  | power_mw 38.50, leakage_power_mw 1.2206 at TT;   |
|        | L20's scratch build                              | macros 27.95 mW, clock group 2.69 mW             |
+--------+--------------------------------------------------+--------------------------------------------------+
| T17    | L20 on the SS extraction of its scratch build,   | Worst slack -0.3 ps at 1,136 ps and +0.7 ps at   |
|        | flow's timer aligned, the grade's constraints    | 1,137 ps, on u_selector.tf_wd[9]: zero slack at  |
|        | with core_clk at 1,110 to 1,140 ps               | about 1,136.3 ps                                 |
+--------+--------------------------------------------------+--------------------------------------------------+
| F28    | make signoff in a clean clone of commit 5939021, | L8 byte for byte (final DEF md5 e8b5e4c3...);    |
|        | release 1.0                                      | SIGNOFF PASS, 27 checks; lock not applicable, no |
|        |                                                  | lock folder beside the clone                     |
+--------+--------------------------------------------------+--------------------------------------------------+
| F29    | The same run, release 1.1                        | K2 byte for byte (9e709127...); SIGNOFF PASS, 29 |
|        |                                                  | checks, lock compared                            |
+--------+--------------------------------------------------+--------------------------------------------------+
| F30    | The same run, release 1.2                        | L10 byte for byte (b88abe7f...); SIGNOFF PASS,   |
|        |                                                  | 29 checks                                        |
+--------+--------------------------------------------------+--------------------------------------------------+
| F31    | The same run, release 1.3                        | L16 byte for byte (e94c078b...); SIGNOFF OPEN,   |
|        |                                                  | 28 checks, open on the listed power goal         |
+--------+--------------------------------------------------+--------------------------------------------------+
| F32    | The same run, the low-power variant with         | L20 byte for byte as in the scratch build        |
|        | --record                                         | (de44d515...); SIGNOFF PASS, 29 checks: setup    |
|        |                                                  | +114.0 ps, hold +10.3 ps, power 38.50 mW,        |
|        |                                                  | leakage 1.2206 mW; own checks pass but two       |
|        |                                                  | correlation targets                              |
+--------+--------------------------------------------------+--------------------------------------------------+
| M8     | make lp-stage-margins on L20 against F32         | Largest losses 104.4 ps at placement, 20.3 ps    |
|        |                                                  | after the tree and 33.4 ps at global route:      |
|        |                                                  | margins 110, 30 and 40 ps against the 100, 50    |
|        |                                                  | and 40 ps used                                   |
+--------+--------------------------------------------------+--------------------------------------------------+
| D2     | make lp-clock-duty and make lp-clock-duty-mutant | Every duty within its bound; all six mutants     |
|        | with the duty bounds and six mutants (working    | caught at exactly their expected macros while    |
|        | tree)                                            | all eleven bench runs pass                       |
+--------+--------------------------------------------------+--------------------------------------------------+

2 Macro clock gates
===================

Run Q2 split release 1.3's 53.81 mW by group from F21's instance table (``make lp-power-table``). The nine macros' Liberty charges 1.345 pJ at the clock pin on each edge, 2.152 mW a macro at 800 MHz, whether ce_in is high or not, and the workload run holds ce high in 1.5% (u_merge) to 66.1% (u_table.u_ram) of the cycles. A clock that runs only in the access cycles saves 15.14 mW by that model.

The first build, L17, read only its own floorplan settings, since the flow reads one variant file, and so was placed on the release outline. The layout check failed on the utilization and the core_utilization setting, and the variant's settings now read the compact variant's first. L17 also showed that the synthesized ICGx1 cannot drive a macro clock pin. The tree stage reported the memory read paths failing by up to 43.9 ps, and a probe of the tree gave these arrivals at SS for u_hist0:

::

    u_hist0   gate CLK 201.8   gate GCLK 349.2   macro clk 353.8   register mean 263.2

Replacing the gate in the same session gave 152.0 ps of delay and 233.9 ps of slew for ICGx1, 87.4 and 119.8 ps for ICGx2, 59.3 and 63.6 ps for ICGx4 and 55.6 and 53.4 ps for ICGx5. The placement stage now sizes each macro gate to ICGx4. With the gates hung one level above their nearest leaf, L18's macro clocks arrived at 278 to 310 ps against a register mean of 291 ps, and L19's at 257 to 290 ps against 268 ps after the tree.

3 Leakage
=========

F26, the whole sign-off command on L19, passed every check but one goal:

::

    FAIL  goals        8 of 9 items passed
            fail leakage_power_mw: 1.2744 (at most 1.24)

Its workload power was 39.05 mW. Run Q3 summed the leakage of L19's and L16's cells by group and threshold voltage at TT. The table gives the groups that differ.

+----------------------------------------+-----------+---------+-----------+---------+
| Group at TT (uW)                       | L16 cells | L16 uW  | L19 cells | L19 uW  |
+========================================+===========+=========+===========+=========+
| Logic, LVT                             | 7,851     | 5.1     | 36,982    | 20.0    |
+----------------------------------------+-----------+---------+-----------+---------+
| Logic, RVT                             | 40,840    | 2.2     | 10,392    | 0.7     |
+----------------------------------------+-----------+---------+-----------+---------+
| Logic, SLVT                            | 5,092     | 35.5    | 6,480     | 41.8    |
+----------------------------------------+-----------+---------+-----------+---------+
| Registers, LVT                         | 463       | 1.3     | 10,896    | 28.8    |
+----------------------------------------+-----------+---------+-----------+---------+
| Registers, RVT                         | 10,226    | 2.8     | 0         | 0       |
+----------------------------------------+-----------+---------+-----------+---------+
| Registers, SLVT                        | 308       | 11.8    | 101       | 2.8     |
+----------------------------------------+-----------+---------+-----------+---------+
| Clock tree, clock gates and hold cells | 2,163     | 1.3     | 3,078     | 1.3     |
+----------------------------------------+-----------+---------+-----------+---------+
| All cells                              |           | 60.1    |           | 95.4    |
+----------------------------------------+-----------+---------+-----------+---------+

Synthesis maps to LVT and SLVT alone for every level, and on L16 the timing-driven placement had moved about 51,000 cells to RVT where their slack allowed, which it did not do on L19's netlist. E2 tried the router's power recovery on L19's routed database with sign-off's parasitics, limited to cells of the same footprint. It changed 825 cells, 301 of them to SLVT, left 33.1 ps of setup slack, 9.4 ps of hold at FF and four slew violations, and so was not taken. The variant's synthesis now maps to RVT as well (S12, 49,828 RVT cells). Its layout L20 placed at +131.6 ps with 53,606 RVT cells, finished at +113.7 ps and needed 1,202 hold cells by the flow's count against L19's 2,703. The flow's leakage check gave 1.209 mW at TT and 1.525 mW at SS and 100 C, and sign-off's power check on the same layout (F27) gave:

::

    power_mw 38.5004   leakage_power_mw 1.2206   macro_power_mw 27.953   clock_power_mw 2.692

4 Clock tree
============

T16 traced the core_clk trees of L8 and L16 (``scripts/clock_tree_levels.tcl``). The table gives the figures that differ.

+------------------------------------------+--------------------+--------------------+
| Figure                                   | L8                 | L16                |
+==========================================+====================+====================+
| Root buffer, distance from the port      | BUFx12f, 86 um     | BUFx12f, 54 um     |
+------------------------------------------+--------------------+--------------------+
| Leaf nets, sinks per leaf (median)       | 206, 53            | 233, 50            |
+------------------------------------------+--------------------+--------------------+
| Tree depth                               | 6 levels           | 8 levels           |
+------------------------------------------+--------------------+--------------------+
| Upper nets, routed wire                  | 36, 2,902 um       | 42, 3,415 um       |
+------------------------------------------+--------------------+--------------------+
| Upper stages that drive one or two loads | 3                  | 9                  |
+------------------------------------------+--------------------+--------------------+
| Cells driving upper nets, power at TT    | 0.293 mW           | 0.380 mW           |
+------------------------------------------+--------------------+--------------------+
| Leaf buffers, power at TT                | 2.236 mW           | 2.283 mW           |
+------------------------------------------+--------------------+--------------------+
| core_clk tree, power at TT               | 2.656 mW           | 2.788 mW           |
+------------------------------------------+--------------------+--------------------+

The port, the trunk of 182 um and the first branch, within 7 um of the registers' centroid, are the same on both. Below that branch the builder splits by two on L16 where L8 branches seven or eight ways, and nine upper stages drive one or two loads. Why the builder chose this shape was not traced. The upper levels draw 14% of the tree, so the design of section 19.6 would save 0.05 to 0.08 mW, and release 1.4 leaves it for later.

5 Sign-off and the clean-checkout run
=====================================

Runs F28 to F32 were one ``make signoff`` in a clean clone of commit 5939021 with an empty build folder, 185 minutes. A link to the lock folder was placed beside the clone during F28, so the lock check was not applicable in F28 and ran and passed from F29 on. The run gave these verdicts, as the make target lists them::

    F28  SIGNOFF PASS enargite_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    F29  SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F30  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F31  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    F32  SIGNOFF PASS enargite_enc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

L8, K2, L10 and L16 came out byte for byte (final DEF md5 e8b5e4c3..., 9e709127..., b88abe7f... and e94c078b...), so the flow's changes for the macro gates leave the releases unchanged. L20 came out byte for byte as in the scratch build (de44d515...), so F27, T17 and the views below hold for it. runs/signoff.csv after the run equals the committed file but for the variant's new row. F32 met every goal of the variant's limits, among them power_mw 38.50 against 48.3 mW and leakage_power_mw 1.2206 against 1.24 mW, and the frozen check held the ports, pin shapes, pin order and outline against L16. The project's own checks passed: VT share 6.8%, outline and utilization, the clock tree in both modes at each corner, scan-sim through 8 chains with 2 lockup latches, reset-xcheck, the routed layout check with the pin comparison against L8, the equivalence of the final netlist (1,758 of 1,758 points), hold-cost, leakage at each corner and the macro clock duty check. Two correlation targets were missed:

::

    miss  net capacitance: 57.7 % of nets within 10 %, 90 % wanted
    miss  global-route slack +79.2 ps is 34.8 ps from sign-off's +114.0 ps, 25 ps allowed

All 100 of sign-off's worst paths lie within 5% of their extracted delay. The duty check in F32 was the first version, without bounds and with one mutant. D2 ran the bounded check and its six mutants in the working tree on the same RTL, and continuous integration runs both.

M8 compared each stage's endpoint slack of L20 with F32. The largest losses give margins of 110, 30 and 40 ps for placement, the tree and global route, against the 100, 50 and 40 ps that L20 was built with. L20 keeps its margins, and M8's are for the variant's next build.

6 Figures
=========

The table gives the power of the variant by group beside release 1.3's, from the instance tables of F21 and F32 (``scripts/power_table.py``). All power figures rest on the macros' typical Liberty and the assumed 2.5 mW a macro, so they are estimates.

+------------------------------------------+-------------------+---------------+-----------+
| Power at TT on the workload (mW)         | Release 1.3 (F21) | Variant (F32) | Change    |
+==========================================+===================+===============+===========+
| Macros, static power assumed             | 22.500            | 22.500        | 0         |
+------------------------------------------+-------------------+---------------+-----------+
| Macros, clock pins                       | 19.368            | 4.232         | -15.136   |
+------------------------------------------+-------------------+---------------+-----------+
| Macros, other dynamic power and leakage  | 1.220             | 1.221         | +0.001    |
+------------------------------------------+-------------------+---------------+-----------+
| Clock tree and clock gates               | 2.802             | 2.633         | -0.169    |
+------------------------------------------+-------------------+---------------+-----------+
| Registers, u_sorter                      | 3.333             | 3.334         | +0.001    |
+------------------------------------------+-------------------+---------------+-----------+
| Registers, u_intake                      | 1.563             | 1.562         | -0.001    |
+------------------------------------------+-------------------+---------------+-----------+
| Registers, u_emitter                     | 0.985             | 0.985         | 0         |
+------------------------------------------+-------------------+---------------+-----------+
| Registers, u_selector                    | 0.728             | 0.691         | -0.037    |
+------------------------------------------+-------------------+---------------+-----------+
| Registers, other units                   | 0.553             | 0.553         | 0         |
+------------------------------------------+-------------------+---------------+-----------+
| Logic and buffers                        | 0.756             | 0.791         | +0.035    |
+------------------------------------------+-------------------+---------------+-----------+
| Total                                    | 53.808            | 38.500        | -15.308   |
+------------------------------------------+-------------------+---------------+-----------+
| Of which leakage                         | 1.234             | 1.221         | -0.013    |
+------------------------------------------+-------------------+---------------+-----------+

The macro clock pins saved 15.14 mW, the estimate of section 2, and the clock tree and gates drew 0.17 mW less, with 410 tree cells against 291. Where the tree saved was not traced. Registers and logic are unchanged within 0.04 mW. Each macro's clock now runs in its access cycles alone.

+------------------+------------------+----------------------+
| Macro            | Clock duty (D2)  | Clock pin power (mW) |
+==================+==================+======================+
| u_symbuf0        | 12.20%           | 0.262                |
+------------------+------------------+----------------------+
| u_symbuf1        | 10.44%           | 0.225                |
+------------------+------------------+----------------------+
| u_hist0          | 49.19%           | 1.059                |
+------------------+------------------+----------------------+
| u_hist1          | 49.18%           | 1.058                |
+------------------+------------------+----------------------+
| u_table.u_ram    | 66.10%           | 1.422                |
+------------------+------------------+----------------------+
| u_leaf           | 4.16%            | 0.089                |
+------------------+------------------+----------------------+
| u_pkg0           | 2.00%            | 0.043                |
+------------------+------------------+----------------------+
| u_pkg1           | 1.92%            | 0.041                |
+------------------+------------------+----------------------+
| u_merge          | 1.54%            | 0.033                |
+------------------+------------------+----------------------+
| All nine         |                  | 4.232                |
+------------------+------------------+----------------------+

The next table gives the variant's figures beside releases 1.1 and 1.3. Timing is sign-off's, with its extraction, at each corner, and the rows of K2 and L16 are those of F29 and F31, which equal F13's and F21's. A dash marks a figure that was not measured.

+------------------------------------------+------------------------+------------------------+------------------------+
| Figure                                   | Release 1.1 (K2, F13)  | Release 1.3 (L16, F21) | Variant (L20, F32)     |
+==========================================+========================+========================+========================+
| Workload power at TT, one copy           | 53.70 mW               | 53.81 mW               | 38.50 mW               |
+------------------------------------------+------------------------+------------------------+------------------------+
| Sixteen copies                           | 859 mW                 | 861 mW                 | 616 mW                 |
+------------------------------------------+------------------------+------------------------+------------------------+
| Clock group of the power check           | 2.68 mW                | 2.80 mW                | 2.69 mW                |
+------------------------------------------+------------------------+------------------------+------------------------+
| Leakage at TT (sign-off)                 | 1.240 mW               | 1.234 mW               | 1.221 mW               |
+------------------------------------------+------------------------+------------------------+------------------------+
| Leakage at SS and 100 C (flow's check,   | 1.628 mW               | 1.592 mW               | 1.525 mW               |
| Q1 and F32)                              |                        |                        |                        |
+------------------------------------------+------------------------+------------------------+------------------------+
| Cells synthesized, placed                | 60,630, 66,530         | 60,630, 66,943         | 60,453, 66,092         |
+------------------------------------------+------------------------+------------------------+------------------------+
| Cell area                                | 8,705 um2              | 8,730 um2              | 8,679 um2              |
+------------------------------------------+------------------------+------------------------+------------------------+
| Clock gates, hold cells, clock tree      | 5, 1,417, 253          | 5, 1,852, 291          | 14, 1,202, 410         |
| cells                                    |                        |                        |                        |
+------------------------------------------+------------------------+------------------------+------------------------+
| SLVT share of the routed cells           | 8.9%                   | 8.1%                   | 6.8%                   |
+------------------------------------------+------------------------+------------------------+------------------------+
| Setup func SS, TT, FF (ps)               | +107.2, +326.4, +399.3 | +120.9, +343.3, +408.6 | +114.0, +331.0, +396.2 |
+------------------------------------------+------------------------+------------------------+------------------------+
| Setup shift SS, TT, FF (ps)              | +3,883.8, +4,222.3,    | +3,848.1, +4,215.1,    | +3,800.3, +4,202.5,    |
|                                          | +4,410.0               | +4,414.0               | +4,411.6               |
+------------------------------------------+------------------------+------------------------+------------------------+
| Hold SS, TT, FF, both modes (ps)         | +22.0, +15.0, +10.6    | +21.0, +16.1, +10.2    | +26.5, +18.0, +10.3    |
+------------------------------------------+------------------------+------------------------+------------------------+
| SS period at zero setup slack            | -                      | 1,129.2 ps (T15)       | 1,136.3 ps (T17)       |
+------------------------------------------+------------------------+------------------------+------------------------+
| Register skew at SS (own check), sign-   | 22.7 ps, 21.2 ps       | 21.0 ps, 24.2 ps       | 21.8 ps, 20.7 ps       |
| off skew                                 |                        |                        |                        |
+------------------------------------------+------------------------+------------------------+------------------------+
| core_clk insertion at SS, flops' mean,   | 224.8 ps (L8), -       | 254.5 ps, 259.6 ps     | 260.5 ps, 234.2 ps     |
| SRAM pins' mean                          |                        |                        |                        |
+------------------------------------------+------------------------+------------------------+------------------------+
| Worst clock slew at SS (own check)       | 81.8 ps                | 72.7 ps                | 85.6 ps                |
+------------------------------------------+------------------------+------------------------+------------------------+
| Static IR drop, worst rail               | 0.28%                  | 0.275%                 | 0.198%                 |
+------------------------------------------+------------------------+------------------------+------------------------+
| Utilization of the core, aspect          | 54.7%, 1.105           | 65.6%, 1.081           | 65.5%, 1.081           |
+------------------------------------------+------------------------+------------------------+------------------------+
| Wire length                              | 571,881 um             | 526,770 um             | 515,433 um             |
+------------------------------------------+------------------------+------------------------+------------------------+
| Block cycles, workload and worst         | 5,370.2, 9,809         | 5,370.2, 9,809         | 5,370.2, 9,809         |
+------------------------------------------+------------------------+------------------------+------------------------+

7 Hand-off views
================

``make lp-views`` built the hand-off views of L20 in the scratch build and read each back: GDS, LEF, Liberty at SS, TT and FF, netlist with sign-off's SPEF of each corner, and the SDC of both modes. ``make lp-integration-figures`` measured the insertion delays, pins and chains of the integration notes, section 15.

8 Open items
============

- Correlation on L20's own global route: 57.7% of the nets within 10% of their extracted capacitance against 90%, and the global-route slack 34.8 ps from sign-off's against 25 ps (pending list).
- Estimates: the macros have typical-only views, so the power, leakage, IR drop and every timing path through a macro are estimates, and the saving of the macro clock gates rests on a model that charges clock energy whatever ce_in is.
- The gates' enables are not tested by scan (DR-54), and a change that raises a macro's clock duty by less than one percentage point is not seen by the duty check (DR-47).
- Measures 2 and 4 of the power plan, the register bank gates and the upper levels of the tree, were not taken. The margins of M8 are not yet used.

