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

The level is implemented flat as one hardened block on ASAP7. It holds about 50,000 standard cells after placement and nine SRAM macros. MERGE_WIDTH, the number of items the sorter merges a cycle, sets most of its size (section 13).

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
| Throughput                   | Mean block period over the sustained workload at most 4,096 + 49,152 /   |
|                              | MERGE_WIDTH cycles, which is 7,168 cycles (about 460 MB/s) at 16 and     |
|                              | 10,240 cycles at 8                                                       |
+------------------------------+--------------------------------------------------------------------------+
| Throughput limit at sign-off | bench_block_cycles at most 10,240                                        |
+------------------------------+--------------------------------------------------------------------------+
| Cells                        | About 50,000 placed. SLVT at most 35% of the cells, LVT unrestricted, no |
|                              | xp33 drive strengths                                                     |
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
| u_counter    | enc_counter   | Counts each symbol into the histogram lane of its group, even stream        |
|              |               | positions in u_hist0 and odd ones in u_hist1                                |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_selector   | enc_selector  | Assigns each group to a table as the group completes, then runs the count   |
|              |               | pass that writes the table counts into the table store                      |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_sorter     | enc_sorter    | Gathers and sorts each table's leaves, runs package-merge limited to 15     |
|              |               | bits, and writes the canonical codes and lengths in the code pass           |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_emitter    | enc_emitter   | Sends the header and then one coded symbol a cycle into the bit packer,     |
|              |               | which holds the 64-bit output register and a two-entry skid buffer          |
+--------------+---------------+-----------------------------------------------------------------------------+
| u_ring       | enc_ring      | Ring segment, holding register and shadow, status snapshot, and the ring    |
|              |               | halves of both crossings (the core halves and the status counters sit in    |
|              |               | the same module on core_clk)                                                |
+--------------+---------------+-----------------------------------------------------------------------------+

The intake takes at most one beat every four cycles and handles one byte a cycle, byte 0 first. Move-to-front compares the byte with all 256 list entries, forms the thermometer of the match position and shifts the list in the same cycle. The zero-run coder emits the RUNA and RUNB digits of a run when the run ends, and EOB after the last byte. Four symbols are collected into each word of the symbol buffer, so that memory sees one write every four symbols.

The counter sends even stream positions to u_hist0 and odd ones to u_hist1. A memory reads the row of the symbol on one cycle and writes it back incremented on the next, and because positions alternate, no two updates of one memory overlap. Each memory has 256 row-valid flops that are cleared at the block start, and an invalid row reads as zero, so no clearing pass is needed. Symbols 256 and 257 are counted in flop rows of 32 lanes, one set per parity.

The selector has no pass of its own over the histograms. Each row read also returns the lanes of the current table leaders, so the distance from the group being counted to each leader is updated by one per symbol. The distance starts at 128, the leader's symbol count. A symbol at parity q lowers it by one when the group's count of that symbol at parity q is below the leader's before the increment, and raises it by one otherwise. At the end of each group the selector joins the group to a table or founds a new one, as the Interface Specification, section 4.2 defines. After the last symbol the count pass reads both histogram memories and their flop rows row by row, adds the lanes of the groups of each table, and writes the six counts of the row into the table store.

The sorter takes the block's table store when the count pass is done and processes the tables one after another (section 5). Its code pass writes each row once with the six codes and lengths and streams the header's length fields to the emitter in the same pass. The emitter sends the fixed header fields and selectors as soon as it has the block's metadata, then the length fields, then one symbol a cycle. It reads the symbol buffer once every four symbols and the table store once a symbol.

The top level holds the two reset synchronizers, the table store owner register with its port multiplexer, the bank multiplexers of the symbol buffers, the nine macro wrappers and the six units. The table store passes from the count pass to the sorter on the block handshake, from the sorter to the emitter on codes_done, and back to the next count pass on table_release. Block k uses symbol buffer bank k mod 2. A buffer takes the intake's write when the intake writes its bank and otherwise serves the emitter's read.

The intake of block k+1 overlaps the sorter and emission of block k, and its count pass starts when the emitter releases the table store. The histogram memories are free once the count pass has read them, so the intake of block k+2 starts only then. By that time the emitter of block k has read its last symbol, so bank k mod 2 is free again. The encoder therefore holds at most two blocks, one in the front end and one in the sorter and emitter.

3 Block schedule
================

3.1 Steps
---------

The duration of each step is given below. N is the block's symbol count, n the number of leaves of the table in hand, and T the number of tables. D is the number of symbols left to count after the last byte has been coded (the digits of a pending zero run and EOB). The L terms are the pipeline latencies of the steps, which the RTL sets, and L_emit includes the padded last beat. The Holds column names the resources the step keeps busy.

+------------------------+--------------------------+--------------------------------------------------------+
| Step                   | Holds                    | Cycles                                                 |
+========================+==========================+========================================================+
| Intake                 | Histogram memories,      | 4 a beat, 4,096 for a block sent at full rate, then    |
|                        | symbol buffer bank       | D + L_front until the last symbol is counted and the   |
|                        |                          | last group decided                                     |
+------------------------+--------------------------+--------------------------------------------------------+
| Count pass             | Histogram memories,      | C_count = 258 + L_count                                |
|                        | table store              |                                                        |
+------------------------+--------------------------+--------------------------------------------------------+
| Gather, per table      | Table store, u_leaf      | C_gather = 258 + L_gather                              |
+------------------------+--------------------------+--------------------------------------------------------+
| Leaf sort, per table   | u_leaf, merge unit       | C_sort(n), at least ceil(n / 8) a pass over the leaves |
+------------------------+--------------------------+--------------------------------------------------------+
| Merges, per table      | u_leaf, u_pkg0, u_pkg1,  | C_merge(n) = sum over l = 2 to 15 of (ceil(m_l /       |
|                        | u_merge                  | MERGE_WIDTH) + L_merge), and 0 for n = 1               |
+------------------------+--------------------------+--------------------------------------------------------+
| Length pass, per table | u_merge, u_leaf          | C_length(n), at most 126 decision word reads, then the |
|                        |                          | length writes                                          |
+------------------------+--------------------------+--------------------------------------------------------+
| Code pass              | Table store, u_leaf      | C_code = 258 + L_code                                  |
+------------------------+--------------------------+--------------------------------------------------------+
| Emission               | Table store, symbol      | C_emit = N + L_emit                                    |
|                        | buffer bank              |                                                        |
+------------------------+--------------------------+--------------------------------------------------------+

The merged list lengths of a table with n leaves follow from the algorithm of the Interface Specification, section 4.3::

    m_1 = n
    m_l = min(n + floor(m_(l-1) / 2), 2n - 2)        for l = 2 to 15

The tables are processed in series, so one block occupies the table store for::

    P_store = C_count + sum over t < T of C_table(n_t) + C_code + C_emit
    C_table(n) = C_gather + C_sort(n) + C_merge(n) + C_length(n)

3.2 Block period
----------------

In steady state the block period is the larger of the table store's occupancy and the front end's cycle. The front end of the next block waits for the count pass to free the histogram memories, so::

    P_front = 4,096 + D + L_front + C_count
    P       = max(P_front, P_store)

P_front is at least 4,354 cycles. For a block of N = 4,097 symbols the sustained target of 4,096 + 49,152 / MERGE_WIDTH cycles leaves 49,152 / MERGE_WIDTH - 517 cycles for the sorter and all latencies, which is 2,555 cycles at MERGE_WIDTH = 16 and 5,627 at 8. The throughput target is the mean of P over the sustained workload, which the workload run measures as block_cycles.

3.3 Worst case
--------------

P is largest for a block whose six tables each hold about 258 leaves, as random-like data gives. Its 32 groups found six tables, and each table then collects most of the 257 symbols other than EOB, which falls in one of them. For n = 258 the merged lists hold 387, 451, 483, 499, 507, 511 and 513 items for l = 2 to 8 and 514 items from l = 9 on, 6,949 items in all. The merges then take 445 cycles a table at MERGE_WIDTH = 16 and 878 at 8, before the latencies.

The fixed terms of P_store alone exceed the sustained target at both widths, as the table shows for n = 258 and N = 4,097.

+------------------------------------+--------------------+--------------------+
| Term                               | MERGE_WIDTH = 16   | MERGE_WIDTH = 8    |
+====================================+====================+====================+
| Count pass                         | 258                | 258                |
+------------------------------------+--------------------+--------------------+
| Gathers, six tables                | 1,548              | 1,548              |
+------------------------------------+--------------------+--------------------+
| Merges, six tables of 258 leaves   | 2,670              | 5,268              |
+------------------------------------+--------------------+--------------------+
| Code pass                          | 258                | 258                |
+------------------------------------+--------------------+--------------------+
| Emission, N = 4,097                | 4,097              | 4,097              |
+------------------------------------+--------------------+--------------------+
| Fixed terms                        | 8,831              | 11,429             |
+------------------------------------+--------------------+--------------------+
| Sustained target                   | 7,168              | 10,240             |
+------------------------------------+--------------------+--------------------+

The leaf sorts, the length passes and the latencies come on top of these figures. The worst run publishes the measured period as block_cycles_worst beside the sustained figure, and the figure is tracked from run to run. It does not bind the throughput goal, which is the mean over the sustained workload.

3.4 Cycle figures
-----------------

The testbench reads the following figures at the ports. The three phase figures are taken on an isolated block with out_ready held at 1. They are defined for a block of 32 groups, whose fixed fields and selectors fill beats 0 and 1 (130 bits), so that beat 2 is the first to wait for the code pass.

+----------------------+------------------------------------------------------------------+------------+
| Figure               | Definition                                                       | Run        |
+======================+==================================================================+============+
| count_cycles         | From the cycle in which in_last is accepted to the first output  | workload   |
|                      | beat of the block                                                |            |
+----------------------+------------------------------------------------------------------+------------+
| sort_cycles          | From the first beat of the block to beat 2, the first beat that  | workload   |
|                      | holds length fields beyond bit 128                               |            |
+----------------------+------------------------------------------------------------------+------------+
| code_cycles          | From beat 2 to the first beat that holds a bit of a coded symbol | workload   |
+----------------------+------------------------------------------------------------------+------------+
| block_cycles         | Mean distance in cycles between consecutive out_last beats in    | workload   |
|                      | the steady state of the sustained workload                       |            |
+----------------------+------------------------------------------------------------------+------------+
| block_cycles_worst   | The same distance on a stream of worst-case blocks (section 3.3) | worst      |
+----------------------+------------------------------------------------------------------+------------+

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
| u_leaf       | enc_sram_64x256  | fakeram7_64x256  | 64 x 256  | 33.25 x 46.80  | Leaf items, leaf weights   |
|              |                  |                  |           |                | and code lengths           |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_pkg0,      | enc_sram_64x256  | fakeram7_64x256  | 64 x 256  | 33.25 x 46.80  | Package lists, read and    |
| u_pkg1       |                  |                  |           |                | written alternately by the |
|              |                  |                  |           |                | merges                     |
+--------------+------------------+------------------+-----------+----------------+----------------------------+
| u_merge      | enc_sram_128x64  | fakeram7_128x64  | 128 x 64  | 16.72 x 21.60  | Merge decision bits        |
+--------------+------------------+------------------+-----------+----------------+----------------------------+

Each wrapper has the ports clk, ce, we, addr, wd and rd. Read data is valid on the cycle after the read, and rd after a write is not used. Inside each wrapper the macro instance is named u_macro and keeps the kit's pin names (clk, ce_in, we_in, addr_in, wd_in, rd_out). A write replaces the whole word. The simulation models of the five macro types replace the word on a write, return the old word on a read and hold rd_out while ce_in is 0.

Rows 256 and 257 of the table store are two 128-bit flop rows. They sit with u_table in enc_table_store, which takes a 9-bit address and keeps the one-cycle read timing. The macro access time is 218 ps in the kit's Liberty, which has a typical view only. Sign-off adds a 10% derate, so 240 ps is budgeted, and every timing figure that rests on the macros is an estimate.

4.2 Word layouts
----------------

The word layouts are given below. Fields of tables t that the block does not use, and the codes and lengths of absent symbols, are written as zero.

+------------------+-----------------------------+--------------------------------+-----------------------+
| Memory           | Word                        | Field                          | Bits                  |
+==================+=============================+================================+=======================+
| u_symbuf0,       | Word p / 4 (rounded down)   | Symbol p                       | 9(p mod 4) + 8 : 9(p  |
| u_symbuf1        | of the block's bank, words  |                                | mod 4)                |
|                  | 0 to 1,024                  |                                |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Unused                         | 38:36                 |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_hist0, u_hist1 | Row s, symbol value 0 to    | Count of group g at the        | 8g + 7 : 8g, g = 0 to |
|                  | 255                         | memory's parity, 8 bits        | 31                    |
+------------------+-----------------------------+--------------------------------+-----------------------+
| Histogram flop   | Rows 256 and 257, one set   | As the memory rows             | 8g + 7 : 8g           |
| rows             | per parity                  |                                |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_table and its  | Row r, 0 to 257             | count_t[r], 13 bits            | 13t + 12 : 13t, t = 0 |
| flop rows, count |                             |                                | to 5                  |
| pass             |                             |                                |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Zero                           | 127:78                |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_table and its  | Row r, 0 to 257             | Code of symbol r in table t,   | 15t + 14 : 15t, t = 0 |
| flop rows, code  |                             | right-aligned, not reversed    | to 5                  |
| pass             |                             |                                |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Length of symbol r in table t, | 90 + 4t + 3 : 90 + 4t |
|                  |                             | 0 when absent                  |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Zero                           | 127:114               |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_leaf, leaf     | 8 items a word, item j      | Count                          | 32j + 21 : 32j + 9    |
| items            |                             |                                |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Symbol                         | 32j + 8 : 32j         |
+------------------+-----------------------------+--------------------------------+-----------------------+
|                  |                             | Zero                           | 32j + 31 : 32j + 22   |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_leaf, leaf     | 16 weights a word, weight j | Weight of the leaf, in sorted  | 16j + 15 : 16j        |
| weights          |                             | order                          |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_pkg0, u_pkg1   | 16 weights a word, weight j | Package weight, a pair sum of  | 16j + 15 : 16j        |
|                  |                             | the previous list              |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+
| u_merge          | Word 9(l - 2) + w, l = 2 to | Decision of list position      | Bit b                 |
|                  | 15, w = 0 to 8              | 64w + b of merge l, 1 for a    |                       |
|                  |                             | leaf and 0 for a package       |                       |
+------------------+-----------------------------+--------------------------------+-----------------------+

A histogram lane counts at most 65 symbols, since a group holds at most 129 and a lane holds one parity. A table count is at most 4,097 and fits 13 bits. A leaf item compares as a 22-bit integer in the sort order of the Interface Specification, section 4.3. Leaf and package weights are 16 bits, and the reference model checks on every block that no weight overflows.

5 Sorter microarchitecture
==========================

The sorter processes the tables of a block in series. Each table goes through five steps.

- The gather reads the 258 rows of the table store and writes the symbols with a nonzero count in table t into u_leaf as 32-bit leaf items, 8 a word.
- The leaf sort orders the items by count and symbol with the merge unit, 8 items a cycle, and stores the sorted weights 16 a word.
- Fourteen merges, for l = 2 to 15, each read the leaf weights and the previous list's packages and merge MERGE_WIDTH items a cycle. Each write stage stores the next merge's packages already paired as pair sums, 16 a word, in the other package memory, and writes one decision bit a list position to u_merge.
- The length pass reads the decision words from merge 15 down to merge 2, counts the leaves chosen in each list, and writes the code lengths of the table by symbol into u_leaf.
- A table with one leaf skips the sort, the merges and the length pass and gets length 1.

The code pass follows the last table. It computes the next codes of each table from its length counts, writes each table store row once with six codes and six lengths, and sends the row's length fields to the emitter.

Table t+1 cannot be gathered while table t merges. The merge unit is busy, and u_leaf holds the leaf items of table t and the lengths of every finished table. For 258 leaves the items take 33 words, the weights 17 and the lengths of six tables 25. These 75 words exceed the 64 of u_leaf, so the leaf items cannot all stay in u_leaf through the merges beside the weights and lengths. The leaf sort, the step pipelines and the region map of u_leaf are left to the sorter's design within these memories and rates.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous in func mode and meet only at the two crossings. The table gives their periods and loads.

+-----------+--------------+---------------+----------------+----------------------------------------+
| Clock     | Period, func | Period, shift | Uncertainty,   | Sinks                                  |
|           |              |               | setup / hold   |                                        |
+===========+==============+===============+================+========================================+
| core_clk  | 1.25 ns      | 10 ns         | 30 / 8 ps      | About 9,000 flops and the nine macros  |
+-----------+--------------+---------------+----------------+----------------------------------------+
| ring_clk  | 10 ns        | 10 ns         | 30 / 8 ps      | About 300 flops                        |
+-----------+--------------+---------------+----------------+----------------------------------------+

6.2 Crossings
-------------

The configuration moves from ring_clk to core_clk and the status back, each through a four-phase request and acknowledge handshake. The request and the acknowledge pass through two-flop synchronizers, and the data is held stable while the request is high. Levels rather than toggles are used, so a reset of one side returns the pair to idle without a false event. The crossings follow four rules.

- Either side starts a transfer only from idle, with its own level at 0 and the synchronized level of the other side at 0.
- The handshake synchronizers have no reset, so they always show the other side's real level.
- The status payload register is loaded only when the core raises its request and is not cleared by a core reset. The ring side can still be sampling it for up to three ring_clk cycles after the request falls.
- A ring reset may set the shadow to its defaults while the request is high. The core captures the shadow within three core_clk cycles of the request's rise, well before the next ring_clk edge.

The core acknowledges a configuration at once into its pending register, so a transfer never waits for a block. The status is sent continuously, one transfer after another.

6.3 Resets
----------

Each reset pin goes through a two-flop synchronizer (enc_reset_sync) in its own domain. The synchronizer output is the domain's reset, active high, and every control flop uses it synchronously. The design has no asynchronous reset, because the ASAP7 scan flops have none. Assertion and release are both synchronized, so no output changes inside the stream switch's setup window. The in_ready and out_valid flops take the first stage of the core synchronizer as their clear. They act as second stages of the synchronizer and fall on the edge at which its output rises, one edge before the rest of the core is cleared, so no transfer completes on the edge that clears the core. In scan_mode the synchronizer is bypassed and the domain reset follows the inverted pin, so the tester controls it. The outcome of each reset at the ports is given in the Interface Specification, section 8.

6.4 Modes
---------

The modes are func and shift. In func, scan_en and scan_mode are 0 and the clocks are timed as two asynchronous groups. In shift, scan_en and scan_mode are 1 by case analysis, both clocks run at 100 MHz from their own pins and are timed as synchronous, and the chains cross between the domains only through a lockup latch. The clock gates are open in shift because their test enable is scan_mode.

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

Three loops cannot be pipelined. Each is placed as a compact cluster beside its macros, and the recomputed estimates below keep each one within the 1,000 ps of logic and wire.

+--------------------+----------------------------------------------------------------+----------------+
| Loop               | Path                                                           | Estimate (ps)  |
+====================+================================================================+================+
| Move-to-front      | From the byte register through the 256-entry compare, the      | About 980      |
|                    | thermometer of the match position and the shift of 2,048 flops |                |
+--------------------+----------------------------------------------------------------+----------------+
| Histogram update   | From the macro output (240 ps access) through the 8-bit        | About 730      |
|                    | increment back to the same macro's inputs                      |                |
+--------------------+----------------------------------------------------------------+----------------+
| Merge              | From the current window's tail keys to the next read address,  | About 930      |
|                    | through the macros and the hold buffers on their inputs        |                |
+--------------------+----------------------------------------------------------------+----------------+

Every other path is pipelined, including the symbol buffer and table store accesses. The macros have a typical view only, so every macro input needs about 50 ps of hold at every corner. The nine macros have 1,639 signal inputs besides their clocks, and scan shift adds more hold buffers, so the cell budget carries a hold-repair line (section 13) and each macro's pin edge keeps room for those buffers.

Each stage of the flow times with the setup margin below, which tightens toward sign-off.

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
| Sign-off         | 0                  |
+------------------+--------------------+

The worst slack after global route must land within 25 ps of the sign-off figure. The per-layer resistance and capacitance are fitted to extraction of this block, so that 90% of the nets over 20 um fall within 10% of the extracted capacitance and the 100 worst paths within 5% of the extracted delay.

8 Die size
==========

The core is sized from the area of the macros and the synthesized cells at the starting utilization, with the macros included::

    A_core = (A_macros + A_cells) / 0.52
    width  = sqrt(A_core * r)
    height = sqrt(A_core / r)          r = width / height, 1.0 to 1.3

A_macros is 18,800 um2, from the kit's sizes of the nine macros (18,794 um2). A_cells is the synthesized cell area. Until synthesis has run, the current figure is the estimate of about 8,000 um2, and the core is about 26,800 / 0.52 = 51,500 um2, for example 245 x 210 um at r = 1.17. These dimensions are an estimate. The synthesized area replaces it, and the outline is frozen as a die-area goal at RTL freeze.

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
| Lower middle           | u_leaf above u_pkg0 (FN) on the left,    | Sorter merge unit                      |
|                        | u_pkg1 above u_merge (N) on the right,   |                                        |
|                        | facing a 40 um channel                   |                                        |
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
| West, north to south | M4     | core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in, ring_out,   |
|                      |        | ring_shift, ring_update, scan_en, scan_mode, scan_in[0] to       |
|                      |        | scan_in[7], scan_out[0] to scan_out[7] (28 pins)                 |
+----------------------+--------+------------------------------------------------------------------+

10 Power grid
=============

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 over the core, and straps on M8 and M9, with the block's supply pins on M9. M7 carries signals and only the vias of the grid. The macros connect through M5 straps over their M4 supply pins. Static IR drop must stay within 2% of the supply on each rail, with 2.5 mW for each SRAM macro and the cells' power taken from the activity of the workload run.

11 Clock tree
=============

The core_clk tree is built from its pin on the west edge. The SRAM clock pins hang on the register tree rather than on a separate macro tree, so the histogram and merge loops see matched clocks. Clock gates are ICG cells behind the enc_clock_gate wrapper, at unit level, one per enable, with the test enable on scan_mode. The skew allowance is 30 ps. The ring_clk tree is small and stays near the west edge. The constraints limit the transition on clock paths, and the tree is built to meet that limit at the slow corner. The slew at every pin of both trees is read on the final layout at each corner and mode.

12 Scan
=======

Full scan uses eight balanced chains from scan_in[i] to scan_out[i], whose lengths differ by at most one flop. The flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. scan_out is tied to 0 in the RTL, and the stitching connects the chains to it. The ring_clk flops form the head of one chain, and a lockup latch transparent while ring_clk is low passes that chain on to core_clk. No chain ends on the first stage of a synchronizer. scan_en is distributed by a buffer tree, and shift runs at 100 MHz.

13 MERGE_WIDTH and the cell budget
==================================

MERGE_WIDTH is a parameter of enc_sorter, 16 by default and legal from 8 to 16. A merge over m items takes ceil(m / MERGE_WIDTH) cycles, and the sustained target is 4,096 + 49,152 / MERGE_WIDTH cycles a block. The width is set once trial synthesis has counted the cells. The estimates below are for MERGE_WIDTH = 16.

+----------------------------------------+----------------------------------------+
| Unit                                   | Cells at MERGE_WIDTH = 16 (estimate)   |
+========================================+========================================+
| Intake                                 | 6,000                                  |
+----------------------------------------+----------------------------------------+
| Counter                                | 3,000                                  |
+----------------------------------------+----------------------------------------+
| Selector and count pass                | 8,000                                  |
+----------------------------------------+----------------------------------------+
| Sorter                                 | 15,000                                 |
+----------------------------------------+----------------------------------------+
| Emitter and bit packer                 | 5,000                                  |
+----------------------------------------+----------------------------------------+
| Ring, crossings, resets, clock gates   | 2,000                                  |
+----------------------------------------+----------------------------------------+
| Synthesis total                        | About 39,000                           |
+----------------------------------------+----------------------------------------+
| Hold repair and clock tree             | 4,000 to 10,000                        |
+----------------------------------------+----------------------------------------+
| Placed total                           | About 43,000 to 49,000                 |
+----------------------------------------+----------------------------------------+

The hold-repair line covers the buffers on the macro inputs and the scan shift hold buffers. Placement and routing runs record the cell counts split into logic, hold buffers and clock tree.

14 Verification runs
====================

The top-level testbench compares every output block with the reference model and decodes it with the model's decoder. Its runs are listed below.

+------------+--------------------------------------------------------------------------------------+
| Run        | Content                                                                              |
+============+======================================================================================+
| workload   | The sustained workload of sorted text and record data from the reference model,      |
|            | blocks back to back with out_ready held at 1. It prints the cycle figures of section |
|            | 3.4 and records the activity for power.                                              |
+------------+--------------------------------------------------------------------------------------+
| worst      | A stream of worst-case blocks (section 3.3). It prints block_cycles_worst.           |
+------------+--------------------------------------------------------------------------------------+
| stalls     | Random out_ready stalls, a stall on every other cycle and a stall on a last beat.    |
+------------+--------------------------------------------------------------------------------------+
| directed   | Single blocks aimed at one case each, among them all 258 symbols in one table, equal |
|            | counts with different symbols, byte 0xFF first used late in a block, 4,096 equal     |
|            | bytes and a period-2 symbol pattern.                                                 |
+------------+--------------------------------------------------------------------------------------+
| framing    | Short blocks, blocks without in_last on beat 1,024 and in_last on every boundary     |
|            | case, with the framing error count checked.                                          |
+------------+--------------------------------------------------------------------------------------+
| ring       | Ring updates in every phase of the configuration handshake, shift and update         |
|            | together, and configuration changes close to block starts.                           |
+------------+--------------------------------------------------------------------------------------+
| resets     | Core, ring and both resets at the minimum length, in mid-traffic, in each cycle of a |
|            | crossing transfer and from a random start state, each followed by an access in the   |
|            | first cycle after the reset.                                                         |
+------------+--------------------------------------------------------------------------------------+
