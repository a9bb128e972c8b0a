..
   ==================================================================
   bench.rst : runs B0 to B5, bench and mutation checks
   ==================================================================

========================================
Runs B0 to B5: bench and mutation checks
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

Run B3: block period bound and table fold
=========================================

The locked limits hold bench_block_cycles_worst to 10,240 cycles, the bound of the sustained mean. Run B1 measured 14,780 on the worst block of the previous rule, six tables of about 258 leaves. The selector now folds the tables into T_D tables after the last group (enargite_enc Interface Specification, section 4.2). Under the fold the worst block has D = 173 distinct symbols in four tables (enargite_enc Design Specification, section 3.3).

The worst run now streams four blocks of that kind. Groups 0 to 5 found six tables, which fold into four. Every table holds the 172 symbols other than EOB, EOB's table holds 173, and N is 4,097. EOB occurs once, so no block can give every table all D symbols. A new random run streams six block-sorted blocks of uniformly random bytes (D = 257, six tables folded into three) and prints block_cycles_random. The worst, random and workload runs fail when the distance between two consecutive out_last beats exceeds 4,096 + 49,152 / MERGE_WIDTH. The case generator reads MERGE_WIDTH from the top module's default, which is what the bench simulates, and writes the bound into the case files. The directed run gained six blocks with D = 80, 81, 121, 122, 173 and 174, one on each side of every step of T_D at MERGE_WIDTH 8, each with six founded tables. Their expected streams come from the reference model, as for every case.

B3 ran the lock, design and bench checks of the sign-off command, all nine runs passed, and the simulator passed the same runs and the resets run from three random start states::

    PASS  bench        13 of 13 items passed
    figures: bench_block_cycles=5219.8 bench_count_cycles=291 bench_sort_cycles=2341
             bench_code_cycles=267 bench_block_cycles_worst=9807.5 bench_block_cycles_random=9648.2

The figures before and after the fold are given below. The random figure in the Before column was measured for this record on the RTL without the fold, with the same six blocks encoded under the previous rule.

+-----------------------------+---------------+---------+
| Figure                      | Before        | B3      |
+=============================+===============+=========+
| block_cycles                | 5,220 (B1)    | 5,220   |
+-----------------------------+---------------+---------+
| count_cycles                | 291 (B1)      | 291     |
+-----------------------------+---------------+---------+
| sort_cycles                 | 2,341 (B1)    | 2,341   |
+-----------------------------+---------------+---------+
| code_cycles                 | 267 (B1)      | 267     |
+-----------------------------+---------------+---------+
| block_cycles_worst          | 14,780 (B1)   | 9,807.5 |
+-----------------------------+---------------+---------+
| Longest worst block period  | \-            | 9,810   |
+-----------------------------+---------------+---------+
| block_cycles_random         | 13,591.8      | 9,648.2 |
+-----------------------------+---------------+---------+
| Longest random block period | \-            | 9,684   |
+-----------------------------+---------------+---------+

The worst block's period lies 347 cycles under the 10,154 that the Design Specification, section 3.3 predicts, and 430 cycles inside the bound.

The fold changes the stream only of a block that founds more than T_D tables. The compressed sizes below are the reference model's, as the mean over the blocks of each run, with the previous rule and with the fold.

+----------------------------------+--------------------------+--------------------------+
| Blocks                           | Previous rule            | With the fold            |
+==================================+==========================+==========================+
| Sustained workload, nine blocks  | 13,930.8 bits (1,741 B)  | 13,930.8 bits (1,741 B)  |
+----------------------------------+--------------------------+--------------------------+
| Random bytes, six blocks         | 37,915.7 bits (4,739 B)  | 35,519.0 bits (4,440 B)  |
+----------------------------------+--------------------------+--------------------------+

No workload block folds, since their D lies between 71 and 79 and none founds more than three tables. The random blocks get 6.3% smaller, because three fewer tables take 3,096 bits of length fields out of the header and cost only 699 bits more in coded symbols.

The bound was seen to fail on bad inputs, in runs on copies of the cases that were not kept. The worst case of the previous rule, with the bound written into its case file, failed on the RTL without the fold with the line below. With the bound lowered to 9,800 cycles the worst run failed on the current RTL (block 1 took 9,810 cycles), and with 9,600 the random run failed (block 2 took 9,665). A case file without a bound fails the run::

    block 1 of worst took 14775 cycles, over the bound of 10240
    case workload gives no block period bound

The RTL without the fold fails the new cases where a block folds: the worst, random, directed, ring and both stalls runs stop at the first beat of a folded block, whose table count field differs. Moving each of the selector's three limits on D at MERGE_WIDTH 8 by one (80 to 79, 121 to 122 and 173 to 174) in a copy of the RTL failed the directed run at the blocks with D = 80, 122 and 174.

Mutants and coverage were not run in B3. MERGE_WIDTH 16 was not simulated, and the edge blocks are those of width 8 only. The worst block is the worst for the bound c(n), which depends on the leaf count alone. The sorter's actual cycles may also depend on the counts, and no block with other counts at the same D and table count was searched for.

Run B4: block period at the ports and table store writes
========================================================

On a mixed stream the interval between consecutive out_last beats is not the block period. Behind a short block it holds the whole table store time of the next block, while the short block held the store only briefly. The period meant by the throughput goal is the interval between the table store's acquisitions by consecutive blocks, the larger of P_store of block k and P_front of block k + 1 (enargite_enc Design Specification, section 3.2). The bench now takes the period of block k as the cycles from the first output beat of block k to the first output beat of block k + 1. Every period of the worst, random and mixed runs is checked against the case's bound, and every period of the workload run from block 1 on, since its block 0 runs alone for the phase figures. block_cycles, block_cycles_worst and block_cycles_random are the means of the checked periods. The last block of a run has no period.

The new mixed run streams thirteen blocks back to back: 4,096 zero bytes, the worst block, bytes 1 and 0 in turn (D = 2, N = 4,097, one table), the worst block, random bytes, 4,096 bytes of 0x41, the worst block, random bytes, the worst block, bytes 1 and 0, random bytes, the worst block and 4,096 zero bytes. The blocks of equal bytes have N = 13 or 14 and one group.

B4 ran the lock, design and bench checks of the sign-off command. The mixed run failed::

    PASS  design       14 of 14 items passed
    FAIL  bench        13 of 14 items passed
            fail run/test=mixed: BENCH FAIL
    figures: bench_count_cycles=291 bench_sort_cycles=2341 bench_code_cycles=267 bench_block_cycles=5429.1
             bench_block_cycles_worst=9809.7 bench_block_cycles_random=9640.8

    block 4 of mixed took 10381 cycles, over the bound of 10240
    block 11 of mixed took 10554 cycles, over the bound of 10240

Both periods end at the first beat of a block of equal bytes. The fixed fields and selectors of a block of G groups take 34 + 3G bits, so a block of fewer than ten groups has no beat of header fields alone, and its first beat waits for the length fields of the code pass. In the mixed run that beat came 1,001 cycles after the block's count pass began, against 266 cycles in every block of 32 groups. Counted between count pass starts at the table store, in a diagnostic copy of the bench that was not kept, the two periods are 9,646 and 9,819 cycles. The short blocks' own periods are understated by the same 735 cycles (3,642 against 4,377), and every other period equals its first-beat figure. The first-beat definition thus charges the sort of a short block to the block before it. The mixed run stays in and fails until the specification settles the definition. In the same copy, with the source offering every beat, beat 3 of block k + 1 was taken exactly 263 cycles after the count pass of block k began, in every back-to-back block of the workload, worst, random and mixed runs. The interval between those beats of blocks k + 1 and k + 2 is therefore the period of block k for any group count. Its largest value in the mixed run is 9,811 cycles, and it leaves the last two blocks of a run unmeasured.

The figures under both measures are given below. The out_last column was measured on the same RTL with the B3 bench, and for the mixed run with a copy of the B4 bench that takes the out_last interval.

+-----------------------------+---------------------+--------------------+
| Figure                      | out_last interval   | First-beat         |
|                             | (B3 bench)          | interval (B4)      |
+=============================+=====================+====================+
| block_cycles                | 5,219.8             | 5,429.1            |
+-----------------------------+---------------------+--------------------+
| Longest workload period     | 6,008               | 6,295              |
+-----------------------------+---------------------+--------------------+
| block_cycles_worst          | 9,807.5             | 9,809.7            |
+-----------------------------+---------------------+--------------------+
| Longest worst block period  | 9,810               | 9,811              |
+-----------------------------+---------------------+--------------------+
| block_cycles_random         | 9,648.2             | 9,640.8            |
+-----------------------------+---------------------+--------------------+
| Longest random block period | 9,684               | 9,684              |
+-----------------------------+---------------------+--------------------+
| Longest mixed block period  | 12,915              | 10,554             |
+-----------------------------+---------------------+--------------------+

block_cycles moved because the mean now spans the periods of workload blocks 1 to 7, where the out_last mean spanned the intervals ending at blocks 3 to 8. Every first-beat interval of the workload equals the interval between its count pass starts. The out_last measure fails the mixed run where a worst block follows 4,096 zero bytes (12,915 cycles) or 4,096 bytes of 0x41 (12,913). The first-beat check was seen to fail on copies of the cases with lowered bounds: 9,800 for the worst run (block 0 took 9,811 cycles), 9,650 for the random run (block 4 took 9,684) and 6,000 for the workload (block 2 took 6,295). A mixed case without a bound fails too.

The count pass writes zero into the fields of tables that a block does not use (Design Specification, section 4.2). These fields reach no port, and a copy of the selector that no longer clears a folded table's symbol-256 total passed every run. The case generator now writes the count pass rows of each block from the reference model beside the other case files. The bench compares every count pass write at enc_table_store with them, and checks the code pass that follows (every row once, with zero code and length wherever the count is zero). The probe is bound into enc_table_store only with ENC_TB_STORE_PROBE defined, because the design check fails a bench that reaches inside the design. A first version that always built the bind failed it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/enc_tb.sv:39 bind enc_table_store

Sign-off's bench runs therefore report the table store writes as not checked, and its mutation check, which simulates a flattened design, cannot catch this mutant. With the macro defined, the simulator passed every run but mixed, which failed on its periods alone, and the resets run from three random start states. With the mutant, the random, mixed, directed and ring runs failed::

    block 0 (random) row 256: table 3 is unused (T = 3) and its count field reads 4
    count pass of block 0 differs from the model

Two directed blocks at D = 173, where T_D is 4, put EOB into founded table 5, which folds into table 1. In dir_eob_join group 31 joins table 5, and in dir_eob_found it founds table 5, with symbol 256 in every founded table. A copy of the bench that runs dir_eob_found first failed on it with the mutant above. A copy of the selector that leaves EOB's table unfolded failed dir_eob_join at the ports and in its count pass, and the random, mixed and ring runs as well.

The mixed run fails, as given above. The build rules pass no ENC_TB_STORE_PROBE to the simulator, so the table store check ran only in the runs made for this record. Mutants, coverage and the netlist runs were not run in B4. MERGE_WIDTH 16 was not simulated.

Run B5: block period at the intake
==================================

The bench now takes the block period as the enargite_enc Design Specification, section 3.2 defines it at the ports. With the source offering every beat, the period of block k is the number of cycles between the acceptance of beat 3 of block k + 1 and that of beat 3 of block k + 2. The workload, worst, random and mixed runs check every such period against the case's bound, and block_cycles, block_cycles_worst and block_cycles_random are the means of the checked periods.

The source of these four runs offers each beat as soon as in_ready allows. Random source gaps are drawn in the stalls runs only. The bench also notes, for each block, any core_clk edge between the last beat of the block before and beat 3 at which in_valid was low, and a period that rests on such a beat fails the run. Each of the four cases now ends with two trailing blocks, made by the case generator and encoded by the reference model like the rest: two more workload blocks, two more worst blocks, two more random blocks, and a worst and a random block after the mixed stream. The trailing blocks are compared at the ports but have no period of their own. The case file gives their number, and a case with fewer than two fails, so no block before them goes unmeasured. Block 0 of the workload runs alone for the phase figures and has no period either. Each run prints the blocks it measured and those it did not.

The simulator runs of the build rules now define ENC_TB_STORE_PROBE, so the table store writes are checked in every run of make sim. With the probe the bench also takes the start of each count pass at the edge that writes row 0 and fails when the interval between the count pass starts of blocks k and k + 1 differs from the period at the intake. In every measured block of the four runs the two agree exactly, and beat 3 of block k + 1 was taken 264 cycles after that edge of block k. The Design Specification, section 3.2 gives 263 cycles from the start of the count pass. The period does not depend on which cycle is called the start, since only intervals are compared. Sign-off's bench check cannot build the probe, because its design check fails a bench that binds into the design. Its bench runs therefore check neither the table store writes nor the count pass comparison, and report both as not checked.

B5 ran the lock, design and bench checks of the sign-off command, and all ten bench runs passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        14 of 14 items passed, 56 s
    figures: bench_count_cycles=291 bench_sort_cycles=2341 bench_code_cycles=267 bench_block_cycles=5370.2
             bench_block_cycles_worst=9809 bench_block_cycles_random=9629

make sim passed the same ten runs in the simulator, with the probe, and the resets run from three random start states. The mixed run's lines from it are::

    periods of blocks 0 to 12 checked, longest 9819 cycles (block 11), bound 10240
    blocks 13 to 14 trail the case and have no period
    beat 3 of block k + 1 taken 264 to 264 cycles after the count pass of block k starts
    15 count passes and 15 code passes checked at the table store

The figures under the first-beat measure of B4 and under the new one are given below. The two measures agree for every block that has ten groups or more and is followed by such a block. The means moved because the trailing blocks give a period to workload block 8, worst block 3 and random block 5, which had none in B4.

+-----------------------------+---------------------+--------------------+
| Figure                      | First-beat          | Beat 3 interval    |
|                             | interval (B4)       | (B5)               |
+=============================+=====================+====================+
| block_cycles                | 5,429.1 (blocks 1   | 5,370.2 (blocks 1  |
|                             | to 7)               | to 8)              |
+-----------------------------+---------------------+--------------------+
| Longest workload period     | 6,295               | 6,295              |
+-----------------------------+---------------------+--------------------+
| block_cycles_worst          | 9,809.7 (blocks 0   | 9,809.0 (blocks 0  |
|                             | to 2)               | to 3)              |
+-----------------------------+---------------------+--------------------+
| Longest worst block period  | 9,811               | 9,811              |
+-----------------------------+---------------------+--------------------+
| block_cycles_random         | 9,640.8 (blocks 0   | 9,629.0 (blocks 0  |
|                             | to 4)               | to 5)              |
+-----------------------------+---------------------+--------------------+
| Longest random block period | 9,684               | 9,684              |
+-----------------------------+---------------------+--------------------+
| Longest mixed block period  | 10,554 (fails)      | 9,819              |
+-----------------------------+---------------------+--------------------+

The periods of the mixed run are listed below. The first-beat column was measured for this record with a diagnostic copy of the bench that was not kept. The two measures differ only at the blocks of one group (0, 5 and 12), whose first beat waits for the code pass, and at the blocks before two of them (4 and 11), by 735 cycles each way.

+-------+-------------------------+------------+------------+
| Block | Data                    | First-beat | Beat 3     |
|       |                         | interval   | interval   |
+=======+=========================+============+============+
| 0     | 4,096 zero bytes        | 3,642      | 4,377      |
+-------+-------------------------+------------+------------+
| 1     | Worst block             | 9,810      | 9,810      |
+-------+-------------------------+------------+------------+
| 2     | Bytes 1 and 0 in turn   | 5,350      | 5,350      |
+-------+-------------------------+------------+------------+
| 3     | Worst block             | 9,811      | 9,811      |
+-------+-------------------------+------------+------------+
| 4     | Random bytes            | 10,381     | 9,646      |
+-------+-------------------------+------------+------------+
| 5     | 4,096 bytes of 0x41     | 3,642      | 4,377      |
+-------+-------------------------+------------+------------+
| 6     | Worst block             | 9,809      | 9,809      |
+-------+-------------------------+------------+------------+
| 7     | Random bytes            | 9,615      | 9,615      |
+-------+-------------------------+------------+------------+
| 8     | Worst block             | 9,809      | 9,809      |
+-------+-------------------------+------------+------------+
| 9     | Bytes 1 and 0 in turn   | 5,350      | 5,350      |
+-------+-------------------------+------------+------------+
| 10    | Random bytes            | 9,661      | 9,661      |
+-------+-------------------------+------------+------------+
| 11    | Worst block             | 10,554     | 9,819      |
+-------+-------------------------+------------+------------+
| 12    | 4,096 zero bytes        | 3,642      | 4,377      |
+-------+-------------------------+------------+------------+

The largest mixed period, 9,819 cycles, belongs to block 11 and lies 421 cycles inside the bound. The beat 3 measure of B4 had no block 13 to close that period, so its largest value was 9,811. The period of each block of one group is the front end time of the worst block after it.

The new checks were seen to fail on bad inputs, in runs on copies of the cases and of the bench that were not kept. With the bound one cycle below the longest period the workload (6,294), worst (9,810), random (9,683) and mixed (9,818) runs failed, for example::

    block 11 of mixed took 9819 cycles, over the bound of 9818

A copy of the bench that draws random source gaps in the worst, random and mixed runs failed each of them, and one that holds in_valid low for one cycle before beat 3 of worst block 2 failed too. Cases with no trailing block (worst) or one (mixed) failed, as did a random case without a bound. A copy of the bench that takes the period between first output beats failed the mixed run on the count pass comparison::

    block 0 has no period: the source left a gap before beat 3 of block 2
    case mixed ends with 1 trailing blocks, so its last blocks have no period
    case random gives no block period bound
    block 0: 4377 cycles between count pass starts, 3642 between beats 3

The trailing blocks and block 0 of the workload have no period, and the periods were measured with out_ready held at 1 only. The count pass comparison and the table store writes are checked in the simulator runs of make sim and not in sign-off's bench runs. A source gap is counted wherever in_valid is low before beat 3, including edges at which the intake would not have taken the beat. Mutants, coverage and the netlist runs were not run in B5, and MERGE_WIDTH 16 was not simulated.

Run B6: coverage and mutants on the folding RTL
===============================================

B6 ran sign-off's lock, design, bench, coverage and mutant checks on the RTL with the table fold and the bench of B5 (commit 14001b7, 8 jobs). Every check passed. The bench figures equal those of B5.

+----------------------------+-------------------+---------------------+
| Figure                     | Bar               | B6                  |
+============================+===================+=====================+
| Lines covered              | 90%               | 98.6% (1,691 of     |
|                            |                   | 1,715)              |
+----------------------------+-------------------+---------------------+
| Branches covered           | 90%               | 98.2% (784 of 798)  |
+----------------------------+-------------------+---------------------+
| Mutants caught, all        | 85% of 30         | 100% (30 of 30)     |
+----------------------------+-------------------+---------------------+
| Mutants caught, control    | 70% of 20         | 95% (19 of 20)      |
+----------------------------+-------------------+---------------------+

The one survivor is mutant 91 again, the reset value of the merge unit's remaining count, which no port can show (section on run B2)::

    note: survivor 91 (control): rtl/enc_sort_merge.sv:62: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sorter.u_merge.remaining

Sign-off set aside 11 mutants by rule, each changing only a RAM's idle pins, unused reads or order of words, or scan mode, and drew others in their place.
