..
   ==================================================================
   bench.rst : runs B0 to B2, bench and mutation checks
   ==================================================================

========================================
Runs B0 to B2: bench and mutation checks
========================================

The bench has eight runs: workload, worst, two stall seeds, directed, framing, ring and resets. Every output beat is compared with the reference model's stream. B0 ran at the RTL's first default of MERGE_WIDTH = 16 and B1 at 8. Both passed all eight runs.

+--------------------+--------+--------+
| Figure             | B0     | B1, B2 |
+====================+========+========+
| MERGE_WIDTH        | 16     | 8      |
+--------------------+--------+--------+
| block_cycles       | 5,093  | 5,220  |
+--------------------+--------+--------+
| count_cycles       | 291    | 291    |
+--------------------+--------+--------+
| sort_cycles        | 2,088  | 2,341  |
+--------------------+--------+--------+
| code_cycles        | 267    | 267    |
+--------------------+--------+--------+
| block_cycles_worst | 11,704 | 14,780 |
+--------------------+--------+--------+

Before B1 the resets run failed: an intake beat completed on the third and fourth core_clk edges after core_rst_n fell, because the intake cleared in_ready on the domain reset register alone. The intake now clears it on the synchronizer output as well, which leaves the third edge as the last one that can complete a transfer. The bench's rule was set to the same edge, as the interface specification states.

The first mutation runs stopped before any mutant, because the bench failed on the unmutated design as the mutation check reads it::

    error run: with no mutant on, run test=workload of enc_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: block 0 (workload) beat 1 (stream beat 1): expected 0119a482492492491 got 0001a482492492491

The cause was a part-select write at a variable offset (v[4*n +: 4] = d). Once read by Yosys and written back as Verilog it becomes a read of d at a negative offset, which Verilator truncates, so only offset 0 was written. The three such writes (group selectors, the intake's symbol word and the sorter's length word) were rewritten as loops of constant offsets. B2 then caught 26 of 30 mutants over all modules (bar 85%) and 17 of 20 in control logic (bar 70%).

The seven survivors of B2 are listed below. Each is open until a better test catches it.

+-----+--------------------------------------------------------------------------------------+
| No. | Mutant                                                                               |
+=====+======================================================================================+
| 0   | enc_sort_scan: bit 0 of the length sum stuck at 0                                    |
+-----+--------------------------------------------------------------------------------------+
| 11  | enc_counter: symbol_position[0] stuck at 1 in the read of u_hist1                    |
+-----+--------------------------------------------------------------------------------------+
| 19  | enc_reset_sync: the pin's inversion inverted, in the packer's rst_next               |
+-----+--------------------------------------------------------------------------------------+
| 27  | enc_sort_scan: bit 5 of a constant written to the seen memory inverted               |
+-----+--------------------------------------------------------------------------------------+
| 91  | enc_sort_merge: reset value of remaining inverted                                    |
+-----+--------------------------------------------------------------------------------------+
| 95  | enc_ring: status_request_sync stuck at 1 in the status capture                       |
+-----+--------------------------------------------------------------------------------------+
| 108 | enc_sort_scan: count_valid stuck at 1 in the seen update                             |
+-----+--------------------------------------------------------------------------------------+

Tests were then added for each survivor, from the port behaviour that the mutant changes. A case with a table holding every code length from 1 to 15 bits catches 0 and 27 (and mutant 30 of the redrawn set, in enc_sort_code). A table of single counts right after EOB's table catches 108. A ring reset while the core is held in reset, after which the status must read zero, catches 95. A core reset in test mode, after which the reset marker must still come, catches 19. Mutant 11 adds a read of u_hist1 whose data no later cycle uses, so the check set it aside by rule. Mutant 91 starts the merge engine's remaining count at 1 instead of 0 after reset. The engine's clock gate holds it from the end of reset until the first job, and the first job start reloads it before it is read, so it changes no port. It stays listed as a survivor. In sign-off runs F2 and F3 it was the only survivor of the 50 mutants drawn.
