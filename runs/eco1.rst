..
   ==================================================================
   eco1.rst : runs K1, K2 and F11 to F13, the functional ECO of release 1.1
   ==================================================================

=====================================================================
Runs K1, K2 and F11 to F13: the functional ECO of release 1.1
=====================================================================

Release 1.1 adds the status field blocks_folded (Interface Specification, section 6.2) to the routed database of release 1.0, layout L8, by a functional ECO (Design Specification, section 16). Release 1.0 has no spare cells, so every layer may change: the new cells take free sites and the changed nets are routed again. The committed RTL, model, testbench, constraints and layout scripts are those of release 1.0. The RTL, model and testbench changes are the patches in ``eco/``, and ``make eco`` runs the stage on a copy. L8 itself is rebuilt by ``make layout`` as before.

1 Change
========

The patched RTL was synthesized with release 1.0's script (60,630 cells against 60,328), and the derivation compared it with release 1.0's netlist by register name without the flop-type suffix. The table gives what it found and what the ECO stage did with it.

+--------------------+--------+--------------------------------------------------+
| Item               | Count  | Content                                          |
+====================+========+==================================================+
| New registers      | 45     | 31 on core_clk (blk_folded, meta_folded,         |
|                    |        | block_folded, blocks_folded[13:0],               |
|                    |        | status_snapshot[63:50]) and 14 on ring_clk       |
|                    |        | (status_held[62:49])                             |
+--------------------+--------+--------------------------------------------------+
| Changed registers  | 14     | u_ring.segment[63:50], whose input logic now     |
|                    |        | loads status_held[62:49]                         |
+--------------------+--------+--------------------------------------------------+
| Cells added        | 311    | 45 SDFHx1, 92 INVxp67, 56 OAI22xp5, 25 NAND2xp5, |
|                    |        | 15 AO32x1 and 78 others                          |
+--------------------+--------+--------------------------------------------------+
| Cells removed      | 19     | The old input logic of segment[63:50]: 14        |
|                    |        | OAI22xp5, 3 hold buffers, an inverter and a      |
|                    |        | NAND2                                            |
+--------------------+--------+--------------------------------------------------+
| Nets added         | 313    | 311 routed, 2 with one pin                       |
+--------------------+--------+--------------------------------------------------+

The cones are cut only at registers, ports and macros, so logic that the new cones share with L8's, such as the emitter's last-symbol compare and the reset bypass on scan_mode, is copied rather than shared. 92 of the cells are inverters of the flops' inverted outputs.

2 Layout
========

K1 ran the stage on L8's final database: the 677,926 filler cells were taken out, the cells added at the centre of their pins and legalized with every cell of L8 fixed (none moved), the new flops stitched into the chains by the allotment of section 16.2, their clock pins hung on ungated leaves of their own trees, scan enable taken from the nearest leaf buffer of the scan_en tree, and the changed nets routed by incremental global and detailed routing, with no violation and no antenna. The router removed the detailed wires of 13 nets as it went and routed them again. The new flops of chains 4 to 7 joined their chains by scan connections of 186 to 395 um. The base flow's post-route ECO stage then added four hold buffers and four buffers against slew (15 pins over the limit, on the new long nets) and resized one of L8's hold buffers in place, and the fill stage filled the rows again. K1 and the same stage in a second checkout gave the same final DEF byte for byte.

F11 ran the whole sign-off command on K1 in the working tree (not with ``--record``). It passed 28 checks and failed two::

    FAIL  electrical   12 of 13 items passed, 402 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: core_rst_n, ring_in, ring_rst_n, ring_shift, ring_update
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for enargite_enc_eco1: run once with --record, and commit it

The copied cones had been joined to the five ports themselves, where L8 reaches them through input buffers, and the buffer of ring_in was removed with the old logic. K2 joins logic to an input port behind its buffer wherever L8 buffers the port. Its frozen and electrical checks passed, and the record is written by the run with ``--record``. F11's timing was setup +107.4 ps and hold +10.4 ps.

The table compares L8 with K2. The timing is the flow's own on the open extractor's parasitics, and the clock figures are the project's clock tree check.

+--------------------------------------+------------------------+------------------------+
| Figure                               | L8 (F10)               | K2                     |
+======================================+========================+========================+
| Flow's setup slack, func SS          | +91.7 ps               | +92.2 ps               |
+--------------------------------------+------------------------+------------------------+
| Flow's hold slack, FF                | +10.6 ps               | +10.6 ps               |
+--------------------------------------+------------------------+------------------------+
| Logic cells, hold buffers, clock     | 64,498, 1,413, 253     | 64,790, 1,417, 253     |
| tree                                 |                        |                        |
+--------------------------------------+------------------------+------------------------+
| Scan flops, chain lengths            | 10,951, 1,368 to 1,369 | 10,996, 1,374 to 1,375 |
+--------------------------------------+------------------------+------------------------+
| core_clk register skew, SS           | 21.6 ps                | 22.7 ps                |
+--------------------------------------+------------------------+------------------------+
| Worst clock slew, SS                 | 81.8 ps                | 81.8 ps                |
+--------------------------------------+------------------------+------------------------+
| SLVT share                           | 9.0%                   | 8.9%                   |
+--------------------------------------+------------------------+------------------------+

3 Frozen check
==============

The ECO's sign-off configuration keeps the ports, pin shapes, pin order, outline and placement of every L8 cell, with the 19 removed cells as exceptions. The targets were set from the derivation before the layout ran. The table gives them with the frozen check's figures.

+------------------+----------------+------------+------------+
| Figure           | Target         | F11 (K1)   | K2         |
+==================+================+============+============+
| cells_added      | at most 360    | 319        | 319        |
+------------------+----------------+------------+------------+
| cells_removed    | at most 19     | 20         | 19         |
+------------------+----------------+------------+------------+
| cells_moved      | 0              | 0          | 0          |
+------------------+----------------+------------+------------+
| cells_resized    | not bound      | 1          | 1          |
+------------------+----------------+------------+------------+
| nets_rerouted    | at most 600    | 524        | 518        |
+------------------+----------------+------------+------------+

nets_rerouted counts the new nets with the changed ones.

4 Equivalence and function
==========================

A direct proof of the ECO netlist against the patched RTL stayed undecided at its 500 s limit, since the search hints of the patched synthesis describe cells that the ECO netlist does not hold. ``make eco-equiv`` therefore proves the patched synthesis against the patched RTL (1,731 of 1,731 points), and then the ECO's final netlist against that synthesis (23,723 of 23,723 points), in 30 s together. An input swap on one new cell fails the second step. Sign-off's own equiv compares the final netlist with the patched synthesis, and its rtl check with the patched RTL.

The RTL checks of the ECO configuration within F11 (run B7) passed the bench's 11 runs on the patched RTL, with 98.6% of lines and 98.3% of branches covered and the mutants caught at 30 of 30 and 19 of 20 in control, the survivor being mutant 91 as in release 1.0. A second draw of mutants with another seed (run B8, ``--seed 2`` on the same patches) caught 24 of 30, under the bar of 85%. Its ten survivors lie in logic that release 1.1 did not change. Each was applied as a patch, run on the bench and given to the equivalence checker (runs/b8_survivors.rst): none was proved and none changes what the specification fixes, so no test was written and all ten stay listed. Mutants 6, 30 and 92 can at most move a memory read or an output beat by cycles, mutant 10 drops a redundant term of the busy status, and the others change only state that no output reads or registers that already hold their reset value.

The checks written for the ECO were each seen to fail once on a bad input. The derivation stopped on a layout that lacked the driver of a cut point. The check that the base flow's ECO stage keeps L8's cells in place failed on a moved cell and on a report without its section. The layout check of a routed DEF failed on a lockup latch moved to a core_clk leaf. The second equivalence step failed on an input swap in one new cell. The bench's blocks_folded check failed on RTL copies that counted a fold on every block, on none, took the fold flag every cycle, or kept the counter through a core reset.

5 Release run
=============

F12 and F13 are one ``make signoff`` in a clean clone of commit f994334 with an empty build folder, which took 58.5 minutes. F12 rebuilt L8's final DEF byte for byte, and the whole command gave SIGNOFF PASS with 28 checks passed. The make target then built the ECO, whose final DEF came out byte for byte as K2's in the working tree, and F13 ran the whole command on the ECO's configuration with ``--record``: SIGNOFF PASS with 29 checks passed, the frozen check and the four ECO targets among them. The project's own checks passed on both layouts, except the correlation check of L8, which missed its two targets as in F10 (61.3% and 47.6 ps). The table gives the main figures of both parts::

    SIGNOFF PASS enargite_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

+----------------------------------------------+----------------+----------------------+
| Figure                                       | F12 (L8)       | F13 (K2)             |
+==============================================+================+======================+
| Setup slack, worst of both modes and corners | +107.0 ps      | +107.2 ps            |
+----------------------------------------------+----------------+----------------------+
| Hold slack, worst                            | +10.7 ps       | +10.6 ps             |
+----------------------------------------------+----------------+----------------------+
| Clock skew at the port registers (sign-off)  | \-             | 21.2 ps              |
+----------------------------------------------+----------------+----------------------+
| Cell area                                    | 8,669.7 um2    | 8,704.6 um2          |
+----------------------------------------------+----------------+----------------------+
| Wire length                                  | 567,300 um     | 571,881 um           |
+----------------------------------------------+----------------+----------------------+
| Power on the workload (estimate)             | 53.65 mW       | 53.70 mW             |
+----------------------------------------------+----------------+----------------------+
| Static IR drop, worst rail (estimate)        | 0.28%          | 0.28%                |
+----------------------------------------------+----------------+----------------------+
| Checks passed                                | 28             | 29, frozen included  |
+----------------------------------------------+----------------+----------------------+

``make eco-views`` then built and read back the hand-off views of K2 (runs/release.rst).

6 Not checked
=============

* The ECO netlist's equivalence does not pair registers one to one in its second step, since the three lockup latches have no partner in the synthesized netlist. Scan paths are checked by scan-sim alone.
* The new flops hang on existing clock leaves without a new balance of the tree. Skew was measured (22.7 ps at SS), not optimized.
* The 2^14 wrap of blocks_folded is reached only by a forced value in the project's simulator runs, not in sign-off's bench.
* The correlation figures are those of L8, since the ECO runs no global route of its own.
