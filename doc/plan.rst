..
   ==================================================================
   plan.rst : design specification of enargite_enc
   ==================================================================

=================================
enargite_enc Design Specification
=================================

1 Design
========

enargite_enc is the block-sort entropy encoder of the inline storage compression chip, which carries sixteen copies of it. It takes one sorted 4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit valid/ready stream. The block is coded with move-to-front and zero-run coding, its symbols are split into groups of 128, and the groups are assigned to up to six code tables. Package-merge gives each table canonical codes limited to 15 bits, and the encoder emits a header followed by the coded symbols. The ports, the stream formats and the configuration ring are specified in the enargite_enc Interface Specification.

The level is implemented flat as one hardened block on ASAP7. It holds about 60,000 standard cells and nine SRAM macros. MERGE_WIDTH, the number of items the sorter merges a cycle, sets most of its size and is 8 (section 13).

The design targets are listed below.

+------------------------------+--------------------------------------------------------------------------+
| Item                         | Target                                                                   |
+==============================+==========================================================================+
| Level                        | enargite_enc, flat, ASAP7                                                |
+------------------------------+--------------------------------------------------------------------------+
| core_clk                     | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C                                   |
+------------------------------+--------------------------------------------------------------------------+
| ring_clk                     | 100 MHz, asynchronous to core_clk                                        |
+------------------------------+--------------------------------------------------------------------------+
| Modes                        | func, and shift at 100 MHz on eight balanced scan chains                 |
+------------------------------+--------------------------------------------------------------------------+
| Throughput                   | Every block period (section 3.2) at most 4,096 + 49,152 / MERGE_WIDTH    |
|                              | cycles, which is 10,240 cycles at 8 and 7,168 cycles (about 460 MB/s) at |
|                              | 16                                                                       |
+------------------------------+--------------------------------------------------------------------------+
| Throughput limit at sign-off | bench_block_cycles and bench_block_cycles_worst at most 10,240           |
+------------------------------+--------------------------------------------------------------------------+
| Cells                        | About 60,000 at MERGE_WIDTH 8. SLVT at most 35% of the cells, LVT        |
|                              | unrestricted, no xp33 drive strengths                                    |
+------------------------------+--------------------------------------------------------------------------+
| Macros                       | Nine single-port SRAMs (section 4)                                       |
+------------------------------+--------------------------------------------------------------------------+
| Outline                      | Rectangle, aspect ratio 1.0 to 1.3, starting utilization 52% with the    |
|                              | macros included                                                          |
+------------------------------+--------------------------------------------------------------------------+
| Routing                      | Signals on M2 to M7, M8 and M9 for power                                 |
+------------------------------+--------------------------------------------------------------------------+
| Static IR drop               | Within 2% per rail, with 2.5 mW per SRAM macro                           |
+------------------------------+--------------------------------------------------------------------------+
| Uncertainty                  | Setup 30 ps, hold 8 ps, on both clocks                                   |
+------------------------------+--------------------------------------------------------------------------+
| Port timing                  | As the Interface Specification, section 2.2 gives                        |
+------------------------------+--------------------------------------------------------------------------+

2 Units and pipeline
====================

The units follow the data. The table gives the instance, module and work of each unit.

+--------------+---------------+-----------------------------------------------------------------------------+
| Instance     | Module        | Work                                                                        |
+==============+===============+=============================================================================+
| u_intake     | enc_intake    | Splits each beat into bytes, runs move-to-front over a 256-entry list held  |
|              |               | in 2,048 flops and zero-run coding at one byte a cycle, and writes the      |
|              |               | symbols into the symbol buffer of the block's bank                          |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_counter    | enc_counter   | Counts each symbol from 0 to 255 into the histogram lane of its group, even |
|              |               | stream positions in u_hist0 and odd ones in u_hist1                         |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_selector   | enc_selector  | Assigns each group to a table as the group completes, counts symbols 256    |
|              |               | and 257 per table, folds the tables to the sort budget after the last       |
|              |               | group, then runs the count pass that writes the table counts into the table |
|              |               | store                                                                       |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_sorter     | enc_sorter    | Scans the table store for each table's counts, sorts them, runs             |
|              |               | package-merge limited to 15 bits, derives the code lengths by symbol, and   |
|              |               | writes the canonical codes and lengths in the code pass                     |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_emitter    | enc_emitter   | Sends the header and then one coded symbol a cycle into the bit packer,     |
|              |               | which holds the 64-bit output register and a two-entry skid buffer          |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_ring       | enc_ring      | Ring segment, holding register and shadow, status snapshot, and the ring    |
|              |               | halves of both crossings (the core halves and the status counters sit in    |
|              |               | the same module on core_clk)                                                |
+--------------+---------------+-----------------------------------------------------------------------------+

The intake takes at most one beat every four cycles and handles one byte a cycle, byte 0 first. Move-to-front compares the byte with all 256 list entries, forms the thermometer of the match position and shifts the list in the same cycle. The zero-run coder emits the RUNA and RUNB digits of a run when the run ends, and EOB after the last byte. A nonzero index or EOB waits while the digits of the run before it are still being sent. Four symbols are collected into each word of the symbol buffer, so that memory sees one write every four symbols.

The counter sends even stream positions to u_hist0 and odd ones to u_hist1. A memory reads the row of the symbol on one cycle and writes it back incremented on the next, and because positions alternate, no two updates of one memory overlap. Each memory has 256 row-valid flops, and an invalid row reads as zero, so no clearing pass is needed. The flags are cleared once the count pass has read the last row, and when a fragment is dropped. Symbols 256 and 257 have no memory row and are counted in the selector.

The selector has no pass of its own over the histograms. Each row read also returns the lanes of the current table leaders, so the distance from the group being counted to each leader is updated by one per symbol. The distance starts at 128, the leader's symbol count. A symbol at parity q lowers it by one when the group's count of that symbol at parity q is below the leader's before the increment, and raises it by one otherwise. Symbol 256, move-to-front index 255, is counted per parity for the current group, for the previous group and for each leader, so it enters the distance like any other symbol. Its two parities are added to a total per table when each group is decided. Symbol 257, EOB, occurs once, so its count is 1 in the table of the last group and 0 in the others. At the end of each group the selector joins the group to a table or founds a new one, as the Interface Specification, section 4.2 defines. It also counts the distinct symbols D of the block as they first occur, and after the last group it folds the tables to T_D, one table a cycle (Interface Specification, section 4.2). From release 1.1 a fold also sets the block's fold flag, which is handed over with the block. The count pass then reads both histogram memories row by row, adds the lanes of the groups of each table, takes rows 256 and 257 from the totals, and writes the six counts of each row into the table store.

The sorter takes the block's table store on the block handshake at the end of the count pass and processes the tables one after another (section 5). Its code pass writes each row once with the six codes and lengths and streams the header's length fields to the emitter in the same pass. The emitter sends the fixed header fields and the selectors as 24-bit items, one a cycle, as soon as it has the block's metadata, then the length fields, one transfer a cycle, then one symbol a cycle. It reads the symbol buffer once every four symbols and the table store once a symbol.

From release 1.1 the emitter takes the fold flag with the block's metadata and copies it into a register of its own when it issues the block's last symbol. The status counters in u_ring read that register on block_done, the registered pulse of the block's last beat, and count the block in blocks_folded on the same edge as in blocks_done, the edge after the last beat (Interface Specification, section 6.2). One register is enough. The header of the next block alone holds at least 1,069 bits (34 + 3G + 1,032T with G and T at least 1), and the emitter's queue and the bit packer hold fewer than 600 bits behind the output register (eight items of at most 24 bits, the shift and merge stages, the partial beat and three output beats). The last beat of a block has therefore left before the next block's last symbol is issued.

The top level holds the two reset synchronizers, the table store owner register with its port multiplexer, the bank multiplexers of the symbol buffers, the nine macro wrappers and the six units. The table store passes from the count pass to the sorter on the block handshake, from the sorter to the emitter on codes_done, and back to the next count pass on table_release. Block k uses symbol buffer bank k mod 2. A buffer takes the intake's write when the intake writes its bank and otherwise serves the emitter's read.

The intake of block k+1 overlaps the sorter and emission of block k, and its count pass starts when the emitter releases the table store. The intake of block k+2 starts after block k+1 has passed to the sorter on the block handshake, about 6 cycles after its count pass ends when the sorter takes it at once. Until then the first beats of block k+2 wait in the intake's port and beat registers. By that time the emitter of block k has read its last symbol, so bank k mod 2 is free again. The encoder therefore holds at most two blocks, one in the front end and one in the sorter and emitter.

3 Block schedule
================

3.1 Steps
---------

The duration of each step is given below. N is the block's symbol count. The intake and count pass figures were measured on the front end's unit bench, and the sorter's phases are given in section 5.1. The Holds column names the resources the step keeps busy.

+--------------+------------------------+----------------------------------------------------------------+
| Step         | Holds                  | Cycles                                                         |
+==============+========================+================================================================+
| Intake       | Histogram memories,    | C_intake, at least 4,096 at one byte a cycle, plus the cycles  |
|              | symbol buffer bank     | lost while run digits are sent. Measured 4,102 for the byte    |
|              |                        | pattern 0, x, 0, x, 4,112 to 4,120 for random bytes, 4,720 to  |
|              |                        | 4,737 for sorted text and 5,739 for the run coder's worst      |
|              |                        | case, move-to-front indices 0, 0, 0, x, y                      |
+--------------+------------------------+----------------------------------------------------------------+
| Count pass   | Histogram memories,    | C_count = 258 rows + 3 = 261. From EOB to the block handshake  |
|              | table store            | offer, 267 when the table store is free, plus one cycle for    |
|              |                        | each table that a fold removes                                 |
+--------------+------------------------+----------------------------------------------------------------+
| Sorter       | Table store, u_leaf,   | C_sorter (section 5.1)                                         |
|              | u_pkg0, u_pkg1,        |                                                                |
|              | u_merge                |                                                                |
+--------------+------------------------+----------------------------------------------------------------+
| Emission     | Table store, symbol    | Table store held for N + 5. The last beat follows N + 12       |
|              | buffer bank            | cycles after the later of the last length transfer and         |
|              |                        | codes_done                                                     |
+--------------+------------------------+----------------------------------------------------------------+

The tables are processed in series, so one block occupies the table store for about::

    P_store = C_count + C_sorter + N + 5

plus a few cycles of hand-over between the owners.

3.2 Block period
----------------

The table store sets the pace, so the block period of block k is the interval between the starts of the count passes of blocks k and k + 1. The count pass of block k + 1 starts once block k has released the table store and block k + 1 has been taken in. The intake of a block starts about 6 cycles after the block handshake of the block before it, a fixed number of cycles after that block's count pass starts (264 cycles after its first table store write in bench run B5). Beats 1 and 2 of a block wait in the intake's port and beat registers, so beat 3 is the first beat that is accepted only once the intake consumes the block. At the ports, with the source offering every beat, the block period of block k is therefore the number of cycles between the acceptance of beat 3 of block k + 1 and that of beat 3 of block k + 2. The period is, to within a few cycles::

    P_front(k + 1) = C_intake(k + 1) + 267 + 6
    P(k)           = max(P_store(k), P_front(k + 1))

Every block period must be at most 4,096 + 49,152 / MERGE_WIDTH cycles, which is 10,240 at MERGE_WIDTH 8 and 7,168 at 16. The sort budget of section 3.3 keeps P_store within this figure, and P_front is at least about 4,370 cycles. The throughput target, the mean period over the sustained workload, is the same figure. Bench run B1 measured a mean of 5,220 cycles at MERGE_WIDTH 8 and bench run B0 5,093 at 16 (section 3.4).

On a mixed stream neither the distance between out_last beats nor that between first output beats is the period. After a short block the out_last gap holds the whole intake and table store time of the next block but only the table store time of the short one, and a block of 4,096 zero bytes followed by the worst block of section 3.3 gives a gap of about 12,783 cycles, although both periods meet the bound. A block of fewer than ten groups has no beat of fixed fields and selectors alone, since they take 34 + 3G bits, so its first beat waits for the code pass and comes up to about 735 cycles later than for a block of 32 groups.

3.3 Sort budget and worst case
------------------------------

Every block must fit in 4,096 + 49,152 / W cycles, W being MERGE_WIDTH. Without a bound the sorter exceeds this when several tables each hold most of the symbols. The worst block of bench run B1 had N = 4,091 and 32 groups in six tables, each table holding the 257 symbols other than EOB and one of them EOB as well, and it held the table store for 14,780 cycles at W = 8, against 10,240. Six blocks of random bytes took 13,591.8 cycles on average on the RTL without the fold (bench run B3). The selector therefore limits the sorter's work. After the last group it folds the tables into T_D tables when the number D of distinct symbols in the block could overrun the sort budget B_W, as the Interface Specification, section 4.2 defines. For random-like data one table codes about as well as six, so the fold costs little where it acts.

The cost of one table of n leaves is bounded by the formulas of section 5.1, with the length count taken over whole lists (m_l at most L_l) and the limits phase at its longest::

    c(n) = 266 + S (ceil(n / W) + 14)
               + sum over l = 2 to 15 of (ceil(L_l / W) + 10)
               + sum over l = 2 to 15 of (ceil(L_l / 64) + 2)
               + 28
    S    = max(1, ceil(log2(ceil(n / 16))))
    c(1) = 266 + 15 + 28 = 309

S is the number of sort passes. c(n) does not fall as n grows, and no table has more than D leaves, so a block of T tables costs the sorter at most T c(D) before its last scan. At n = 258 the lists hold 387, 451, 483, 499, 507, 511 and 513 items for l = 2 to 8 and 514 from l = 9 on, 6,949 items in all. The terms of c(258) are given below.

+------------------------------------+--------------------+--------------------+
| Term of c(258)                     | W = 16             | W = 8              |
+====================================+====================+====================+
| Scan                               | 266                | 266                |
+------------------------------------+--------------------+--------------------+
| Sort, five passes                  | 155                | 235                |
+------------------------------------+--------------------+--------------------+
| Merges                             | 585                | 1,018              |
+------------------------------------+--------------------+--------------------+
| Length count, whole lists          | 147                | 147                |
+------------------------------------+--------------------+--------------------+
| Limits and code bases              | 28                 | 28                 |
+------------------------------------+--------------------+--------------------+
| c(258)                             | 1,181              | 1,694              |
+------------------------------------+--------------------+--------------------+

The sorter's unit bench measured 10,261 cycles for six tables of 258 leaves at W = 8 and 2,166 for one, so each added table takes (10,261 - 2,166) / 5 = 1,619 cycles. The remaining 2,166 - 1,619 = 547 cycles of the one-table figure are the last scan and the code pass, so one table of one leaf, measured at 828 cycles, takes 281 for the table itself. At W = 16 the figures are 7,219 for six tables and 1,655 for one, or 1,113 a table.

The fixed part F of a block is what the table store holds apart from the scan and sort of each table: the count pass (261), the last scan (266), the code pass (258), the emission (N + 5) and the hand-over between the owners. These terms do not depend on W. F is taken from the worst block of bench run B1, whose six tables are near full (the case generator asserted at least 250 leaves in each), so that the unit bench's figure for a full table applies to within a few cycles a table. That gives F = 14,780 - 6 x 1,619 = 5,066 at N = 4,091, of which about 185 cycles are hand-over and pipeline latency. The difference between runs B1 and B0, 14,780 - 11,704 = 3,076 cycles, agrees with six tables of 258 leaves, for which the unit bench gives 6 x (1,619 - 1,113) = 3,036 and c(n) gives 3,078. Bench run B0 at W = 16 gives 11,704 - 6 x 1,113 = 5,026 on the same blocks, and the larger figure is used for both widths. Five of the six tables have 257 leaves, and c(257) = 1,678 lies 16 cycles below c(258), so F may be up to 5 x 16 = 80 cycles larger than 5,066 if the sorter's cycles follow c(n). A further 74 cycles are kept as margin, for the hand-over of other blocks and for the 6 cycles of emission that N = 4,097 adds, so::

    B_W = 4,096 + 49,152 / W - 5,066 - 74
    B_8  = 10,240 - 5,140 = 5,100
    B_16 =  7,168 - 5,140 = 2,028

    T_D = min(6, max(1, floor(B_W / c(D))))

The boundaries of T_D are given below, with c at the last D of each range. The table of the Interface Specification, section 4.2 lists the same ranges.

+-------+-------------+--------+-------------+-------+
| W     | D           | c(D)   | T_D         | T_D   |
|       |             | at the |             | c(D)  |
|       |             | end    |             |       |
+=======+=============+========+=============+=======+
| 8     | 1 to 80     | 847    | 6           | 5,082 |
+-------+-------------+--------+-------------+-------+
| 8     | 81 to 121   | 1,016  | 5           | 5,080 |
+-------+-------------+--------+-------------+-------+
| 8     | 122 to 173  | 1,272  | 4           | 5,088 |
+-------+-------------+--------+-------------+-------+
| 8     | 174 to 258  | 1,694  | 3           | 5,082 |
+-------+-------------+--------+-------------+-------+
| 16    | 1           | 309    | 6           | 1,854 |
+-------+-------------+--------+-------------+-------+
| 16    | 2 to 9      | 505    | 4           | 2,020 |
+-------+-------------+--------+-------------+-------+
| 16    | 10 to 65    | 658    | 3           | 1,974 |
+-------+-------------+--------+-------------+-------+
| 16    | 66 to 203   | 1,014  | 2           | 2,028 |
+-------+-------------+--------+-------------+-------+
| 16    | 204 to 258  | 1,181  | 1           | 1,181 |
+-------+-------------+--------+-------------+-------+

The first value of c in each range is 851 at D = 81, 1,025 at 122 and 1,282 at 174 for W = 8, and 505 at D = 2, 518 at 10, 678 at 66 and 1,016 at 204 for W = 16. D = 1 cannot occur, because every block holds EOB and at least one other symbol.

The worst block under the fold is the one with the largest T_D c(D). At W = 8 it has D = 172 or 173 in four tables, for a sort bound of 4 x 1,272 = 5,088 cycles, and at W = 16 it has D = 203 in two tables, 2 x 1,014 = 2,028 cycles. EOB occurs in one table only, so no block can give every table all D symbols. The worst-case stream of the bench at W = 8 therefore uses blocks with D = 173 and N = 4,097 whose groups 0 to 5 found six tables, folded to four with 172, 173, 172 and 172 leaves. With F taken at N = 4,097 the predicted block periods are at most::

    W = 8:   P = 5,066 + 6 + 5,088 = 10,160   (bound 10,240)
    W = 16:  P = 5,066 + 6 + 2,028 =  7,100   (bound  7,168)

If F is 80 cycles larger, the prediction at W = 8 reaches 10,240 exactly, so at that width the bound rests on the bench's measurement. At W = 16 run B0's own F, 5,032 at N = 4,097, leaves room for those 80 cycles (7,140). Bench run B3 measured 9,807.5 cycles on average over a stream of four worst-case blocks, and 9,810 for the longest block, as intervals between out_last beats. Its random run, six block-sorted blocks of random bytes with D = 257 and six tables folded to three, measured 9,648.2 on average and 9,684 for the longest block. MERGE_WIDTH 16 has not been simulated with the fold. The front end does not set the period at either width, since P_front is at most about 5,739 + 273 = 6,012 cycles (section 3.2).

The measurements agree with c(n) as a bound on one table at three leaf counts. At n = 1 and n = 258 the sorter's unit bench gives 281 and 1,619 cycles at W = 8 against c(n) = 309 and 1,694, and 1,113 against 1,181 at W = 16. At n = 173 the longest worst block of run B3 leaves 9,810 - 5,072 = 4,738 cycles for four tables, about 1,185 a table against 1,272. c(n) has not been measured at other leaf counts, and no block with other counts at the same D and table count has been run.

3.4 Cycle figures
-----------------

The testbench reads the following figures at the ports. The three phase figures are taken on an isolated block with out_ready held at 1. They are defined for a block of 32 groups, whose fixed header fields and selectors take bits 0 to 129, so that beat 2 is the first beat with a length field and the first to wait for the code pass. The block figures are means of the block period of section 3.2, measured at the intake. The workload, worst, random and mixed runs fail when any block period exceeds 4,096 + 49,152 / MERGE_WIDTH cycles. The last two columns give the values of bench runs B1 and B5 at MERGE_WIDTH 8. B1 took its block figures between out_last beats, before the fold, and B5 takes them at the intake.

+---------------------+--------------------------------------------------+----------+------------+---------+
| Figure              | Definition                                       | Run      | Run B1     | Run B5  |
+=====================+==================================================+==========+============+=========+
| count_cycles        | From the cycle in which in_last is accepted to   | workload | 291        | 291     |
|                     | the first output beat of the block               |          |            |         |
+---------------------+--------------------------------------------------+----------+------------+---------+
| sort_cycles         | From the first beat of the block to beat 2, the  | workload | 2,341      | 2,341   |
|                     | first beat that holds a length field             |          |            |         |
+---------------------+--------------------------------------------------+----------+------------+---------+
| code_cycles         | From beat 2 to the first beat that holds a bit   | workload | 267        | 267     |
|                     | of a coded symbol                                |          |            |         |
+---------------------+--------------------------------------------------+----------+------------+---------+
| block_cycles        | Mean block period in the steady state of the     | workload | 5,219.8    | 5,370.2 |
|                     | sustained workload                               |          |            |         |
+---------------------+--------------------------------------------------+----------+------------+---------+
| block_cycles_worst  | Mean block period on a stream of worst-case      | worst    | 14,780,    | 9,809.0 |
|                     | blocks (section 3.3)                             |          | before the |         |
|                     |                                                  |          | fold       |         |
+---------------------+--------------------------------------------------+----------+------------+---------+
| block_cycles_random | Mean block period on a stream of six             | random   | \-         | 9,629.0 |
|                     | block-sorted blocks of random bytes              |          |            |         |
+---------------------+--------------------------------------------------+----------+------------+---------+

4 Memories
==========

4.1 Instances
-------------

The nine macros are the kit's single-port memories without write mask. The table lists them with their wrappers.

+--------------+------------------+------------------+-----------+----------------+----------------------------+
| Instance     | Wrapper          | Macro            | Words x   | Size (um)      | Contents                   |
|              |                  |                  | bits      |                |                            |
+==============+==================+==================+===========+================+============================+
| u_symbuf0,   | enc_sram_2048x39 | fakeram7_2048x39 | 2,048 x   | 20.33 x 166.60 | Symbols of the blocks of   |
| u_symbuf1    |                  |                  | 39        |                | bank 0 and bank 1          |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_hist0,     | enc_sram_256x256 | fakeram7_256x256 | 256 x 256 | 33.25 x 84.00  | Group histograms of even   |
| u_hist1      |                  |                  |           |                | and odd stream positions   |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_table      | enc_sram_256x128 | fakeram_256x128  | 256 x 128 | 16.72 x 84.00  | Table counts, then codes   |
|              |                  |                  |           |                | and lengths, rows 0 to 255 |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_leaf       | enc_sram_64x256  | fakeram7_64x256  | 64 x 256  | 33.25 x 46.80  | Sorted leaf weights and    |
|              |                  |                  |           |                | code lengths by symbol     |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_pkg0,      | enc_sram_64x256  | fakeram7_64x256  | 64 x 256  | 33.25 x 46.80  | Sorted runs of counts,     |
| u_pkg1       |                  |                  |           |                | then package lists, read   |
|              |                  |                  |           |                | and written alternately    |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_merge      | enc_sram_128x64  | fakeram7_128x64  | 128 x 64  | 16.72 x 21.60  | Merge decision bits        |
+--------------+------------------+------------------+-----------+----------------+----------------------------+

Each wrapper has the ports clk, ce, we, addr, wd and rd. Read data is valid on the cycle after the read, and rd after a write is not used. Inside each wrapper the macro instance is named u_macro and keeps the kit's pin names (clk, ce_in, we_in, addr_in, wd_in, rd_out). A write replaces the whole word. The simulation models of the five macro types replace the word on a write, return the old word on a read and hold rd_out while ce_in is 0.

The sorter reads some words ahead and uses them cycles later, so it relies on rd_out holding while ce_in is 0. The kit's own behavioural models drive X on rd_out in that state, so the hold is a requirement on every view of the macros used for simulation or sign-off.

Rows 256 and 257 of the table store are two 128-bit flop rows. They sit with u_table in enc_table_store, which takes a 9-bit address and keeps the one-cycle read timing. The histograms have no such rows, because the selector counts symbols 256 and 257 (section 2). The macro access time is 218 ps in the kit's Liberty, which has a typical view only. Sign-off adds a 10% derate, so 240 ps is budgeted, and every timing figure that rests on the macros is an estimate.

4.2 Word layouts
----------------

The word layouts are given below. Fields of tables t that the block does not use, and the codes and lengths of absent symbols, are written as zero.

+--------------------+----------------------------+------------------------------+------------------------+
| Memory             | Word                       | Field                        | Bits                   |
+====================+============================+==============================+========================+
| u_symbuf0,         | Word p / 4 (rounded down)  | Symbol p                     | 9(p mod 4) + 8 : 9(p   |
| u_symbuf1          | of the block's bank, words |                              | mod 4)                 |
|                    | 0 to 1,024                 |                              |                        |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Unused                       | 38:36                  |
+--------------------+----------------------------+------------------------------+------------------------+
| u_hist0, u_hist1   | Row s, symbol value 0 to   | Count of group g at the      | 8g + 7 : 8g, g = 0 to  |
|                    | 255                        | memory's parity, 8 bits      | 31                     |
+--------------------+----------------------------+------------------------------+------------------------+
| u_table and its    | Row r, 0 to 257            | count_t[r], 13 bits          | 13t + 12 : 13t, t = 0  |
| flop rows, count   |                            |                              | to 5                   |
| pass               |                            |                              |                        |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Zero                         | 127:78                 |
+--------------------+----------------------------+------------------------------+------------------------+
| u_table and its    | Row r, 0 to 257            | Code of symbol r in table t, | 15t + 14 : 15t, t = 0  |
| flop rows, code    |                            | right-aligned, not reversed  | to 5                   |
| pass               |                            |                              |                        |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Length of symbol r in table  | 90 + 4t + 3 : 90 + 4t  |
|                    |                            | t, 0 when absent             |                        |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Zero                         | 127:114                |
+--------------------+----------------------------+------------------------------+------------------------+
| u_pkg0, u_pkg1,    | Word j, run j of 16 counts | Count i of the run           | 16i + 12 : 16i         |
| sort               | in ascending order         |                              |                        |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Zero                         | 16i + 15 : 16i + 13    |
+--------------------+----------------------------+------------------------------+------------------------+
| u_pkg0, u_pkg1,    | 16 weights a word, weight  | Package weight, a pair sum   | 16j + 15 : 16j         |
| merges             | j                          | of the previous list         |                        |
+--------------------+----------------------------+------------------------------+------------------------+
| u_leaf, leaf       | Words 0 to 16, weight j of | Weight of sorted leaf 16w +  | 16j + 15 : 16j         |
| weights            | word w                     | j                            |                        |
+--------------------+----------------------------+------------------------------+------------------------+
| u_leaf, code       | Word 38 + floor(r / 10), r | Length of symbol r in table  | 24(r mod 10) + 4t + 3  |
| lengths            | = 0 to 257                 | t                            | : 24(r mod 10) + 4t    |
+--------------------+----------------------------+------------------------------+------------------------+
|                    |                            | Zero                         | 255:240                |
+--------------------+----------------------------+------------------------------+------------------------+
| u_merge            | Word 9(l - 2) + w, l = 2   | Decision of list position    | Bit b                  |
|                    | to 15, w = 0 to 8          | 64w + b of merge l, 1 for a  |                        |
|                    |                            | leaf and 0 for a package     |                        |
+--------------------+----------------------------+------------------------------+------------------------+

Words 17 to 37 of u_leaf are not used. A histogram lane counts at most 65 symbols, since a group holds at most 129 and a lane holds one parity. A table count is at most 4,097 and fits 13 bits. Leaf and package weights are 16 bits, and the reference model checks on every block that no weight overflows.

5 Sorter microarchitecture
==========================

5.1 Phases
----------

The sorter processes the tables of a block in series, each through the first five phases below, and ends the block with the last two. n is the number of leaves of the table, W is MERGE_WIDTH, and the list lengths are L_1 = n and L_l = min(2n - 2, n + floor(L_(l-1) / 2)) for l = 2 to 15. m_l is the number of items of list l that the length count takes, as the Interface Specification, section 4.3 defines.

+---------------+------------------+----------------------------------------------+-------------------------+
| Phase         | Memories         | Work                                         | Cycles                  |
+===============+==================+==============================================+=========================+
| Scan of table | Table store,     | Reads rows 0 to 257 once. Table t's nonzero  | About 266               |
| t             | u_pkg0, u_leaf   | counts pass through a 16-entry insertion     |                         |
|               |                  | sorter, and each sorted run of 16 is written |                         |
|               |                  | as one word of u_pkg0. The same pass         |                         |
|               |                  | computes the code lengths of table t - 1 by  |                         |
|               |                  | symbol                                       |                         |
+---------------+------------------+----------------------------------------------+-------------------------+
| Sort          | u_pkg0, u_pkg1,  | Merge-sort passes alternate between u_pkg0   | P passes of about       |
|               | u_leaf           | and u_pkg1. The last pass writes the sorted  | ceil(n / W) + 14, P =   |
|               |                  | weights to u_leaf words 0 to 16 and the pair | max(1, ceil(log2(ceil(n |
|               |                  | sums of list 1 to the other package memory   | / 16))))                |
+---------------+------------------+----------------------------------------------+-------------------------+
| Merges, l = 2 | u_leaf, u_pkg0,  | Leaves from u_leaf and pair sums of list l - | Sum over l of (ceil(L_l |
| to 15         | u_pkg1, u_merge  | 1 from one package memory. The pair sums of  | / W) + 10)              |
|               |                  | list l go to the other, and the decision     |                         |
|               |                  | bits to u_merge                              |                         |
+---------------+------------------+----------------------------------------------+-------------------------+
| Length count  | u_merge          | Counts top-down, from list 15, the leaves    | Sum over l of (ceil(m_l |
|               |                  | chosen among the first m_l items of each     | / 64) + 2), 82 at n =   |
|               |                  | list                                         | 258                     |
+---------------+------------------+----------------------------------------------+-------------------------+
| Limits and    | None             | Per-list limits for the next scan and the    | 20 to 28                |
| code bases    |                  | canonical code bases of the table            |                         |
+---------------+------------------+----------------------------------------------+-------------------------+
| Last scan     | Table store,     | Reads the table store once more for the last | About 266               |
|               | u_leaf           | table's code lengths                         |                         |
+---------------+------------------+----------------------------------------------+-------------------------+
| Code pass     | Table store,     | 258 rows, one table store write and one      | 258, plus the cycles    |
|               | u_leaf           | len_data transfer a row, then codes_done     | with len_ready at 0     |
+---------------+------------------+----------------------------------------------+-------------------------+

A table with one leaf goes through the scan, one sort pass and the limits, skips the merges and the length count, and gets length 1. The sorter's unit bench measured, from the block handshake to codes_done, 1,655 cycles at MERGE_WIDTH 16 and 2,166 at 8 for one table of 258 leaves, and 828 cycles for one table of one leaf. The figures for six tables, and the bound c(n) on one table that the selector's fold uses, are given in section 3.3.

The tables are processed in series. The merge engine and the package memories serve one table at a time, and the scan of table t + 1 needs the limits of table t to compute its lengths.

5.2 Sort and code lengths
-------------------------

The sort carries the 13-bit counts only, as 16-bit items 16 to a word, and no symbols. The symbols are recovered in the scan, which reads the table store in row order, so the symbols of equal count arrive in ascending order. For each list l the limits phase keeps a limit count c_l, the count of the last leaf that list l holds, and a number j_l of leaves of that count that it holds. A symbol of count below c_l is in list l. A symbol of count c_l is in list l while fewer than j_l earlier symbols, in row order, had that count. The length of a symbol is the number of lists that hold it. This gives exactly the (count, symbol) order of the Interface Specification, section 4.3.

The lengths of all tables live in u_leaf words 38 to 63. A word holds ten rows, each row the six 4-bit lengths of one symbol in 24 bits, which is exactly one len_data transfer. The scan updates a word by read-modify-write every ten rows. The scan of table t writes the lengths of table t - 1, so the last table's lengths need the one more scan of the last phase. That scan only reads the table store, and the code pass then makes one table store access a row, a write.

5.3 Merge loop
--------------

A merge step takes up to W items from two streams, the leaf weights and the pair sums of the previous list. W comparisons, leaf[i] <= package[W - 1 - i], give a thermometer whose length is the number of leaves taken, and a tie goes to the leaf. The take counts drive a log shifter of each stream's window buffer. Reads are prefetched with one outstanding word a stream, so the macros stay outside the loop. The leaf weights are stored 16 to a word, so a step can take up to W leaves.

Five pipeline stages follow the decision: the lane register, two registers of the bitonic network that orders the taken items, the packer register and the write register. The packer writes the pair sums of the new list 16 to a word and one decision bit a list position, 1 for a leaf, to u_merge word 9(l - 2) + w. The sort passes use the same engine, with the two runs of a pair read from one package memory.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous in func mode and meet only at the two crossings. The table gives their periods and loads.

+-----------+--------------+---------------+----------------+----------------------------------------------+
| Clock     | Period, func | Period, shift | Uncertainty,   | Sinks                                        |
|           |              |               | setup / hold   |                                              |
+===========+==============+===============+================+==============================================+
| core_clk  | 1.25 ns      | 10 ns         | 30 / 8 ps      | The nine macros and all flops outside the    |
|           |              |               |                | ring domain, most of the 10,955 flops of     |
|           |              |               |                | synthesis run S4                             |
+-----------+--------------+---------------+----------------+----------------------------------------------+
| ring_clk  | 10 ns        | 10 ns         | 30 / 8 ps      | The ring segment, the ring halves of both    |
|           |              |               |                | crossings and the ring reset synchronizer    |
+-----------+--------------+---------------+----------------+----------------------------------------------+

6.2 Crossings
-------------

The configuration moves from ring_clk to core_clk and the status back, each through a four-phase request and acknowledge handshake. The request and the acknowledge pass through two-flop synchronizers, and the data is held stable while the request is high. Levels rather than toggles are used, so a reset of one side returns the pair to idle without a false event. The crossings follow four rules.

- Either side starts a transfer only from idle, with its own level at 0 and the synchronized level of the other side at 0.
- The handshake synchronizers have no reset, so they always show the other side's real level.
- The status payload register is loaded only when the core raises its request and is not cleared by a core reset. The ring side can still be sampling it for up to three ring_clk cycles after the request falls.
- A ring reset puts the defaults into the holding register and leaves the shadow alone. The shadow changes only through an idle handshake, so it is stable whenever the core may sample it.

The core acknowledges a configuration at once into its pending register, so a transfer never waits for a block. The status is sent continuously, one transfer after another. From release 1.1 the status payload holds 64 bits, blocks_folded included, and the ring side keeps 63 of them, since config_pending is its own. The scheme and the crossing entries are unchanged.

6.3 Resets
----------

Each reset pin goes through a reset synchronizer (enc_reset_sync) in its own domain. It has three flops, two synchronizer stages and the domain reset register behind them, and the first stage drives nothing but the second. The domain reset, active high, is the output of the third flop, and every control flop uses it synchronously. The design has no asynchronous reset, because the ASAP7 scan flops have none. Assertion and release are both synchronized, so no output changes inside the stream switch's setup window.

The in_ready and out_valid flops are cleared by the output of the second stage. They fall on the edge at which the domain reset register rises, one edge before the rest of the core is cleared. Counting as edge 1 the first core_clk edge that samples the low pin, a transfer can still complete on edges 1, 2 and 3, and none completes from edge 4 until the reset has been released and the port raised again. On release the domain reset falls on the third edge after core_rst_n rises. The testbench asserts that no transfer completes from the fourth edge after the fall.

In scan_mode the synchronizer is bypassed and the domain reset follows the inverted pin, so the tester controls it. The outcome of each reset at the ports is given in the Interface Specification, section 8.

6.4 Modes
---------

The modes are func and shift. In func, scan_en and scan_mode are 0 and the two clocks are asynchronous. The crossings of section 6.2 are bounded by exceptions. At 1.25 ns the scan connections between the clocks, which carry no data in func, are timed as synchronous paths over a whole core_clk period, and the 900 MHz grade bounds them as crossings (section 17.4). In shift, scan_en and scan_mode are 1 by case analysis, both clocks run at 100 MHz from their own pins and are timed as synchronous, and the chains cross between the domains only through a lockup latch. The clock gates are open in shift because their test enable is scan_mode.

7 Timing budget
===============

At SS the cycle is spent as below, with 5% OCV on cells and nets.

+--------------------------------+------------------------------------+
| Item                           | ps                                 |
+================================+====================================+
| Period                         | 1,250                              |
+--------------------------------+------------------------------------+
| Setup uncertainty              | 30                                 |
+--------------------------------+------------------------------------+
| Clock-to-output and setup      | 90 (LVT) to 135 (RVT scan flops)   |
+--------------------------------+------------------------------------+
| Skew allowance                 | 30                                 |
+--------------------------------+------------------------------------+
| OCV, 5% of the rest            | About 55                           |
+--------------------------------+------------------------------------+
| Logic and wire                 | About 1,000                        |
+--------------------------------+------------------------------------+

The port budgets of the Interface Specification, section 2.2 leave about 770 ps inside the block for an input path and about 660 ps for an output path. The stream ports are therefore driven from flops and received into flops.

Three loops cannot be pipelined. Each is placed as a compact cluster beside its macros. The table gives the worst slack of each loop in placement run P2, at SS with ideal clocks, placement-estimated wires, 5% derates and 30 ps of uncertainty, with the scan flops and clock gates in.

+--------------------+----------------------------------------------------------------+------------------+
| Loop               | Path                                                           | Worst slack, run |
|                    |                                                                | P2 (ps)          |
+====================+================================================================+==================+
| Move-to-front      | From the 2,048 list flops through the 256-entry compare, the   | +425.5           |
|                    | thermometer of the match position and the shift back into the  |                  |
|                    | list, u_intake.recency to u_intake.recency                     |                  |
+--------------------+----------------------------------------------------------------+------------------+
| Histogram update   | From the macro output (240 ps access) through the 8-bit        | +335.3           |
|                    | increment back to the same macro's inputs                      | (u_hist0),       |
|                    |                                                                | +361.0 (u_hist1) |
+--------------------+----------------------------------------------------------------+------------------+
| Merge              | From a stream's head through the W comparisons and the take    | +258.6           |
|                    | counts to its window buffer, u_sorter.u_merge.u_stream_a       |                  |
+--------------------+----------------------------------------------------------------+------------------+

Every other path is pipelined, including the symbol buffer and table store accesses. Run P2 has a worst slack of +113.4 ps, +13.4 ps after the 100 ps placement margin, and no negative slack. Its worst path is the selector's count-pass adder tree, from blk_select to tf_wd. Of its 64,489 placed standard cells, taps excluded, 14.4% are LVT, 78.7% RVT and 6.8% SLVT, against the limit of 35% SLVT. Placement repair moves cells off the critical paths to RVT.

The macros have a typical view only, so every macro input needs about 50 ps of hold at every corner. The nine macros have 1,639 signal inputs besides their clocks, and scan shift adds more hold buffers, so the cell budget carries a hold-repair line (section 13) and each macro's pin edge keeps room for those buffers.

Each stage of the flow closes setup against a margin, which tightens toward sign-off. Synthesis takes its margin off every clock period, placement adds its margin to the setup uncertainty, and the clock tree and global-route stages repair setup to their margin. The margin of a stage must cover the slack that a path still loses between that stage and sign-off, so the margins are derived from the slack changes measured on layouts L2 to L4. This block was built and signed off with the margins below, which were set before any layout existed.

+------------------+--------------------+
| Stage            | Setup margin (ps)  |
+==================+====================+
| Synthesis        | 150                |
+------------------+--------------------+
| Placement        | 100                |
+------------------+--------------------+
| Clock tree       | 60                 |
+------------------+--------------------+
| Global route     | 30                 |
+------------------+--------------------+
| Post-route ECO   | 0                  |
+------------------+--------------------+
| Sign-off         | 0                  |
+------------------+--------------------+

The post-route ECO times the routed database on sign-off's own extraction, so it repairs setup without margin, and it repairs hold to 10 ps (25 ps at the macro inputs), the margins of the tree stage.

The table below gives the worst setup slack at SS in functional mode after each stage and at sign-off. A stage figure is the flow's own, taken without the stage's margin. The synthesis figure is its estimate of the layout on the shortened period, with the 150 ps added back. The synthesis and placement figures of L2 and L3 come from runs M1 and M2, which rebuilt those layouts from their commits (9867a9b and 92230da) and reproduced every recorded tree, global-route and final figure. Sign-off's timing check alone on the rebuilt layouts gave F3's and F4's slack again.

+--------+------------+-----------+------------+--------------+--------------+-----------------+
| Layout | Synthesis  | Placement | Clock tree | Global route | Final, own   | Sign-off (run)  |
|        |            |           |            |              | extraction   |                 |
+========+============+===========+============+==============+==============+=================+
| L2     | +156.9     | +156.2    | +25.4      | +53.1        | +79.6        | +107.0 (F3)     |
+--------+------------+-----------+------------+--------------+--------------+-----------------+
| L3     | +151.9     | +108.0    | +28.2      | +61.8        | +70.9        | +91.2 (F4)      |
+--------+------------+-----------+------------+--------------+--------------+-----------------+
| L4     | +151.9     | +139.5    | +75.5      | +86.5        | +100.3       | +122.0 (F6)     |
+--------+------------+-----------+------------+--------------+--------------+-----------------+

The change of the worst slack from each stage to sign-off is given below, positive where sign-off has less slack than the stage.

+--------+------------+-----------+------------+--------------+--------------+
| Layout | Synthesis  | Placement | Clock tree | Global route | Final, own   |
|        |            |           |            |              | extraction   |
+========+============+===========+============+==============+==============+
| L2     | +49.9      | +49.2     | -81.6      | -53.9        | -27.4        |
+--------+------------+-----------+------------+--------------+--------------+
| L3     | +60.7      | +16.8     | -63.0      | -29.4        | -20.3        |
+--------+------------+-----------+------------+--------------+--------------+
| L4     | +29.9      | +17.5     | -46.5      | -35.5        | -21.7        |
+--------+------------+-----------+------------+--------------+--------------+

The worst slack alone cannot set a margin, because the worst path of a stage is the one whose delay its estimate overstates most, and other paths lose slack while the worst slack grows. Runs M1 to M3 therefore timed every endpoint again on the saved database of each stage, in the stage's own way, and compared its slack with sign-off's slack at the same endpoint (sign-off runs F3, F4 and F6 for L2, L3 and L4). The reloaded databases give the stage reports' worst slack to within 4.0 ps. The comparison takes the core_clk endpoints with less than 300 ps of slack at the stage, which are the paths that repair would bring to the margin in a block with less slack to spare. Endpoints with more slack lose more, because hold repair spends the setup slack that a path has to spare and cannot do so on a path near its limit. The largest such loss is 422 ps, at u_ring.core_config[0] in L4, whose path runs through six hold buffers. The table gives the 99th percentile and the largest loss of the endpoints under 300 ps.

+------------------------+-----------------+-----------------+-----------------+
| Stage                  | L2, run M1      | L3, run M2      | L4, run M3      |
+========================+=================+=================+=================+
| Placement              | +79.0, +112.4   | +110.9, +116.8  | +81.6, +89.7    |
+------------------------+-----------------+-----------------+-----------------+
| Clock tree             | +43.9, +90.6    | +18.8, +66.1    | +16.3, +53.9    |
+------------------------+-----------------+-----------------+-----------------+
| Global route           | -2.7, +2.2      | +26.1, +48.7    | +25.6, +50.4    |
+------------------------+-----------------+-----------------+-----------------+
| Final, own extraction  | -7.5, -4.3      | -5.7, -1.9      | -2.6, +2.7      |
+------------------------+-----------------+-----------------+-----------------+

The largest losses fall on the address pins of u_pkg0 and u_pkg1, whose paths take hold buffers after placement, on the merge unit's window registers (u_sorter.u_merge.u_stream_b.window_item) and, at placement in L3, on the selector's pass sums. L2 was built with the platform's layer table and a tree balanced without the kit's extraction rules, and its global-route estimate was pessimistic on every near-critical path. With the fitted table of L3 and L4, global route overstates the worst paths but understates some others by up to 50 ps. The flow's final timing on its own extraction showed at most 2.7 ps more slack than sign-off on a near-critical endpoint. The final row comes from run M4, which repeated the comparison with the project's own target (``make stage-margins``) on all three layouts and gave the other rows again to the picosecond. It reads the constraints again after the parasitics, as the final stage does, which the first comparison had not done for the port budgets of 445 endpoints.

Each margin is the largest loss of its stage over the three layouts, rounded up to 10 ps. Synthesis gives its worst paths only, so its margin is the placement margin plus the largest drop of the worst slack from synthesis to placement, which is 43.9 ps in L3 (+151.9 to +108.0 ps). The next block starts from the derived margins below.

+------------------+--------------------+-----------------------------------------+--------------------+
| Stage            | Margin of this     | Largest loss (run)                      | Derived margin     |
|                  | block (ps)         |                                         | (ps)               |
+==================+====================+=========================================+====================+
| Synthesis        | 150                | Placement margin + 43.9 (M2)            | 170                |
+------------------+--------------------+-----------------------------------------+--------------------+
| Placement        | 100                | +116.8 (M2)                             | 120                |
+------------------+--------------------+-----------------------------------------+--------------------+
| Clock tree       | 60                 | +90.6 (M1), +66.1 with the present tree | 100                |
|                  |                    | settings (M2)                           |                    |
+------------------+--------------------+-----------------------------------------+--------------------+
| Global route     | 30                 | +50.4 (M3)                              | 60                 |
+------------------+--------------------+-----------------------------------------+--------------------+
| Sign-off         | 0                  |                                         | 0                  |
+------------------+--------------------+-----------------------------------------+--------------------+

The clock tree margin is set by L2, whose tree settings have since changed. With L3 and L4 alone it would be 70 ps, and the next block can lower it to that figure once its own runs confirm the loss. The derived margins rest on one design, two synthesized netlists and three layouts, and the 10 ps rounding is their only allowance for another block. Each figure was measured with this block's margins in force, so a stage whose margin changes repairs other paths, and the next block measures its losses again in the same way after its first sign-off run. This block keeps the margins it was signed off with.

The worst slack after global route must land within 25 ps of the sign-off figure. The per-layer resistance and capacitance of the signal layers are fitted to extraction of this block (``make layer-rc-fit``), so that 90% of the nets over 20 um fall within 10% of the extracted capacitance and the 100 worst paths within 5% of the extracted delay. The fitted table gives 0.150 to 0.162 fF per um on M2 to M7.

8 Die size
==========

The core was sized once from the area of the macros and the synthesized cells at the starting utilization, with the macros included::

    A_core = (A_macros + A_cells) / 0.52
    width  = sqrt(A_core * r)
    height = sqrt(A_core / r)          r = width / height, 1.0 to 1.3

A_macros is 18,794 um2, the outlines of the nine macros of section 4.1. A_cells is 7,324 um2, the cell area of synthesis run S4 at MERGE_WIDTH 8. The core is then about 26,118 / 0.52 = 50,230 um2. Placement run P2 took r = 1.107 and snapped the outline to the row and site grid, which gives the figures below.

+--------------------------------+----------------------------------------------+
| Item                           | Run P2                                       |
+================================+==============================================+
| Core                           | 236.736 x 213.840 um (50,624 um2)            |
+--------------------------------+----------------------------------------------+
| Die                            | 241.056 x 218.160 um                         |
+--------------------------------+----------------------------------------------+
| Aspect ratio                   | 1.107                                        |
+--------------------------------+----------------------------------------------+
| Utilization at the floorplan   | 51.6%                                        |
+--------------------------------+----------------------------------------------+
| Utilization after placement    | 54.3%, cells, taps and macros over the core  |
+--------------------------------+----------------------------------------------+

The outline is frozen with the RTL (section 15). The floorplan takes the die and core of the table as fixed settings rather than from the synthesized area, and stops when the outline it builds differs from them. Three goals of the sign-off configuration hold the die width, height and area as well.

9 Floorplan
===========

The first placement, north up, is given below.

+------------------------+------------------------------------------+----------------------------------------+
| Region                 | Position                                 | Contents                               |
+========================+==========================================+========================================+
| North band, west       | Below the in_* pins                      | Intake with the move-to-front cluster  |
|                        |                                          | and the zero-run coder                 |
+------------------------+------------------------------------------+----------------------------------------+
| North band, east       | Below the out_* pins                     | Emitter, bit packer and output skid    |
|                        |                                          | buffer                                 |
+------------------------+------------------------------------------+----------------------------------------+
| Upper middle, west     | u_hist0 (FN) and u_hist1 (N) facing a 40 | Counter, the selector's distance logic |
|                        | um channel                               | and the count pass adders, in the      |
|                        |                                          | channel                                |
+------------------------+------------------------------------------+----------------------------------------+
| Upper middle, east     | u_table (N), pins toward the histogram   | Code pass and the table flop rows      |
|                        | channel                                  |                                        |
+------------------------+------------------------------------------+----------------------------------------+
| Lower middle           | u_pkg0 above u_leaf, both FN, on the     | Sorter merge unit                      |
|                        | left, facing a 40 um channel; u_merge    |                                        |
|                        | (FN) above u_pkg1 (N) on the right       |                                        |
+------------------------+------------------------------------------+----------------------------------------+
| South-west corner      | u_symbuf0 (FN) on the west edge          | Port registers of the symbol buffer in |
|                        |                                          | the channel in front of it             |
+------------------------+------------------------------------------+----------------------------------------+
| South-east corner      | u_symbuf1 (N) on the east edge           | Port registers of the symbol buffer in |
|                        |                                          | the channel in front of it             |
+------------------------+------------------------------------------+----------------------------------------+
| West edge, north of    | Below the clock, reset, ring and scan    | Ring domain and reset synchronizers    |
| u_symbuf0              | pins                                     |                                        |
+------------------------+------------------------------------------+----------------------------------------+

The long symbol buffers sit on the side away from the crowded north edge. Their traffic is one word every four cycles, so their paths carry pipeline registers. Every macro signal pin is on M4 on the macro's west edge in orientation N. Each macro is placed N or FN so that its pins face the logic that uses it. Macros keep a halo for taps and pin access, and the channels between macros get soft blockages if global route shows overflow at their mouths.

Both streams sit on the north edge in the stream switch's pin order, intake west of output, each bus in bit order from bit 0 at the west. The ring, scan, clock and reset pins sit on the west edge. The pin order is given below.

+----------------------+--------+------------------------------------------------------------------+
| Edge                 | Layer  | Pins in order                                                    |
+======================+========+==================================================================+
| North, west to east  | M5     | in_valid, in_ready, in_data[0] to in_data[31], in_last,          |
|                      |        | in_origin[0] to in_origin[11], out_valid, out_ready, out_data[0] |
|                      |        | to out_data[63], out_last (114 pins)                             |
+----------------------+--------+------------------------------------------------------------------+
| West, north to south | M4     | ring_in, ring_out, ring_shift, ring_update, ring_rst_n,          |
|                      |        | ring_clk, core_clk, core_rst_n, scan_mode, scan_en, scan_in[0]   |
|                      |        | to scan_in[7], scan_out[0] to scan_out[7] (26 pins)              |
+----------------------+--------+------------------------------------------------------------------+

10 Power grid
=============

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 over the core, and straps on M8 and M9, with the block's supply pins on M9. M7 carries signals and straps of the grid, 0.544 um wide at a 5.4 um pitch. The macros connect through M5 straps over their M4 supply pins. Static IR drop must stay within 2% of the supply on each rail, with 2.5 mW for each SRAM macro and the cells' power taken from the activity of the workload run.

11 Clock tree
=============

The core_clk tree is built from its pin on the west edge. The SRAM clock pins hang on the register tree rather than on a separate macro tree, so the histogram and merge loops see matched clocks. Clock gates are ICG cells behind the enc_clock_gate wrapper, at unit level, one per enable, with the test enable on scan_mode. The scan lockup latches hang on the nearest leaf of the register tree as well, since the tree builder would give each a leaf buffer of its own that clocks it ahead of the flops. The tree is balanced on wire estimates from the kit's extraction rules, and its buffers stand at most 100 um apart. The skew allowance is 30 ps between all register clock pins. The ring_clk tree is small and stays near the west edge. The constraints limit the transition on clock paths to 100 ps, and the tree is built to meet that limit at the slow corner. The slew at every pin of both trees is read on the final layout at each corner and mode.

12 Scan
=======

Full scan uses eight balanced chains from scan_in[i] to scan_out[i], whose lengths differ by at most one flop. The flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. scan_out is tied to 0 in the RTL, and the stitching connects the chains to it. Each chain takes the flops of one region in stripes, grouped by clock domain, and a lockup latch, transparent while the launching clock is low, stands wherever a chain passes from one domain to the other. The first stage of a synchronizer ends neither a chain nor a run of its domain ahead of a lockup latch, so that its output reaches only its second stage. scan_en is distributed by a buffer tree whose levels group their loads by tiles that double from level to level, up to four buffers under the root, and shift runs at 100 MHz. The chain that holds the most ring_clk flops ends on one of them, and every other chain ends on a core_clk flop, so exactly one scan_out is driven from the ring domain in every stitch. The stitch stops if a chain would end otherwise. Layout run L4 stitched 10,929 scan flops into eight chains of 1,366 or 1,367 flops with two lockup latches.

13 MERGE_WIDTH and the cell budget
==================================

MERGE_WIDTH is a parameter of enargite_enc, passed to enc_sorter and enc_selector. It was chosen from 8 to 16, but the selector's fold has T_D only for 8 and 16 (section 3.3), so the RTL accepts those two widths alone. A merge over L items takes about ceil(L / MERGE_WIDTH) + 10 cycles, and every block period must be at most 4,096 + 49,152 / MERGE_WIDTH cycles (section 3.2). The width is chosen by a fixed rule: synthesize at 16 first, then take the width within 8 to 16 whose cell count is nearest 50,000. The synthesis runs are listed below. Each synthesized the whole level at SS with the func constraints, the 150 ps synthesis margin and the LVT and SLVT libraries.

+------+--------------------+-------------+---------+---------+-----------------+------------+
| Run  | RTL                | MERGE_WIDTH | Cells   | Flops   | Cell area (um2) | SLVT share |
+======+====================+=============+=========+=========+=================+============+
| S1   | First complete RTL | 16          | 81,939  | 13,625  | 9,695           | 9.65%      |
+------+--------------------+-------------+---------+---------+-----------------+------------+
| S2   | First complete RTL | 8           | 65,535  | 11,927  | 7,973           | 8.4%       |
+------+--------------------+-------------+---------+---------+-----------------+------------+
| S3   | Reworked RTL       | 16          | 70,885  | 12,213  | 8,547           | 6.3%       |
+------+--------------------+-------------+---------+---------+-----------------+------------+
| S4   | Reworked RTL       | 8           | 59,770  | 10,955  | 7,324           | 6.6%       |
+------+--------------------+-------------+---------+---------+-----------------+------------+

No width in 8 to 16 reaches 50,000 cells, so MERGE_WIDTH is 8, which is the RTL default and the flow's setting. The planned size of about 50,000 cells is corrected to about 60,000. The function was neither padded nor cut to meet a cell count. Run S4 holds five clock gates and no latches besides the nine macros. The selector's fold was added after the freeze (section 15) and has not been synthesized, so every cell figure in this section is that of the RTL before it.

The unit estimates at MERGE_WIDTH 8 are given below. They come from the units alone and are not a split of the flat count of run S4.

+----------------------------+----------------------------------------------------+
| Unit                       | Cells, unit estimate                               |
+============================+====================================================+
| Intake                     | About 13,000                                       |
+----------------------------+----------------------------------------------------+
| Counter                    | About 4,100                                        |
+----------------------------+----------------------------------------------------+
| Selector and count pass    | About 15,100                                       |
+----------------------------+----------------------------------------------------+
| Sorter                     | About 35,000, and about 49,000 at MERGE_WIDTH 16   |
+----------------------------+----------------------------------------------------+
| Emitter and bit packer     | About 3,700                                        |
+----------------------------+----------------------------------------------------+
| Ring and crossings         | About 760                                          |
+----------------------------+----------------------------------------------------+
| Table store with its flop  | About 910                                          |
| rows                       |                                                    |
+----------------------------+----------------------------------------------------+

The budget adds 4,000 to 10,000 cells for hold repair and the clock tree to the synthesized count. The hold-repair line covers the buffers on the macro inputs and the scan shift hold buffers. Placement run P2 placed 64,489 standard cells, taps excluded. The split of the placed count into logic, hold buffers and clock tree comes with the clock tree and routing runs.

14 Verification runs
====================

The top-level testbench compares every output block with the reference model and decodes it with the model's decoder. Its runs are listed below.

+------------+--------------------------------------------------------------------------------------+
| Run        | Content                                                                              |
+============+======================================================================================+
| workload   | The sustained workload of sorted text and record data from the reference model,      |
|            | blocks back to back with out_ready held at 1. It prints the cycle figures of section |
|            | 3.4, checks every block period in the steady state against the bound of section 3.2  |
|            | and records the activity for power.                                                  |
+------------+--------------------------------------------------------------------------------------+
| worst      | A stream of six worst-case blocks (section 3.3). It prints block_cycles_worst and    |
|            | checks every block period.                                                           |
+------------+--------------------------------------------------------------------------------------+
| random     | Eight block-sorted blocks of random bytes, back to back, each with D = 257 and six   |
|            | tables folded to three. It prints block_cycles_random and checks every block period. |
+------------+--------------------------------------------------------------------------------------+
| mixed      | Short blocks (equal bytes, and a block of two distinct symbols) alternating with     |
|            | worst-case and random blocks, back to back. It checks every block period, on the     |
|            | stream where the distance between output beats is not the period (section 3.2).      |
+------------+--------------------------------------------------------------------------------------+
| stalls     | Random out_ready stalls, a stall on every other cycle and a stall on a last beat.    |
+------------+--------------------------------------------------------------------------------------+
| directed   | Single blocks aimed at one case each, among them all 258 symbols in one table, equal |
|            | counts with different symbols, byte 0xFF first used late in a block, 4,096 equal     |
|            | bytes, a period-2 symbol pattern, a table with every code length from 1 to 15 bits,  |
|            | and a table of single counts right after the table that holds EOB. Six blocks, each  |
|            | founding six tables, lie on either side of every step of T_D at MERGE_WIDTH 8, with  |
|            | D = 80, 81, 121, 122, 173 and 174.                                                   |
+------------+--------------------------------------------------------------------------------------+
| framing    | Short blocks, blocks without in_last on beat 1,024 and in_last on every boundary     |
|            | case, with the framing error count checked.                                          |
+------------+--------------------------------------------------------------------------------------+
| ring       | Ring updates in every phase of the configuration handshake, shift and update         |
|            | together, and configuration changes close to block starts.                           |
+------------+--------------------------------------------------------------------------------------+
| resets     | Core, ring and both resets at the minimum length, in mid-traffic, in each cycle of a |
|            | crossing transfer, a ring reset while the core is held in reset, and a core reset in |
|            | test mode, each followed by an access in the first cycle after the reset. The team's |
|            | simulator also runs it from three random two-state start states.                     |
+------------+--------------------------------------------------------------------------------------+

Bench run B1 at MERGE_WIDTH 8 ran the bench check on the RTL, and all eight of its runs passed. The deep-code and single-count cases and the two reset steps were added after run B2 and catch five of the seven mutants that B2 left. In sign-off run F2 one mutant survived of the 50 drawn. Bench run B3 ran the RTL with the fold before the mixed run existed, and all nine of its runs passed. Mutants and coverage were not run in B3. Bench run B5 measures every block period at the intake (section 3.2), with two trailing blocks after each stream so that every other block gets a period, and all ten of its runs passed. The project's own simulator runs also check every table store write of the count pass against the model, which sign-off's bench check cannot take, since it refuses a testbench that reaches into the design.

15 RTL freeze
=============

The RTL is frozen. Coverage in sign-off run F3 reached 98.8% of lines and 98.4% of branches, against 90% each, and the mutants passed both bars (one survivor of 50, listed in the bench record). A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, which the commit message and the run record give.

The RTL was changed after the freeze for the worst-case block bound. The worst-case block took 14,780 cycles against 10,240 in bench run B1, and the specification now binds every block (section 3.2). The selector is the only unit that changed (section 2), and the top level passes MERGE_WIDTH to it. MERGE_WIDTH and the outline are kept. The coverage and mutant figures above were taken on the RTL before the change. Bench run B6 ran both on the changed RTL with the bench of run B5: 98.6% of lines and 98.2% of branches were covered, and the mutants were caught at 100% over all modules and 95% in control logic, with the same survivor as before (mutant 91, a reset value of the merge unit's remaining count that no output can show, as the bench record explains).

The outline is frozen with the RTL. The sign-off configuration holds the die at these figures as goals.

+--------------------------------+------------------------------------+
| Item                           | Frozen value                       |
+================================+====================================+
| Die width                      | 241.056 um                         |
+--------------------------------+------------------------------------+
| Die height                     | 218.160 um                         |
+--------------------------------+------------------------------------+
| Core                           | 236.736 x 213.840 um               |
+--------------------------------+------------------------------------+
| MERGE_WIDTH                    | 8                                  |
+--------------------------------+------------------------------------+

16 Release 1.1 functional ECO
=============================

16.1 Change
-----------

Release 1.1 adds the status field blocks_folded in bits 63:50 of the ring segment (Interface Specification, sections 4.2 and 6.2). The change is made as a functional ECO on the routed database of release 1.0 (layout L8), so that the committed RTL, model, testbench, constraints and layout scripts stay those of release 1.0 and still rebuild L8. The RTL, model and testbench changes are patches in ``eco/``, which make applies to a copy under ``build/eco1/``.

The table lists the registers that the change adds or alters.

+----------------------------------+-------+----------+--------------------------------------------------+
| Register                         | Bits  | Clock    | Change                                           |
+==================================+=======+==========+==================================================+
| u_selector.blk_folded            | 1     | core_clk | New. Set by a fold, cleared with the tables when |
|                                  |       |          | the block is handed over or a fragment is rolled |
|                                  |       |          | back                                             |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_emitter.meta_folded            | 1     | core_clk | New. Taken with the block's metadata             |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_emitter.block_folded           | 1     | core_clk | New. Loaded when the last symbol is issued       |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_ring.blocks_folded             | 14    | core_clk | New counter, counts on block_done with the fold  |
|                                  |       |          | flag, cleared by the core reset                  |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_ring.status_snapshot[63:50]    | 14    | core_clk | New bits of the status payload                   |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_ring.status_held[62:49]        | 14    | ring_clk | New bits of the ring side's copy                 |
+----------------------------------+-------+----------+--------------------------------------------------+
| u_ring.segment[63:50]            | 14    | ring_clk | Existing. An update now loads status_held[62:49] |
|                                  |       |          | instead of 0                                     |
+----------------------------------+-------+----------+--------------------------------------------------+

The new bits travel in the existing status transfer. The payload register is loaded only while the core's request is low and held while it is high, as before, so the crossing scheme and its entries in the sign-off configuration are unchanged.

16.2 ECO steps
--------------

Release 1.0 has no spare cells, so this is an all-layer ECO. The steps are scripted and run by ``make eco``.

1. The patched RTL is synthesized with the same script and settings as release 1.0.
2. Registers are matched by their RTL names, without the suffix that synthesis adds for the inferred flop type, since that suffix changes with the logic in front of a flop (u_ring.segment[63:50] lose their synchronous clear). The new registers are the 45 of section 16.1. A changed register is one that release 1.0 has and whose input cone in the patched netlist reaches a new register. The input cone of each new or changed register is taken from the patched netlist down to register outputs, ports and macro outputs, which exist by name in L8.
3. The ECO stage reads L8's final database and removes the filler cells. It adds the cones' cells and nets by query, connects the cones' inputs to L8's nets of the same registers and ports, reconnects the changed registers, and deletes the cells of their old cones that then drive nothing. Those cells are the only cells of L8 that the ECO removes, and the frozen table lists them as exceptions.
4. The new flops are the scan twins that the scan swap uses. The 10,996 flops then give chains of 1,374 or 1,375 flops, so each chain is first allotted the number of new flops that brings it there, five to seven. Each new flop is then stitched into its chain between two consecutive flops of its own clock domain, the pair nearest to it, never at a chain end, so no lockup latch is added and the chain-end rule of section 12 holds. The 14 new ring_clk flops go only into the three chains that already pass through the ring domain (0, 1 and 2 in L8, with room for 19), and chain 2, which ends on a ring_clk flop, still holds the most ring_clk flops. Chains 4 to 7 lie in the south half, so their new flops join them by scan connections of up to about 400 um, which carry data at 100 MHz in shift mode only. Scan enable comes from the nearest branch buffer of the scan_en tree. The clock pin hangs on the leaf net of the nearest flop that L8's tree of the same clock reaches from its port through buffers alone, since a leaf behind a clock gate would clock the flop only while its unit works.
5. Each new cell is placed at the centre of the pins that it connects to and legalized into free sites, with every cell of L8 fixed.
6. The changed nets are routed by incremental global and detailed routing. The post-route timing ECO stage, the fill and the GDS of release 1.0's flow then run on the result.

16.3 Frozen keeps and targets
-----------------------------

The sign-off configuration of release 1.1 includes the locked limits of the level unchanged and adds a frozen table whose start is L8's final DEF. It keeps the ports, the pin shapes, the pin order, the outline and the placement of every cell of L8. Filler cells are not compared. The cells of the old input logic of u_ring.segment[63:50], which the ECO removes, are listed as exceptions with that reason. The logic and the clock tree are not kept, since the change adds registers and clock loads. The ECO's own targets are goals on the frozen check's figures, set from the derived change before the layout ran, as given below.

+----------------+--------------+----------------------------------------------------+
| Figure         | Target       | Basis                                              |
+================+==============+====================================================+
| cells_added    | At most 360  | 311 cells of the derived change, and room for the  |
|                |              | timing repair of the new paths                     |
+----------------+--------------+----------------------------------------------------+
| cells_removed  | At most 19   | The 19 cells of the old input logic of             |
|                |              | segment[63:50]                                     |
+----------------+--------------+----------------------------------------------------+
| cells_moved    | 0            | No cell of L8 moves                                |
+----------------+--------------+----------------------------------------------------+
| nets_rerouted  | At most 600  | 313 new nets and about 200 of L8's nets whose pins |
|                |              | change (cones' inputs, scan, scan enable and clock |
|                |              | leaves)                                            |
+----------------+--------------+----------------------------------------------------+

The runs of the ECO and their figures are recorded in the run record of K1 to F13.

17 900 MHz speed grade
======================

17.1 Period and scope
---------------------

The chip's DDR5-7200 controller bin runs its controller clock at 1:4, so the encoder of that bin runs core_clk at 900 MHz, a period of 1.111 ns at SS, 0.63 V, 100 C. The grade keeps the function of release 1.1, the memories, scan, ports and port budgets, and the outline, pins and pin order of layout L8, so that it takes the same site on the chip. Every limit other than the period is that of the 800 MHz level, and the setup and hold uncertainty stay 30 ps and 8 ps.

The grade is a fresh implementation of the release 1.1 RTL at the new period. It is built by the release flow in its own folder (``make g900-NAME`` runs the target NAME for the grade), with the grade's functional constraints, which set the period, and the grade's settings, which are read after the release's. Releases 1.0 and 1.1 keep their constraints, settings and layouts.

17.2 What sets the period at 1.25 ns
------------------------------------

At 1.111 ns every path has 139 ps less. Run T9 timed every functional setup endpoint at SS on layouts L8 and K2 with the flow's timer, sign-off's extraction of runs F12 and F13, and gate inputs timed one by one as in sign-off's timer. Its worst slacks are +107.02 and +107.21 ps, against sign-off's +106.98 and +107.17 ps. The endpoints within 139 ps of the worst are counted below by path class. A path is a macro access when it starts at a macro output or ends at a macro input, and a port path when it starts or ends at a port.

+--------------------------------+------------------+------------------+--------------------------+
| Path class                     | L8 (F12):        | K2 (F13):        | Short at 1.111 ns        |
|                                | endpoints, worst | endpoints, worst |                          |
|                                | (ps)             | (ps)             |                          |
+================================+==================+==================+==========================+
| Counter to selector,           | 6, +107.0        | 6, +107.2        | All six                  |
| u_counter.update_lane to       |                  |                  |                          |
| u_selector.stage2_below        |                  |                  |                          |
+--------------------------------+------------------+------------------+--------------------------+
| Other register to register     | 639, +131.0      | 829, +131.0      | 3 (L8), 4 (K2):          |
|                                |                  |                  | u_selector.tf_wd and u_s |
|                                |                  |                  | orter.u_limit.below[3]   |
+--------------------------------+------------------+------------------+--------------------------+
| Macro access                   | 53, +173.8       | 54, +173.8       | None                     |
+--------------------------------+------------------+------------------+--------------------------+
| Port                           | 16, +177.9       | 16, +177.8       | None                     |
+--------------------------------+------------------+------------------+--------------------------+
| Clock-gate enable              | 0 (worst of five | 0 (worst of five | None                     |
|                                | +392.7)          | +353.1)          |                          |
+--------------------------------+------------------+------------------+--------------------------+

With nothing changed, L8 would miss 1.111 ns at 9 endpoints by up to 32.0 ps (total 170.8 ps) and K2 at 10 by up to 31.8 ps. The six counter-to-selector paths set the period. Each runs from one u_counter.update_lane flop through 23 cells to a selector comparison, and two buffers on its first segment take 127 ps of it: the hold buffer hold6386 (53.6 ps), which the tree stage's hold repair put between the flop and the inverter that feeds both the selector and the histogram write data, and a repair buffer (73.4 ps). Most of the other register paths in the window are the move-to-front loop of u_intake (364 endpoints in L8, worst +175.6 ps, so +36.6 ps at 1.111 ns), the selector's count pass (132, worst +135.6 ps) and the emitter's reads into the code table (39, worst +179.3 ps).

The macros have a typical view only. At SS their access is timed as 239.8 ps, the typical 218 ps with the 10% late derate of the constraints, and their setup as 50 ps, both estimates. The worst macro path is the address of u_pkg1 (+173.8 ps, so +34.8 ps at 1.111 ns), and the histogram write data of u_hist1 has +193.3 ps. The clock-gate enables keep more than 350 ps at 1.25 ns, so more than 214 ps at 1.111 ns. The port paths, whose budgets stay 450 ps in and 560 ps out because the stream switch's own delays do not shrink, keep 178 ps or more at 1.25 ns and so 39 ps or more at 1.111 ns, and the block keeps about 631 ps for an input path and 521 ps for an output path (Interface Specification, section 9).

17.3 Closure plan
-----------------

The grade closes by the flow alone, in this order.

1. Synthesis at 1.111 ns, with the release's script and a 150 ps margin, maps the selector and counter paths for the shorter period. SLVT stays at the synthesis's choice, which the VT share check holds to the 35% cap on the routed layout.
2. Every stage from placement on times gate inputs one by one, as sign-off's timer does, so that repair does not spend area on up to 30 ps of pessimism on the selector's reconvergent gates (runs T1 to T8).
3. The hold repair of each stage first keeps its buffers off every net whose driver has less than 150 ps of functional setup slack at SS, so that a hold end is padded on its own branch or at its load pins, and not on a launch segment that setup-critical paths share. A second pass, with every net free, then repairs what the first left, such as an end whose whole path is setup-critical. ``make hold-cost`` gives the delay of hold cells on the 100 worst setup paths of the routed layout, from sign-off's extraction.
4. The floorplan, macro places, power grid and tree settings stay those of L8. The macro paths keep more than 30 ps at 1.111 ns even in L8 (an estimate on the typical views, which holds while the real SS access stays under about 270 ps), and the loops that cannot be pipelined (section 7) sit beside their macros already. The scan chains are stitched anew on the grade's placement.
5. No RTL change is planned. A pipeline stage in the selector's count pass or after the counter would add cycles to every block period. The bench's worst-case stream measures 9,809 cycles on average (section 3.4), but the bound of section 3.3 for the worst block is 10,160 cycles and reaches 10,240 exactly if F is 80 cycles larger, so the worst case leaves at most 80 cycles. A change for timing needs a reason in the grade's placed timing, a patch of its own over release 1.1's RTL, the bench's cycle figures within the goals, and the bound of section 3.3 held with its added cycles.

Placement must reach a setup slack at SS of at least -55 ps, 5% of the period, without its stage margin and with scan flops, clock gates, OCV and uncertainty in, before the tree is built. Global route must show no overflow and a setup slack of at least -30 ps without its margin before detailed routing. The correlation targets of section 7 hold for the grade as for the release, on the grade's own global route.

17.4 Constraints of the grade
-----------------------------

The grade's functional constraints set core_clk to 1111 ps and read the release's functional constraints otherwise. At 1.25 ns core_clk and ring_clk meet on a common edge every 10 ns, so a scan connection from one clock to the other was timed against a whole core_clk period. At 1.111 ns they meet only every 11.11 us, beyond the timer's reach, and the first placement of the grade timed a scan input into a ring_clk flop against two edges 1 ps apart (-648 ps). Scan enable at 0 deselects every scan input in functional mode, so the grade bounds the scan inputs into ring_clk flops, the ring_clk paths to the scan outputs and the paths from the lockup latches by one core_clk period, as the other crossings are bounded, with no hold check. Shift mode times these paths as one domain at 100 MHz, unchanged.

17.5 Stage margins
------------------

Each layout of the grade was compared with its sign-off run endpoint by endpoint, as section 7 describes (``make g900-stage-margins``). The table gives the largest loss of each stage over the core_clk endpoints under 300 ps at the stage, and the grade's margins, which are the largest loss over its layouts rounded up to 10 ps.

+----------------+------------+--------------------+--------------+------------+
| Stage          | Release    | L9 against F14     | L10 against  | Grade      |
|                | margin     | (ps)               | F15 (ps)     | margin     |
|                | (ps)       |                    |              | (ps)       |
+================+============+====================+==============+============+
| Synthesis      | 150        | The placed slack   | As L9        | 150        |
|                |            | exceeds the        |              |            |
|                |            | synthesis estimate |              |            |
+----------------+------------+--------------------+--------------+------------+
| Placement      | 100        | +108.1             | +108.2       | 110        |
+----------------+------------+--------------------+--------------+------------+
| Clock tree     | 60         | +48.6              | +33.6        | 50         |
+----------------+------------+--------------------+--------------+------------+
| Global route   | 30         | +34.2              | +41.8        | 50         |
+----------------+------------+--------------------+--------------+------------+
| Final, own     | 0          | +5.4               | +1.6         | 0          |
| extraction     |            |                    |              |            |
+----------------+------------+--------------------+--------------+------------+

L9 was built with the release's margins and L10 with 110, 50 and 40 ps. The largest losses of placement fall on macro address and leaf-word paths that take hold buffers after placement, and are far from the worst slack at sign-off (+146.1 and +161.7 ps). The final loss is under 10 ps, since the post-route ECO times on sign-off's extractor, and the post-route ECO repairs to 0 ps. The margins rest on two layouts of one design. Built with them, the grade's flow gives L10 again byte for byte, since global route repairs nothing at +80.3 ps, so L10 stays the grade's layout.

17.6 Power and leakage
----------------------

Sign-off's power check takes the activity of the bench's workload run at 1.111 ns and the macros' Liberty power with 2.5 mW a macro, so its figures are estimates. Runs F14 and F15 gave 57.5 mW at 900 MHz against 53.7 mW for release 1.1 at 800 MHz (F13), of which 45.5 mW are the macros. Leakage at TT, sign-off's default corner, is 1.254 mW against 1.240 mW, 20.1 mW for the sixteen copies, with 10.9% of the routed cells SLVT against 8.9% (L10 and K2). Leakage at SS was not measured. The grade's final figures are given in its run record.


18 Compact variant
==================

18.1 Scope
----------

The chip carries sixteen encoders, and the outline of release 1.0 was sized at the starting utilization of 52%. The compact variant is the function of release 1.1 at 800 MHz, with the release's constraints (core_clk 1.25 ns, port budgets 450 and 560 ps, ring ports 5 ns, scan shift at 10 ns), on a die of at most 44,100 um2 and with no more workload power than release 1.1 (53.70 mW in run F13). The ports of layout L8 keep their edges and their order along each edge, so the stream switch and the ring abut the variant as they abut release 1.0. Every other limit is that of the 800 MHz block.

The variant synthesizes the RTL of release 1.1, that is release 1.0's RTL with the ECO's patch applied to a copy, as the 900 MHz grade does, and is built by the release flow in its own folder (``make cmp-NAME`` runs the target NAME for the variant). Its outline, channels and pins are read over the release's floorplan settings, and its flow settings over the release's. Releases 1.0 to 1.2 keep their settings and layouts. The starting utilization of 52% gives way to 65% of the placed area, which sets this outline, and which is 61.9% of the core at the floorplan.

18.2 Outline
------------

The outline is sized on the placed area of release 1.0, 27,489 um2 of cells, taps and macros in layout L8 (54.3% of its core), at 65% of the core::

    A_core = 27,489 / 0.65 = 42,291 um2

The height is fixed by the macro columns beside the centre channel and the north band above them. On the west column u_leaf (46.8 um), u_pkg0 (46.8 um) and u_hist0 (84.0 um) stack with gaps of 4.32 and 8.64 um, and their origins snap to 2.16 um, so the top of u_hist0 lies 192.0 um above the core's south edge. The symbol buffers, 166.6 um tall, stay below that. The north band above the histograms holds the intake with the move-to-front list of 2,048 flops, the emitter, the bit packer and the ring. In layout L8 it is 21.84 um high and holds 2,134 um2 of cells and taps over 236.7 um, 41% of its area. The variant keeps the height of 213.84 um, so the band holds the same cells at about 50% over the narrower width, and only the width shrinks. A lower band would raise the band's density above the core's 65% where the move-to-front loop sits.

The width is then 42,291 / 213.84 = 197.77 um, snapped down to the 0.432 um grid of the core, so that the die stays within 44,100 um2.

The table below gives the outline beside that of releases 1.0 and 1.1.

+--------------------------------+-------------------------------+-------------------------------+
| Item                           | Releases 1.0 and 1.1          | Compact variant               |
+================================+===============================+===============================+
| Core                           | 236.736 x 213.840 um          | 197.424 x 213.840 um          |
|                                | (50,624 um2)                  | (42,217 um2)                  |
+--------------------------------+-------------------------------+-------------------------------+
| Die                            | 241.056 x 218.160 um          | 201.744 x 218.160 um          |
|                                | (52,589 um2)                  | (44,013 um2)                  |
+--------------------------------+-------------------------------+-------------------------------+
| Aspect ratio, long over short  | 1.107                         | 1.083, west edge the longer   |
+--------------------------------+-------------------------------+-------------------------------+
| Placed area at 27,489 um2      | 54.3%                         | 65.1%                         |
+--------------------------------+-------------------------------+-------------------------------+

18.3 Macro placement
--------------------

The macros keep the arrangement and orientations of section 9, which follows the data flow, and the variant narrows the channels that carry little traffic. The symbol buffers stand on the west and east edges with their pins toward the core, since the intake writes one while the emitter reads the other and both sit in the north band. The histogram rows face each other across the centre channel, where the counter and the selector's count pass read and write them. The table store faces the histogram column across its own channel, under the emitter, which reads its codes. The leaf and package memories face the centre channel below the histograms, where the sorter's merge unit sits, so that the merge loop of section 5.3 stays inside one channel. u_merge (FN) stands above u_pkg1 with its pins east, toward the sorter logic below the table store, which the layout check holds by the mean position of each macro's logic.

18.4 Channels
-------------

Each macro signal pin lies on M4 on the macro's pin edge, so a bus enters its channel horizontally and its logic spreads vertically in the channel. The vertical tracks of M3, M5 and M7 across a channel of width w number w / 0.036, w / 0.048 and w / 0.064, 64 a micron together. The grid's straps take about 15% of M5 and 23% of M7, and the pads of the via stacks from M2 to M5 about 13% of M3, which leaves about 54 tracks a micron. Run U1 counted the vertical signal wires that cross each channel of layout L8 at the middle height of the histograms (y = 152 um) and of u_pkg0 (y = 75 um) on its routed DEF (``scripts/channel_usage.py``). The table gives the buses of each channel, L8's use and the variant's width.

+--------------------+-----------------------------------+-------------+----------------+----------+
| Channel            | Buses crossing                    | L8 width    | L8 wires       | Compact  |
|                    |                                   | (um)        | across, share  | width    |
|                    |                                   |             | of tracks      | (um)     |
+====================+===================================+=============+================+==========+
| Centre, histogram  | Two 256-bit rows read and two     | 40.0        | 1,118, 44%     | 40.0     |
| level              | written, 8-bit addresses          |             |                |          |
+--------------------+-----------------------------------+-------------+----------------+----------+
| Centre, sorter     | Three 256-bit weight words read   | 40.0        | 872, 34%       | 40.0     |
| level              | and written, 64-bit decisions     |             |                |          |
+--------------------+-----------------------------------+-------------+----------------+----------+
| Table              | 128-bit rows read and written,    | 24.3        | 305, 20%       | 12.5     |
|                    | codes and lengths to the emitter  |             |                |          |
+--------------------+-----------------------------------+-------------+----------------+----------+
| West, symbol       | 39-bit words, 11-bit addresses    | 24.3        | 9, 1%          | 10.5     |
| buffer             |                                   |             |                |          |
+--------------------+-----------------------------------+-------------+----------------+----------+
| East, symbol       | 39-bit words, 11-bit addresses    | 24.2        | 6, 0.4%        | 10.5     |
| buffer             |                                   |             |                |          |
+--------------------+-----------------------------------+-------------+----------------+----------+

The centre channel keeps its width, since its wires take about 52% of the usable tracks at the histogram level and it holds the counter's and the merge unit's logic. The table channel would carry 305 wires on about 675 usable tracks (45%) at 12.5 um. The symbol buffer buses leave on M4 and M6 along the buffer's edge, so their channels carry almost no vertical traffic, and their width is set by the room that the port registers and hold buffers need in front of the pins. Of 10.5 um, the halos of the macros on both sides take 4.32 um and the strip held at half density for hold buffers 4.32 um, which leaves about 1.9 um of rows at full density, some 670 um2 of room along the buffer against about 55 um2 of port registers, bank multiplexers and hold buffers. The minimum width is then 123.88 um of macros and 40 + 12 + 2 x 10 um of channels, 195.88 um, and the 1.54 um left over is shared equally by the two symbol buffer channels and the table channel, as section 9 shares its spare width.

18.5 Pins
---------

The pins keep the order, layers and pitch of section 9, and the sign-off configuration's frozen check holds the ports and their order along each edge against layout L8. The north edge is now the shorter edge, 201.7 um. The 114 stream pins keep L8's pattern, moved west as one by 25.92 um, twelve steps of the 2.16 um strap pitch of M5, so that the stream switch meets the same pin pattern as on release 1.0 and every pin keeps its place between the straps. The 47 intake pins then lie from 9.42 to 75.66 um and the 67 output pins from 94.43 to 189.47 um from the die's west edge, over the intake and over the emitter and packer. The 26 west pins keep their places on M4 above u_symbuf0, since the height is unchanged. The layout check compares every pin with L8's floorplan and fails unless each edge's pins keep their layer and moved as one by a whole number of 2.16 um steps.

18.6 Power grid
---------------

The grid keeps the straps, widths and pitches of section 10, so every cell row and macro keeps the same connection. Most of the static drop lies along the M1 and M2 rails and their via stacks, so it follows the density of the cells rather than the total current. The same cells stand on about 23,400 um2 of rows outside the macro halos instead of 31,800 um2, 1.36 times as dense. Release 1.0 measured 0.28% (F10), which gives an estimate of about 0.4% for the variant against 2%, with 2.5 mW for each macro as before.

18.7 Clock tree, timing and margins
-----------------------------------

The clock tree follows section 11, on a core 39 um narrower, and is built to the slew limit of 100 ps at SS as before. The variant takes over the grade's closure practice of section 17.3: every stage from placement times gate inputs one by one, the hold repair keeps off the nets of setup paths under 150 ps of slack in its first pass, ``make hold-cost`` is a check, and the scan chains are stitched anew into eight balanced chains. The variant starts from the grade's stage margins (150, 110, 50 and 50 ps), which were derived with the same timer. Run M7 compared layout L16 with its sign-off run F21 endpoint by endpoint, as section 7 describes: the largest losses are 90.2 ps at placement, 49.5 ps after the tree and 33.9 ps at global route, which give margins of 100, 50 and 40 ps. L16 was built with the grade's margins, and the variant's next build takes M7's.

Placement keeps one site of room on each side of every register and aims at a density of 0.70 rather than the release's 0.60. Without the room, the rows beside the register clusters filled at 65%, and the tree builder drove its leaves with BUFx4 cells of fewer loads where BUFx8 and BUFx12f did not fit: 560 clock buffers against 236 on L8 (run L12). Room beside every cell cured that but lengthened the wires by a tenth. Room beside the registers alone keeps the leaves at full size, and the higher density then shortens the placed wire by 7% and the tree to 269 buffers (runs P9 and P10).

Placement must reach a setup slack at SS of at least -62 ps, 5% of the period, without its margin, and global route must show no overflow before detailed routing.

18.8 Power
----------

The variant's switching power differs from release 1.1's by its wires, clock tree and hold cells, since its logic, activity and macros are the same. Shorter wires across a narrower core lower the first two. A denser placement can need more hold cells, which the guarded hold repair places on branches and load pins rather than on shared segments. The goal is the workload power of release 1.1, 53.70 mW at TT, an estimate on the macros' typical views, as for the releases. The variant's layout L16 draws 53.81 mW, 0.11 mW over the goal, all of it in the clock tree, whose upper levels carry a third more wire than L8's on the narrower outline (runs L13 to L16). The miss stands in the pending list.


19 Low-power variant
====================

19.1 Scope
----------

The chip carries sixteen copies of release 1.3, so a milliwatt saved in the encoder saves 16 mW on the chip. The low-power variant is the function of release 1.1 at 800 MHz on the outline and pins of release 1.3, with a tenth less workload power than release 1.1 (at most 48.3 mW against 53.70 mW in run F13) and no more leakage (at most 1.24 mW at TT). Every block gives the same output in the same cycles as release 1.1, so the cycle figures of section 3.4 hold unchanged (5,370.2 cycles a block on the workload, 9,809 on the worst case). The interface, the resets and the modes are those of release 1.1. Scan shift and capture run with every clock gate open, since each gate's test enable is scan_mode.

The variant's RTL is release 1.1's with a power patch applied to a copy, as for the ECO, and it is built by the compact variant's flow in its own folder (``make lp-NAME`` runs the target NAME for the variant). Its floorplan settings read the compact variant's first, so the outline, channels, macro places and pins are those of release 1.3, and the sign-off configuration's frozen check holds the ports, pin shapes, pin order and outline against layout L16. Releases 1.0 to 1.3 keep their RTL, settings and layouts.

19.2 Power of release 1.3
-------------------------

Sign-off's power check takes the activity of the bench's workload run on the final netlist, the cells' Liberty power at TT and the macros' typical Liberty with 2.5 mW of static power added for each macro, so every figure in this section is an estimate. The table gives the power of layout L16 by group, from the instance table of run F21 (``scripts/power_table.py``).

+------------------------------------------------+---------+----------+---------+
| Group                                          | Cells   | mW       | Share   |
+================================================+=========+==========+=========+
| Macros, static power assumed by the            | 9       | 22.500   | 41.8%   |
| specification                                  |         |          |         |
+------------------------------------------------+---------+----------+---------+
| Macros, clock pin energy                       |         | 19.368   | 36.0%   |
+------------------------------------------------+---------+----------+---------+
| Macros, other dynamic power and leakage        |         | 1.220    | 2.3%    |
+------------------------------------------------+---------+----------+---------+
| Registers, u_sorter                            | 5,614   | 3.333    | 6.2%    |
+------------------------------------------------+---------+----------+---------+
| Registers, u_intake                            | 2,368   | 1.563    | 2.9%    |
+------------------------------------------------+---------+----------+---------+
| Registers, u_emitter                           | 1,013   | 0.985    | 1.8%    |
+------------------------------------------------+---------+----------+---------+
| Registers, u_selector                          | 889     | 0.728    | 1.4%    |
+------------------------------------------------+---------+----------+---------+
| Registers, u_table, u_counter, u_ring and      | 1,113   | 0.553    | 1.0%    |
| others                                         |         |          |         |
+------------------------------------------------+---------+----------+---------+
| Clock tree, leaf buffers                       | 247     | 2.336    | 4.3%    |
+------------------------------------------------+---------+----------+---------+
| Clock tree, root and upper levels              | 35      | 0.318    | 0.6%    |
+------------------------------------------------+---------+----------+---------+
| Clock tree, macro clock buffers                | 9       | 0.125    | 0.2%    |
+------------------------------------------------+---------+----------+---------+
| Clock gates                                    | 5       | 0.023    | 0.0%    |
+------------------------------------------------+---------+----------+---------+
| Logic                                          | 49,390  | 0.416    | 0.8%    |
+------------------------------------------------+---------+----------+---------+
| Port, repair and scan enable buffers           | 4,393   | 0.329    | 0.6%    |
+------------------------------------------------+---------+----------+---------+
| Hold buffers                                   | 1,867   | 0.011    | 0.0%    |
+------------------------------------------------+---------+----------+---------+
| Total (leakage 1.234 mW of it)                 |         | 53.808   | 100%    |
+------------------------------------------------+---------+----------+---------+

The macros draw 43.09 of the 53.81 mW. Of that, 22.5 mW is the assumed static power, and 19.4 mW is the energy that each macro's Liberty charges at its clock pin on every edge, 1.345 pJ on the rise and on the fall whether ce_in is high or not. Every macro clock runs in every cycle in releases 1.0 to 1.3. The next table gives, from the same workload run, the share of cycles in which each macro's ce is high, and the clock power that each macro would draw with its clock running only in those cycles.

+----------------+----------+------------+--------------+-----------+
| Macro          | ce high  | Clock now  | Clock in ce  | Saving    |
|                |          | (mW)       | cycles (mW)  | (mW)      |
+================+==========+============+==============+===========+
| u_symbuf0      | 12.2%    | 2.152      | 0.262        | 1.890     |
+----------------+----------+------------+--------------+-----------+
| u_symbuf1      | 10.4%    | 2.152      | 0.225        | 1.927     |
+----------------+----------+------------+--------------+-----------+
| u_hist0        | 49.2%    | 2.152      | 1.059        | 1.093     |
+----------------+----------+------------+--------------+-----------+
| u_hist1        | 49.2%    | 2.152      | 1.058        | 1.094     |
+----------------+----------+------------+--------------+-----------+
| u_table.u_ram  | 66.1%    | 2.152      | 1.422        | 0.730     |
+----------------+----------+------------+--------------+-----------+
| u_leaf         | 4.2%     | 2.152      | 0.089        | 2.063     |
+----------------+----------+------------+--------------+-----------+
| u_pkg0         | 2.0%     | 2.152      | 0.043        | 2.109     |
+----------------+----------+------------+--------------+-----------+
| u_pkg1         | 1.9%     | 2.152      | 0.041        | 2.111     |
+----------------+----------+------------+--------------+-----------+
| u_merge        | 1.5%     | 2.152      | 0.033        | 2.119     |
+----------------+----------+------------+--------------+-----------+
| Total          |          | 19.368     | 4.233        | 15.135    |
+----------------+----------+------------+--------------+-----------+

The intake writes a symbol buffer one word of four symbols at a time, in its zero-run coded form, and the emitter reads it a word at a time, so each buffer is accessed in about a tenth of the cycles. The sorter's memories are accessed only in the sort phase, 2,341 cycles of a block on the workload and fewer with the ping-pong overlap, and each in under 5% of the cycles. The histograms and the table store are busy through the count and emit phases.

The registers draw 7.16 mW, nearly all of it in their clock pins, which toggle in every cycle unless a clock gate stops them. The five clock gates of release 1.0 already stop the recency list, the counter's flags, the selector's sums and the sorter's engine outside their phases. The next table gives the largest register banks, their power and the share of cycles in which each takes a new value (a lower bound of the share in which its enable is high).

+----------------------------------+---------+---------+-----------+------------+
| Register bank                    | Flops   | mW      | Clock     | Takes a    |
|                                  |         |         | runs      | new value  |
+==================================+=========+=========+===========+============+
| u_intake.recency                 | 2,048   | 1.226   | 63.4%     | 31.3%      |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.leaf_wd                 | 256     | 0.243   | 100%      | 0.7%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.pkg_data_q              | 256     | 0.239   | 100%      | 2.0%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.u_code.rows             | 240     | 0.233   | 100%      | 1.8%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.u_scan.assembly         | 240     | 0.231   | 100%      | 2.1%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.u_scan.u_insert.entry   | 208     | 0.199   | 100%      | 1.8%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.u_limit.limit_count     | 195     | 0.183   | 100%      | 0.3%       |
+----------------------------------+---------+---------+-----------+------------+
| u_emitter.u_packer.slot_data     | 192     | 0.182   | 100%      | 3.1%       |
+----------------------------------+---------+---------+-----------+------------+
| u_emitter.u_packer.entry_data    | 192     | 0.182   | 100%      | 41.0%      |
+----------------------------------+---------+---------+-----------+------------+
| u_selector.blk_select            | 96      | 0.168   | 100%      | 0.1%       |
+----------------------------------+---------+---------+-----------+------------+
| u_sorter.u_depth.chosen          | 144     | 0.138   | 100%      | 0.4%       |
+----------------------------------+---------+---------+-----------+------------+
| u_table.row_256 and row_257      | 228     | 0.218   | 100%      | 0.0%       |
+----------------------------------+---------+---------+-----------+------------+
| The other 440 banks              | 6,701   | 3.720   |           |            |
+----------------------------------+---------+---------+-----------+------------+
| All registers                    | 10,996  | 7.162   |           |            |
+----------------------------------+---------+---------+-----------+------------+

19.3 Power plan
---------------

The measures are ranked by their estimated saving on the workload at TT. The variant needs 5.5 mW against release 1.3's 53.81 mW.

+------+--------------------------+----------------+--------------------------+----------------------+
| Rank | Measure                  | Estimated      | Timing cost              | Test and equivalence |
|      |                          | saving (mW)    |                          |                      |
+======+==========================+================+==========================+======================+
| 1    | A clock gate in each     | 15.1 less the  | The enable path ends at  | Locked bench with    |
|      | SRAM wrapper, enabled by | gates and      | the gate's latch, about  | unchanged cycle      |
|      | the access               | their tree     | 55 ps ahead of the       | figures, make lp-    |
|      |                          | copies, about  | macro's clock pin. The   | clock-duty and its   |
|      |                          | 0.1            | gate's delay replaces a  | mutant, equivalence  |
|      |                          |                | leaf buffer's, so the    | with the gates as    |
|      |                          |                | macro clock stays within | enables              |
|      |                          |                | the register tree's      |                      |
|      |                          |                | spread                   |                      |
+------+--------------------------+----------------+--------------------------+----------------------+
| 2    | Clock gates on the       | About 1.8 at a | An enable path to each   | Locked bench, a duty |
|      | sorter's, emitter's,     | clock duty of  | new gate, a gated leaf   | monitor per bank as  |
|      | selector's and table     | 10%            | per bank with its own    | for measure 1,       |
|      | store's register banks   |                | insertion delay, and     | equivalence with the |
|      | that take a new value in |                | hold cells on scan       | gates as enables     |
|      | under 5% of the cycles   |                | connections between      |                      |
|      | (u_sorter.leaf_wd,       |                | gated and ungated flops  |                      |
|      | pkg_data_q, u_code.rows, |                |                          |                      |
|      | u_scan, u_limit,         |                |                          |                      |
|      | u_depth, u_emitter.u_pac |                |                          |                      |
|      | ker.slot_data,           |                |                          |                      |
|      | u_selector.blk_select,   |                |                          |                      |
|      | u_table.row_256 and      |                |                          |                      |
|      | row_257, among others)   |                |                          |                      |
+------+--------------------------+----------------+--------------------------+----------------------+
| 3    | Hold cells, cell sizing  | Hold cells     | None for the hold cells, | Sign-off's timing    |
|      | and threshold voltage    | draw 0.011.    | a slower path for each   | and power checks,    |
|      |                          | Leakage of the | cell moved to a higher   | make hold-cost and   |
|      |                          | cells is 0.074 | threshold                | make lp-leakage      |
|      |                          | of 1.234 at    |                          |                      |
|      |                          | TT, and its    |                          |                      |
|      |                          | SLVT part      |                          |                      |
|      |                          | grows with     |                          |                      |
|      |                          | every LVT cell |                          |                      |
|      |                          | swapped for    |                          |                      |
|      |                          | speed          |                          |                      |
+------+--------------------------+----------------+--------------------------+----------------------+
| 4    | Upper levels of the      | 0.05 to 0.08   | A tree built in parts    | Sign-off's timing    |
|      | clock tree designed from |                | needs its own skew trial | and the clock tree   |
|      | the sink distribution    |                |                          | check                |
+------+--------------------------+----------------+--------------------------+----------------------+

The saving of measure 1 rests on the macros' typical Liberty, which charges the clock energy on every edge whatever ce_in is. A compiled SRAM draws little clock energy while its enable is low, so on silicon models the saving would be smaller. The macro clock gates alone bring the estimate to about 39 mW, 9 mW under the goal, so release 1.4 takes measure 1 and the sizing of its gates, and leaves measures 2 to 4 for a later derivative. A register bank gate adds an enable path, a gated leaf with its own insertion delay and hold cells on the scan connections between gated and ungated flops, for a saving of a few tenths of a milliwatt each.

19.4 Macro clock gates
----------------------

Each SRAM wrapper holds an enc_clock_gate instance in front of its macro's clock pin. The gate's enable is the wrapper's ce, the same signal as the macro's ce_in, and its test enable is scan_mode. The macro's clock then has an edge exactly in the cycles in which ce is high, and the macro, which does nothing on an edge with ce_in low and holds rd_out until its next access, behaves as in release 1.1 in every cycle.

- The histogram read-modify-write loop reads a row in one cycle and writes it in the next, and ce is high in both. The enable path ends at the gate's latch, which closes at the clock's rising edge at the gate, 50 to 60 ps ahead of the macro's clock pin. The ce of each memory is decoded from registered state (phase, valid and bank registers), so its path is a few gates long. On layout L19 the gates' enables had 238 to 873 ps of setup slack at SS on the routed parasitics.
- The symbol buffers' ping-pong switch changes the bank register, and the write and read enables of both buffers are decoded from the bank registers. A buffer that is neither written nor read has no clock edge. The read bank register, which selects the read data, is outside the wrappers and keeps its ungated clock.
- A read whose data is used in the cycles after ce falls sees the same data, since the macro has no further edge until its next access.
- The gate's latch is transparent while the clock is low, so the first access after either reset ends is taken on the first edge at which ce is high, as in release 1.1. Before the first low phase of the clock the latch is unknown, and so is the macro clock. The macro's contents before the first access are undefined in release 1.1 too, and no control output depends on them, which the four-state reset simulation checks on the final netlist.
- In shift and capture scan_mode is 1, so every macro clock runs in every cycle as in release 1.1. The gates' enables are therefore not tested by scan. A stuck-at-0 fault on one would stop its macro in functional operation and cannot be seen in shift or capture. Release 1.4 keeps release 1.0's practice of scan_mode as every gate's test enable and accepts this loss of coverage on nine nets.

The placement stage sizes each macro gate to ICGx4 and moves it onto its macro's clock pin, from where the legalizer puts it on the nearest free site. The synthesized ICGx1 drives the 25 fF clock pin with a 234 ps slew and 152 ps of delay at SS, over the 100 ps slew limit of section 11 and 90 ps later than the registers' clock (run L17). ICGx4 gives 59 ps of delay and, on the final layout L19, 83.9 ps of slew at SS at the worst gate. The tree builder would balance a gated macro apart from the registers, so the gate's clock input is taken off before the tree is built, as the macro pins are in section 11, and hung afterwards on a copy of the buffer one level above the register leaf nearest the gate. The gate's delay then takes the place of the leaf buffer's, and the macro clock arrives with the registers of that leaf (run L19: macro clock pins 257 to 290 ps at SS against a register mean of 268 ps after the tree).

The locked bench cannot see a gate whose enable is stuck high, since the macros ignore an edge with ce_in low. ``make lp-clock-duty`` binds a monitor into every wrapper during the bench's workload run and fails on any gated edge in a cycle with ce low, on any cycle with ce high and no gated edge, on a missing wrapper, and on a clock duty above the macro's share in the table of section 19.2 plus one percentage point, so that a logic change that raises an access enable without changing the function is seen too. ``make lp-clock-duty-mutant`` applies one patch for each wrapper module that ties its gate's enable high, and one that raises u_hist1's read enable on every symbol cycle (52.96% of the cycles against 49.18%), and fails unless the check flags exactly the expected macros in each while the bench still passes. A change that adds less than one point of duty on the workload is not seen. Equivalence treats the gates as the enables of the macros' clocks, in synthesis as in sign-off.

19.5 Register bank gates
------------------------

The registers draw 7.16 mW on L16, 7.01 mW of it in their clock pins, and most banks are clocked in every cycle. The banks in the table of section 19.2 that take a new value in under 5% of the cycles, outside the five gates of release 1.0, hold 2.03 mW: the sorter's word and row registers, the packer's slot registers, the selector's block selection and the table store's flop rows 256 and 257. A gate on each, enabled by the bank's own load condition, would save about 1.8 mW at a clock duty of 10%, at the cost of an enable path, a gated leaf with its own insertion delay and hold cells on scan connections between gated and ungated flops. Release 1.4 does not take measure 2, since measure 1 reaches the goal with about 9 mW to spare and each bank saves a few tenths of a milliwatt. The load conditions stand in each unit's RTL, so a later derivative can take the banks one at a time, each checked by a duty monitor as in section 19.4.

19.6 Clock tree
---------------

Run T16 traced the core_clk tree of layouts L8 and L16 with ``scripts/clock_tree_levels.tcl``, from the clock port through buffers and clock gates to every sink. Both trees start from the same port on the west edge, and the trunk to the first branch is 182 um long on both, with the first branch within 7 um of the registers' centroid. The port and the root are therefore not the cause of the difference. The registers stand in two dense regions, the north band above the macros and the sorter below them, joined by the centre channel, in the same way on both outlines. On L16 the tree builder branches by two at two levels below the centroid branch where L8 branches seven or eight ways, and nine upper stages drive one or two loads against three on L8. The upper nets carry 3,415 um of routed wire against 2,902 um, and the cells that drive them, the five unit gates included, draw 0.38 mW against 0.29 mW, 14% of the tree's 2.79 mW. The root and upper buffers alone draw 0.32 mW (section 19.2). The rest is leaf buffers and the sinks' clock pins. Why the builder chose the narrower shape was not traced inside the builder.

A tree whose upper levels are designed from this distribution would place the root's first branch at the head of the centre channel, feed the north band from there and run one spine down the channel to a hub for the sorter region, with the leaf parents at a fanout of 8 to 12 as on L8. The trace's model of the leaf positions puts the upper wire at about 1,750 to 1,800 um and the power of the cells that drive upper nets at 0.30 to 0.33 mW, a saving of 0.05 to 0.08 mW on the trace's basis. Release 1.4 does not build it, because the saving is under a hundredth of the goal's margin after measure 1 and a tree built in parts needs its own skew trial. It is measure 4 of section 19.3.

The macro clock gates change the tree only at the macros. Each gate hangs on a copy of the buffer one level above its nearest register leaf (section 19.4), so the nine copies add nine upper cells near the macros.

19.7 Hold cells, sizing and VT
------------------------------

Hold cells draw 0.011 mW on L16 (1,867 instances by sign-off's count), so their number matters for area and leakage rather than power. Leakage matters more for the sixteen copies. On layout L19 the variant's synthesis mapped to LVT and SLVT only, as for the releases, and the timing-driven placement left most cells at LVT, where on L16 it had moved about 51,000 cells to RVT. The cells then leaked 0.114 mW and the block 1.274 mW at TT by sign-off's power check (run F26), over the limit of 1.24 mW, although the workload power fell to 39.05 mW. The variant's synthesis therefore maps to RVT as well, where its estimate leaves slack, and the placement and later repairs move cells back to LVT or SLVT where timing needs them. Layout L20, first built in a scratch folder from the same settings, placed 53,606 RVT cells, and its cells leak 0.049 mW at TT by the flow's leakage check against 0.060 mW on L16. The flow's figure reads about 17% below sign-off's (0.095 against 0.114 mW on L19), which put L20 at about 1.22 mW by sign-off's basis. Sign-off's power check on L20 gave 1.2206 mW, 0.019 mW under the limit, and 38.50 mW on the workload (run F32). It also needs fewer hold cells by the flow's count (1,202 against 1,852 on L16 and 2,703 on L19), since its data paths are slower. The SLVT share is held to 35% by the VT share check.

19.8 Flow and margins
---------------------

The variant's flow is the compact variant's with its own settings over it. The floorplan settings place and size the macro gates and hang them one level above the leaves (section 19.4). The flow settings map synthesis to RVT as well (section 19.7) and take the stage margins of run M7 (150, 100, 50 and 40 ps for synthesis, placement, the tree and global route). The aligned timer, the guarded hold repair, ``make hold-cost`` and the fresh stitching into eight balanced chains are carried over. Placement must reach a setup slack at SS of at least -62 ps, 5% of the period, without its margin and with scan flops, clock gates, OCV and uncertainty in, and global route must show no overflow before detailed routing. Run M8 compared L20's stages with its sign-off run F32 endpoint by endpoint and derived margins of 110, 30 and 40 ps for placement, the tree and global route. L20 keeps M7's margins, with which it signed off, and M8's are for the variant's next build.


20 Spare cells and metal-only changes
=====================================

20.1 Scope
----------

Release 1.5 is the low-power variant of section 19 with clusters of spare cells in its base layers, so that a later functional change can be made in the metal layers alone. Its RTL, constraints, outline, pins and flow settings are those of release 1.4, and its layout is L23. The spares are placed by the flow and are not in the RTL. The variant is built in its own folder (``make spare-NAME`` runs the target NAME for it), and releases 1.0 to 1.4 keep their settings and layouts. No earlier release has spare cells, so the functional ECO of release 1.1 (section 16) changed every layer.

20.2 What a metal-only change looks like
----------------------------------------

Each register of the design is a mux-scan flop (SDFHx1 to SDFHx4) with QN as its only output. The resets are synchronous and lie in the logic in front of D, and no flop has an asynchronous reset pin. A new register is therefore an SDFHx1 with its reset and load enable in gates, and a changed reset value is a change of gates alone. The changes planned for are given below, with an example of each in this design and the cells that it takes.

+------------------+----------------------------------------------+----------------------------------------+
| Change           | Example in this design                       | Cells needed                           |
+==================+==============================================+========================================+
| Decode fix       | The framing check u_intake.frame_fault (from | One to four of NAND2xp5, NOR2xp67,     |
|                  | discard, port_last and count_at_end), or the | AOI21xp5, OAI21xp5 and XNOR2xp5, and   |
|                  | end of block issue u_emitter.issue_end (from | an INVxp67 for polarity                |
|                  | state, credit and symbols_in_flight)         |                                        |
+------------------+----------------------------------------------+----------------------------------------+
| Status or        | A configuration bit taken from segment[13]   | Three SDFHx1, an OAI22xp5 or AOI22xp5  |
| configuration    | into u_ring.holding_config and shadow_config | for the load enable of each, two or    |
| bit with its     | on ring_clk and core_config on core_clk. A   | three INVxp67, a NAND2xp5 or AND2x2    |
| register         | status flag takes its own register and one   | for the reset value, and two or three  |
|                  | bit each of status_snapshot and status_held, | HB4xp67 for hold where the bit passes  |
|                  | as blocks_folded did in release 1.1          | from ring_clk to core_clk              |
+------------------+----------------------------------------------+----------------------------------------+
| Counter enable   | u_ring.framing_errors held at all ones       | One or two gates on the enable         |
| or saturation    | instead of wrapping, or u_ring.blocks_folded | (AND2x2, NAND2xp5, INVxp67).           |
|                  | counted only while cfg_enable is set         | Saturation adds one NAND2xp5 where the |
|                  |                                              | netlist holds the carry into the top   |
|                  |                                              | bit, and otherwise about 15 two-input  |
|                  |                                              | gates for 16 bits                      |
+------------------+----------------------------------------------+----------------------------------------+
| Reset value      | A bit of DEFAULT_CONFIG in                   | An OR2x2 or AND2x2, or a NAND2xp5 with |
|                  | u_ring.holding_config and core_config, for   | an INVxp67, for each register bit      |
|                  | example in cfg_table_limit                   |                                        |
+------------------+----------------------------------------------+----------------------------------------+
| Hold or slew on  | The four hold buffers on u_intake scan       | HB1xp67, chained where one is too      |
| a changed net    | connections and the four slew buffers on the | short, BUFx2 for slew, and BUFx4 at    |
|                  | new registers' scan connections that the     | LVT on a long net                      |
|                  | post-route stage added in release 1.1        |                                        |
+------------------+----------------------------------------------+----------------------------------------+

A change made of spares uses the kinds that a cluster holds (section 20.3), and a cell of another kind in the patched synthesis is rebuilt from two or three of them. Logic that the layout holds already is connected rather than copied. Release 1.1's cones were cut at registers, ports and macros, so its change copied logic that L8 holds. Of the 19 inverters that it put on existing register outputs, 17 duplicate an inverter that L8 drives from the same net, and five cells copy the reset bypass behind u_core_reset.

The cells of release 1.1's ECO give the size and place of a real change. They are the cells of layout K2 (run F13) whose names are not in layout L8 (run F12), taken from the two final DEFs without fillers and taps. There are 319, the 311 of the derived change (section 16.2) and eight buffers of the post-route stage. The table gives them by type, and the types that a cluster holds.

+----------------------------------------------+--------+------------------------+
| Type                                         | Cells  | In a cluster           |
+==============================================+========+========================+
| SDFHx1                                       | 45     | Yes                    |
+----------------------------------------------+--------+------------------------+
| INVxp67                                      | 92     | Yes                    |
+----------------------------------------------+--------+------------------------+
| INVx1, INVx2, INVx4                          | 14     | INVx2 (3 cells)        |
+----------------------------------------------+--------+------------------------+
| OAI22xp5                                     | 56     | Yes                    |
+----------------------------------------------+--------+------------------------+
| NAND2xp5                                     | 25     | Yes                    |
+----------------------------------------------+--------+------------------------+
| AO32x1                                       | 15     | No                     |
+----------------------------------------------+--------+------------------------+
| OAI211xp5                                    | 11     | No                     |
+----------------------------------------------+--------+------------------------+
| OAI21xp5                                     | 10     | Yes                    |
+----------------------------------------------+--------+------------------------+
| XNOR2xp5                                     | 8      | Yes                    |
+----------------------------------------------+--------+------------------------+
| AND2x2                                       | 7      | Yes                    |
+----------------------------------------------+--------+------------------------+
| NOR2xp67, AOI21xp5, AOI22xp5, OR2x2          | 6      | Yes                    |
+----------------------------------------------+--------+------------------------+
| 15 other types, among them AOI221xp5 (3),    | 22     | No                     |
| FAx1 (2) and BUFx24 (1)                      |        |                        |
+----------------------------------------------+--------+------------------------+
| HB1xp67 of the post-route stage (4 for hold, | 5      | Yes                    |
| 1 for slew)                                  |        |                        |
+----------------------------------------------+--------+------------------------+
| BUFx2 of the post-route stage (slew)         | 3      | Yes                    |
+----------------------------------------------+--------+------------------------+
| Total                                        | 319    | 260 of a cluster type  |
+----------------------------------------------+--------+------------------------+

The derived change was synthesized with release 1.0's settings, which map to LVT and SLVT alone (301 and 10 of its cells). The spares are RVT.

Register names carry their unit. The derived change's logic cells carry no hierarchy in their names, so each takes the unit of the new or changed registers that its output reaches, and each post-route buffer that of the register on its scan connection. The region is that of the cell's place in K2 among L8's macros. The north band lies above the histograms and the table store (y above 194.16 um), the centre channel between u_hist0 and u_hist1 (x from 80.0 to 120.0 um), the table channel between u_hist1 and u_table, and the east cluster below u_table and east of u_pkg1 and u_merge, where the sorter stands. The table gives the cells by unit and region.

+------------------------------+-----------+-------+---------+--------------------------------------+
| Unit                         | Registers | Logic | Buffers | Cells by region                      |
+==============================+===========+=======+=========+======================================+
| u_ring                       | 42        | 180   | 3       | North band 223, centre channel 1,    |
|                              |           |       |         | east cluster 1                       |
+------------------------------+-----------+-------+---------+--------------------------------------+
| u_emitter                    | 2         | 60    | 0       | North band 52, centre channel 7,     |
|                              |           |       |         | table channel 3                      |
+------------------------------+-----------+-------+---------+--------------------------------------+
| u_selector                   | 1         | 13    | 1       | Table channel 9, centre channel 5,   |
|                              |           |       |         | east cluster 1                       |
+------------------------------+-----------+-------+---------+--------------------------------------+
| u_emitter and u_selector     | 0         | 8     | 0       | East cluster 5, table channel 2,     |
| (decode of u_selector.phase  |           |       |         | centre channel 1                     |
| and u_sorter.phase)          |           |       |         |                                      |
+------------------------------+-----------+-------+---------+--------------------------------------+
| u_core_reset (copy of the    | 0         | 5     | 0       | North band 5                         |
| reset bypass)                |           |       |         |                                      |
+------------------------------+-----------+-------+---------+--------------------------------------+
| u_intake (hold buffers)      | 0         | 0     | 4       | North band 4                         |
+------------------------------+-----------+-------+---------+--------------------------------------+
| Total                        | 45        | 266   | 8       | North band 284, centre channel 14,   |
|                              |           |       |         | table channel 14, east cluster 7     |
+------------------------------+-----------+-------+---------+--------------------------------------+

The change lies where the pins of its registers lie, 284 of its 319 cells in the north band, and u_ring alone takes 42 registers. At four registers a cluster, a change of this size takes the registers of twelve clusters. Layout L23 holds 14 clusters, 56 spare registers, above y = 194.16 um, and a change of this size near u_ring would take registers up to about 85 um away.

20.3 Spare population
---------------------

Each cluster holds 24 spare cells and four tie cells. The logic kinds are those that the netlist uses most and that the changes of section 20.2 need, with inverters and buffers for polarity, hold and slew. The table gives the content of one cluster, the count of each kind in layout L20's final netlist, and the area and leakage of the cluster's cells. The leakage is at TT from the kit's Liberty, the mean of the cell's VDD leakage over its states.

+-------------+-------+-----------------------------+--------+------------+--------------+
| Cell        | Count | Use                         | In L20 | Area (um2) | Leakage (pW) |
+=============+=======+=============================+========+============+==============+
| NAND2xp5    | 2     | Decode, enables             | 4,592  | 0.1166     | 99.2         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| NOR2xp67    | 1     | Decode                      | 666    | 0.0875     | 54.7         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| AND2x2      | 1     | Enables, reset value 0      | 964    | 0.0875     | 149.8        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| OR2x2       | 1     | Reset value 1, set terms    | 508    | 0.0875     | 150.2        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| AOI21xp5    | 1     | Set and clear terms         | 1,905  | 0.0729     | 63.5         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| OAI21xp5    | 1     | Set and clear terms         | 3,205  | 0.0729     | 76.6         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| AOI22xp5    | 1     | Two-way select              | 1,525  | 0.0875     | 88.2         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| OAI22xp5    | 2     | Load enables of registers   | 10,818 | 0.1750     | 176.0        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| XNOR2xp5    | 1     | Compare, counter bit        | 444    | 0.1312     | 137.0        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| INVxp67     | 2     | Polarity, the registers' QN | 6,494  | 0.0875     | 68.2         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| INVx2       | 1     | Polarity at a larger load   | 1,149  | 0.0583     | 102.3        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| HB1xp67     | 2     | Hold, 15 to 18 ps at FF     | 2,141  | 0.1166     | 102.4        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| HB4xp67     | 2     | Hold, 40 to 49 ps at FF     | 46     | 0.2041     | 79.0         |
+-------------+-------+-----------------------------+--------+------------+--------------+
| BUFx2       | 1     | Slew                        | 451    | 0.0729     | 136.4        |
+-------------+-------+-----------------------------+--------+------------+--------------+
| BUFx4 (LVT) | 1     | Slow or long net            | 773    | 0.1021     | 2,347.8      |
+-------------+-------+-----------------------------+--------+------------+--------------+
| SDFHx1      | 4     | Registers                   | 10,740 | 1.4580     | 1,082.4      |
+-------------+-------+-----------------------------+--------+------------+--------------+
| TIELOx1     | 4     | Ties, at most 16 inputs     | 50     | 0.1750     | 6.8          |
|             |       | each                        |        |            |              |
+-------------+-------+-----------------------------+--------+------------+--------------+
| Cluster     | 28    |                             |        | 3.193      | 4,920.5      |
+-------------+-------+-----------------------------+--------+------------+--------------+

Four registers serve one status or configuration bit, which needs the field's own register and one on each side of the crossing (section 20.2), and leave one for a counter bit or a flag. Release 1.1's change needed 45 registers, so a change of that size is out of reach of one cluster and takes the nearest free registers of several (section 20.4). The spare registers are SDFHx1, the scan flop of the design (10,740 of L20's registers against 192 SDFHx2, one SDFHx3 and 63 SDFHx4). The two HB4xp67 were added after review (finding DR-56): a register that takes a ring_clk value on core_clk misses hold at FF by about 90 to 100 ps in shift mode, which two HB1xp67 cannot mend. The 51 signal inputs of a cluster, the registers' D, SE and SI among them, share four TIELOx1. The registers' clock pins are on the core_clk tree (below).

The spares are RVT except one BUFx4 at LVT for a slow or long ECO net. L20's logic is mostly RVT (54,847 cells against 6,729 LVT and 4,516 SLVT), and ECO logic seldom lies on a setup-critical path. An LVT cell leaks about ten times its RVT twin, so a cluster built of LVT alone would leak 27.0 nW against 4.9 nW, but at this count both are small against the limit. The table gives the totals for the 65 clusters of layout L23.

+--------------------------------+--------------+--------------------------------------------+
| Item                           | One cluster  | 65 clusters                                |
+================================+==============+============================================+
| Spare cells                    | 24           | 1,560                                      |
+--------------------------------+--------------+--------------------------------------------+
| Tie cells                      | 4            | 260                                        |
+--------------------------------+--------------+--------------------------------------------+
| Area                           | 3.193 um2    | 207.5 um2, 2.4% of release 1.4's cell area |
|                                |              | of 8,679 um2 (run F32)                     |
+--------------------------------+--------------+--------------------------------------------+
| Leakage at TT                  | 4.9 nW       | 0.32 uW                                    |
+--------------------------------+--------------+--------------------------------------------+
| Leakage at TT, all cells LVT   | 27.0 nW      | 1.76 uW                                    |
+--------------------------------+--------------+--------------------------------------------+

The leakage limit is 1.24 mW at TT and release 1.4 leaked 1.2206 mW (run F32), so the spares take under 2% of the 19.4 uW left. These figures are sums of the Liberty values, and the run record gives sign-off's power check of L23.

Clusters stand on a 20 um grid over the core. A grid square that holds no cell of logic after the first global placement gets no cluster, since no change could use it. Each other grid point takes the nearest free span within half a pitch of it, three rows of the cluster's width or, where only a column is free, 14 rows of the widest cell's width. The column serves the symbol buffer and table channels, whose rows beside the hold strips are about 1.8 to 3.4 um wide. A span keeps out of the macros' halos (2.16 um) and out of the placement blockages, which hold the hold buffer strips, 4.32 um deep in front of each macro's pin edge at half density. The cells take legal sites clear of the taps, the registers with the site of room on each side that placement gives every register (section 18.7). They are fixed (FIRM in the database, FIXED in the DEF) before legalization, so the legalizer and every later stage place the logic around them. The clusters are inserted after the first global placement and the scan stitch, so they join no scan chain. In L23, 32 of the 110 grid squares hold no logic, 13 hold logic but no free span near their point (the macros cover them), and the other 65 hold a cluster each.

The clusters lie in the north band, the centre channel, the table and symbol buffer channels and the east cluster. The spare report (section 20.5) measures the distance from each logic cell's centre to the nearest cluster's box, and fails above 40 um, two pitches. In L23 every register of a unit lies within 12.7 um of a cluster, and the farthest cell of all, a hold buffer beside u_symbuf1, lies 32.3 um from one. Synthesis flattens the names of gates, so the report gives the gates' reach as one figure and each unit's by its registers. The change stage takes the nearest spare of each kind by Manhattan distance between centres, so a kind that a near cluster has used up comes from farther (finding DR-58). The channel beside u_table in front of u_symbuf1's pins held no cell after global placement and so got no cluster, and the hold buffers that the later stages put there lie 18 to 32 um from one.

Each signal input of a spare is tied low through the cluster's tie cells (TIELOx1 cell spare_cNN_tie_K on net spare_cNN_low_K), the registers' D, SE and SI included, and each output is open. SE and SI low keep a spare register out of the scan path, and the eight chains keep their balance, since the spares join none. The logic spares, the tie cells and the tie nets are marked dont_touch, so that repair neither resizes nor removes them. The spare registers are left unmarked, because the clock tree builder stops at a register so marked.

The spare registers' clock pins are on the core_clk tree, which the tree builder balances with every other sink. A register whose clock pin is tied or floating fails sign-off's constraint check, which wants every register clocked in every mode (run E3: 276 register clock pins have no clock). A clock gate in front of them does not help, since the functional constraints hold scan_mode and scan_en at 0 and a gate enabled only by them is off for the timer too (probe T18). A register on the tree needs no clock wiring when a change takes it, and its clock arrives with the tree's skew. The cost is the clock pin power of the 260 spare registers, 0.25 mW at 800 MHz (an idle SDFHx1 on the tree drew 0.96 uW in run F32), and the share of the clock tree that drives them. The run record gives both from sign-off's power check.

20.4 Metal-only ECO procedure
-----------------------------

A change of release 1.5 is made on the final database of the spare layout by the scripted stage ``make spare-eco`` (``flow/spare_eco.tcl``) in these steps.

1. The change is a patch over the variant's RTL in a change folder, which make applies to a copy. The patched RTL is synthesized with the variant's script and settings, and that netlist is the reference of the ECO's equivalence.
2. The changed logic is a netlist edit. It is found by comparing the patched synthesis's cones of the new and changed registers with the layout's netlist by register name. The edit uses the stage's commands, which take the nearest free spare of a kind to a cell or a point, or a named free spare, connect a pin to the net of another pin or to a new net, and disconnect a pin. The rehearsal's edit is written in its change folder. From release 1.6 on, ``scripts/spare_map.py`` writes the edit from the patched synthesis and the layout (section 21.2).
3. The stage reads the spare layout's final database. A spare that is taken comes off the tie nets, and an input that the change leaves unused goes back to its tie net. A spare register is on a leaf of the ungated core_clk tree already, so a new core_clk register outside the gated banks needs no clock wiring. One of ring_clk is moved to the ring_clk leaf net of a register near it. A new register of a bank behind one of the five unit clock gates (5,303 registers, among them the sorter's and the recency list) takes the gate's enable into its load enable, or its clock pin moves to the gated leaf, whose insertion differs and must be timed (finding DR-62). Its SE and SI stay tied, so it joins no chain. The new register is therefore not tested by scan, which is a weakness of the procedure.
4. The changed nets are routed by incremental global and detailed routing with all cells, taps and fillers in place, and no placement step runs. The router may rewire neighbouring nets, which is a metal change as well. A change folder may name the highest layer that the change may use and the layers above it that it holds. The stage then keeps the changed nets and their neighbours below the held layers and fails on any change of a held layer (section 21.4).
5. The stage times both modes at SS and FF on parasitics extracted from the result and reports the worst setup and hold slack through each taken spare, with slew, capacitance and fanout violators. A miss is mended by a further edit with free spare buffers or hold buffers, and an antenna violation by a change of routing layer. The stage fails on a routing or antenna violation, on an unrouted net, on a changed net with other than one driver, on a taken spare that drives nothing, and on any cell of the base layout added, removed, resized or moved. Sign-off judges the timing.
6. The sign-off configuration of the change keeps base_layers (the same cells in the same places, fillers included), pins, pin_order and outline against the spare layout's final DEF, and compares the final netlist with the patched synthesis.
7. A change whose new registers take part in a clock domain crossing, or in a path that an exception names, carries its constraints and its crossing entries in the change folder, by the names of the taken spares, since a taken spare keeps its name. The change's sign-off configuration reads them (finding DR-57). The rehearsal change has no such register, so this step has not been run.

The procedure has these limits, beyond which a change needs an all-layer ECO as in section 16.

- A change that needs more registers or cells of a kind than the nearby clusters hold takes the next nearest, at a longer wire. Release 1.1's 45 registers would take the registers of twelve clusters.
- A change far from every cluster pays the wire delay to the nearest one. Within the reach of about 14 um the wire is short, but a change in a strip without clusters, or one that has used up its neighbours, reaches farther.
- A hold miss that needs more delay than the nearby spare hold buffers give is mended only by chaining several.
- A macro and the clock gates cannot be changed.

20.5 Verification of the spares
-------------------------------

The spares change no function, and release 1.4's checks run on L23 with these points added.

- Equivalence. The spares and tie cells are not in the RTL. Their outputs are open, so the final netlist's outputs and registers still match the RTL's, and the spare registers are state that no output reads. ``make spare-equiv-final`` compares the final netlist, without fillers and taps, with the variant's RTL, and sign-off compares it with the synthesized netlist.
- Reset. The four-state reset simulation runs on the final netlist. A spare register loads its tied D on each clock edge, and no control output depends on it.
- Scan. The shift simulation runs through the eight chains, which hold no spare. The layout check takes a register for a spare only by its cluster name and its tied SE and SI, fails a spare that is in a chain, and fails any other register with tied scan pins as a register missing from its chain (finding DR-63).
- Power. No spare input toggles, so the logic spares draw leakage alone and the spare registers their clock pin power. Sign-off's power check of L23 gives the figure.
- Spare report. ``scripts/spare_report.py`` reads the final DEF and writes each cluster's place and content, the free spares by type and each unit's farthest logic cell from its nearest cluster. It fails on a missing or unparsed input, on a cluster whose content or masters differ from the settings, on a spare that is not fixed, on a free spare input that is open or tied to another cluster, on a tie net with more than 16 loads, and on a reach over a bound where one is given.

21 Release 1.6: expanded blocks in metal
========================================

21.1 Change
-----------

Release 1.6 changes the function of release 1.5 (layout L23) in the metal layers alone. Status bits 31:27, which read zero before, carry blocks_expanded, the number of blocks among those counted in blocks_done whose output took more than 512 beats, modulo 2^5. last_beats narrows to bits 26:16, so firmware that reads last_beats in bits 31:16 must mask it to bits 26:16 before it reads a release 1.6 encoder, or it reads 2,048 times the count of expanded blocks on top (finding DR-65). The Interface Specification, section 6.2, gives the field and its use by firmware. The output stream, the configuration and the other fields are unchanged.

The RTL change is a patch over release 1.5's enc_ring (``spare/eco1/rtl.patch``). It narrows last_beats to 11 bits, compares block_beats with 512 and counts on block_done, in the same process as blocks_done, so the new counter counts on the same edge, enters the snapshot on the same edge and returns to 0 on the core reset. The model, the cases and the bench are patched in the same folder.

21.2 Change at gate level
-------------------------

The RTL narrows last_beats, so synthesis of the patched RTL drops last_beats[15:11] and adds blocks_expanded[4:0], and no other register changes. The change takes over the five freed registers for the counter (``spare/eco1/registers.txt``). They sit beside the snapshot registers in u_ring, hang on the ungated core_clk tree, and are in their scan chains already. The snapshot reads them in bits 31:27 exactly as the patched RTL reads blocks_expanded, so the snapshot's logic stays as it is. The mapping script fails where a new register has no freed register to take over, or where the registers that read the two differ.

``scripts/spare_map.py`` cuts the cone of the counter's data inputs from the patched synthesis back to registers and named nets that L23 has too: the 16 block_beats registers, block_done, the core reset and the five counter bits, 28 gates of synthesis. Synthesis maps the cone again onto the spare logic kinds alone, at a 300 ps target, because every level of logic costs a wire between clusters. An area mapping gave 31 cells in 10 levels and missed setup by 195.7 ps at SS (run K7). The 300 ps mapping gives 38 cells in 7 levels. Each cell takes the nearest free spare of its kind to the point that its connections pull it to, the scarcest kinds first, and moves and swaps between spares of a kind then shorten the wire, weighted toward the deepest paths. A net of three or more loads spread over 30 um or more gets a free BUFx4 beside its driver, five nets here. The script writes the stage's edit, and no cell is chosen by hand. The joins rest on each register keeping its polarity in synthesis, so before routing the edit is applied to L23's netlist by ``scripts/spare_edit_netlist.py``, and that netlist must be proved equal to the patched RTL (``make spare-eco1-equiv-edit``, which the stage waits for). A join on the wrong register or the wrong polarity fails there. The cells taken are given in the table below.

The table lists them.

+----------------+--------+
| Kind           | Cells  |
+================+========+
| NAND2xp5       | 9      |
+----------------+--------+
| AOI21xp5       | 8      |
+----------------+--------+
| INVxp67        | 5      |
+----------------+--------+
| BUFx4 (LVT)    | 5      |
+----------------+--------+
| OR2x2          | 4      |
+----------------+--------+
| NOR2xp67       | 4      |
+----------------+--------+
| OAI21xp5       | 4      |
+----------------+--------+
| AND2x2         | 2      |
+----------------+--------+
| XNOR2xp5       | 1      |
+----------------+--------+
| AOI22xp5       | 1      |
+----------------+--------+
| Total          | 43     |
+----------------+--------+

The old next-state gates of the five registers lose their only load and stay in place, unconnected at their outputs.

21.3 Spares taken
-----------------

The change takes 43 spares from eight clusters in the north-west corner, where the packer's block_beats registers and the counter lie within 10 um of each other. The table gives each cluster, its Manhattan distance from the counter registers (about 15, 209 um) and what it gave.

+------------+--------------+-------------+-------+------------------------------------------+
| Cluster    | Centre (um)  | From the    | Cells | Kinds                                    |
|            |              | counter     |       |                                          |
|            |              | (um)        |       |                                          |
+============+==============+=============+=======+==========================================+
| spare_c55  | 12.0, 212.4  | 6           | 9     | 2 NAND2, 2 INV, NOR2, AND2, AOI21,       |
|            |              |             |       | XNOR2, BUFx4                             |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c45  | 12.0, 192.4  | 20          | 3     | NAND2, AOI21, BUFx4                      |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c56  | 32.1, 212.4  | 20          | 8     | 2 NAND2, OR2, OAI21, AOI22, AOI21, INV,  |
|            |              |             |       | BUFx4                                    |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c46  | 27.8, 192.4  | 29          | 7     | 2 NAND2, AND2, AOI21, OAI21, NOR2, INV   |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c57  | 52.0, 212.4  | 40          | 8     | 2 NAND2, AOI21, OAI21, OR2, NOR2, INV,   |
|            |              |             |       | BUFx4                                    |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c47  | 52.0, 197.0  | 49          | 4     | NOR2, AOI21, OAI21, OR2                  |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c58  | 72.0, 212.4  | 60          | 3     | AOI21, OR2, BUFx4                        |
+------------+--------------+-------------+-------+------------------------------------------+
| spare_c48  | 75.5, 192.4  | 77          | 1     | AOI21                                    |
+------------+--------------+-------------+-------+------------------------------------------+

AOI21xp5 is the kind that binds. The mapping uses one for each counter bit and three more, each cluster holds one, and the change took the AOI21 of all eight clusters, the farthest 77 um away. The gates are pulled east of the counter as well, since block_done's register stands at about (131.7, 204.3) um and the cells on the core reset net about (89, 202) um, so even with more AOI21 per cluster the change would not have stayed within the four clusters nearest the counter.

21.4 Masks
----------

The change is routed on M4 and below. It re-cuts seven masks: M1, V1, M2, V2, M3, V3 and M4. M5 to M9 and the vias from V4 up are held, and the sign-off configuration holds them with the [frozen] layers key. The stage checks the same before it writes the layout, and fails on any wire or via of a held layer that is added, removed or moved, on any net.

The router took M5 to M7 for the change unless kept from them. Its detailed routing does not keep to the layers of the global guides, and its top routing layer option routes every net with wire above that layer anew (runs K4 to K6). The stage therefore sets the layer range of the change's nets, fixes the wires of every other net with wire on a held layer within 20 um of the change, and keeps the remaining nets there below M5 too, since the router otherwise moved one of them onto M5 to make way (K8 to K12). Run K13 routed with no violation, 43 nets added, 49 rerouted and none changed on a held layer.

21.5 Registers and scan
-----------------------

The change adds no register. The five registers that it takes over keep their scan connections, so the eight chains keep their lengths and order, and the shift simulation runs through every chain as in release 1.5. Their next state now comes from the spare cells, and in shift mode their scan input still takes over through the register's own scan multiplexer. No spare register is used, and all 260 stay free.

21.6 Timing
-----------

The change's paths start at block_beats, block_done, the core reset and the counter registers and end at the counter registers, all on the ungated core_clk tree, so the logic and its wire set their slack. On the extraction of K13 the worst setup slack through a taken spare is +406.7 ps in func at SS and the worst hold slack +77.8 ps at FF, and the block's worst slacks stay those of L23 (setup +106.0 ps at SS, hold +10.1 ps at FF). The five buffers removed 14 slew violations of up to 510 ps on three nets that the counter's bits share (K12). Sign-off's figures at SS, TT and FF in both modes are in the run record of release 1.6.

21.7 Spare pool left
--------------------

The table gives the free spares by kind before and after the change, and what is left in the eight clusters of the north-west corner that the change used (c45 to c48 and c55 to c58). The rest of the die is untouched.

+------------------+---------+--------+---------+--------------------------------+
| Kind             | Free    | Taken  | Free    | Left in the eight clusters of  |
|                  | before  |        | after   | the north-west corner          |
+==================+=========+========+=========+================================+
| NAND2xp5         | 130     | 9      | 121     | 7 of 16                        |
+------------------+---------+--------+---------+--------------------------------+
| NOR2xp67         | 65      | 4      | 61      | 4 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| AND2x2           | 65      | 2      | 63      | 6 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| OR2x2            | 65      | 4      | 61      | 4 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| AOI21xp5         | 65      | 8      | 57      | 0 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| OAI21xp5         | 65      | 4      | 61      | 4 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| AOI22xp5         | 65      | 1      | 64      | 7 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| OAI22xp5         | 130     | 0      | 130     | 16 of 16                       |
+------------------+---------+--------+---------+--------------------------------+
| XNOR2xp5         | 65      | 1      | 64      | 7 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| INVxp67          | 130     | 5      | 125     | 11 of 16                       |
+------------------+---------+--------+---------+--------------------------------+
| INVx2            | 65      | 0      | 65      | 8 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| HB1xp67, HB4xp67 | 260     | 0      | 260     | 32 of 32                       |
+------------------+---------+--------+---------+--------------------------------+
| BUFx2            | 65      | 0      | 65      | 8 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| BUFx4 (LVT)      | 65      | 5      | 60      | 3 of 8                         |
+------------------+---------+--------+---------+--------------------------------+
| SDFHx1           | 260     | 0      | 260     | 32 of 32                       |
+------------------+---------+--------+---------+--------------------------------+

A further change near the counter finds the nearest free AOI21 in clusters c40 and c41, about 41 and 49 um away, and three BUFx4 in the eight clusters. The spare plan of section 20.3 holds one AOI21 per cluster, which a counter of more than a few bits exhausts, while no change has used an OAI22xp5 so far. Whether a second AOI21xp5 in place of one OAI22xp5 would shorten such a change is to be shown by mapping it again on a layout with that content, which has not been run.
