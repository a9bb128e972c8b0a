..
   ==================================================================
   design_review.rst : review findings on the enargite_enc plan
   ==================================================================

============================
enargite_enc Design Review
============================

1 Review of the plan
====================

Before design work the plan was read, against the requirements alone, by readers who had no part in it. Concrete cases were worked through it step by step. Each finding below was shown with its failing case, and the plan now carries its fix. The last column names the testbench run of the enargite_enc Design Specification, section 14, or the layout run that covers the finding.

+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| ID     | Failing case                      | Severity    | Fix                               | Covered by             |
+========+===================================+=============+===================================+========================+
| DR-1   | Random bytes give six tables of   | High        | Packages stored pre-paired        | workload               |
|        | about 258 leaves. The fourteen    |             | (DR-9), fourteen merges (DR-2)    | (block_cycles), worst  |
|        | merges alone take 445 cycles a    |             | and one table store access a row  | (block_cycles_worst),  |
|        | table at 16 items a cycle, and    |             | in the code pass (DR-8). The      | random, mixed          |
|        | with serial gathering a block     |             | cycle formula of each step is     |                        |
|        | takes about 10,500 cycles against |             | published. Gathering table t+1    |                        |
|        | 7,168.                            |             | during the merges of table t was  |                        |
|        |                                   |             | withdrawn, and the tables are     |                        |
|        |                                   |             | processed in series (DR-16). The  |                        |
|        |                                   |             | worst case measured 14,780 cycles |                        |
|        |                                   |             | against 10,240 at MERGE_WIDTH 8   |                        |
|        |                                   |             | in bench run B1 and 11,704        |                        |
|        |                                   |             | against 7,168 at 16 in run B0.    |                        |
|        |                                   |             | The sort budget, reviewed in      |                        |
|        |                                   |             | section 3, now binds every block, |                        |
|        |                                   |             | and the worst block takes 9,811   |                        |
|        |                                   |             | cycles at MERGE_WIDTH 8 in run    |                        |
|        |                                   |             | B5.                               |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-2   | One table holds all 258 symbols,  | High        | Decisions for fourteen merges     | directed (all 258      |
|        | so each list keeps 514 positions, |             | only, 9 words of 64 bits each,    | symbols in one table   |
|        | more than 512 decision bits a     |             | 126 of the 128 words of u_merge.  | at table limit 1)      |
|        | level. A fifteenth merge would    |             |                                   |                        |
|        | also allow 16-bit codes.          |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-3   | EOB in every block and            | High        | Two 128-bit flop rows beside      | Every run (EOB),       |
|        | move-to-front value 255 have no   |             | u_table, addressed as rows 256    | directed (byte 0xFF    |
|        | row in the 256-row table memory,  |             | and 257 by every unit.            | first used late in a   |
|        | and a truncated address codes EOB |             |                                   | block)                 |
|        | as RUNB.                          |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-4   | in_ready or out_valid is 1 when   | High        | Replaced by DR-15. Both outputs   | resets (core reset in  |
|        | core_rst_n falls, and a           |             | are cleared on the edge at which  | each cycle of a        |
|        | synchronous reset keeps it 1      |             | the domain reset rises, one edge  | transfer on both       |
|        | until the next edge, so a         |             | before the core is cleared, and   | streams)               |
|        | transfer completes while the      |             | the Interface Specification,      |                        |
|        | logic is in reset.                |             | section 8.1 gives the last edge   |                        |
|        |                                   |             | that can complete a transfer.     |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-5   | The core acknowledged only        | High        | The core acknowledges at once     | ring (updates in every |
|        | between blocks, so a second       |             | into its pending register, which  | phase of the           |
|        | ring_update reloaded the shadow   |             | applies at the next block start.  | configuration          |
|        | under a raised request and the    |             | An update during a transfer waits | handshake)             |
|        | core could capture a mix of two   |             | in the holding register (DR-18),  |                        |
|        | configurations.                   |             | and the status shows              |                        |
|        |                                   |             | config_pending.                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-6   | 4,096 equal bytes give 14         | Medium      | A block has min(ceil(N / 128),    | directed (all-equal    |
|        | symbols. With 32 fixed groups the |             | 32) groups, the last taking the   | block at threshold 0   |
|        | empty groups can found a table    |             | remainder, so no group or table   | and table limit 6)     |
|        | with no leaves, and 2n - 2        |             | is empty. A table with one leaf   |                        |
|        | underflows.                       |             | gets length 1.                    |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-7   | A core reset after beat 300 makes | Medium      | The beat count restarts after a   | resets (core reset in  |
|        | the intake take beat 301 as beat  |             | reset and fragments are dropped   | mid-block on each      |
|        | 1, and an open output block ends  |             | (DR-14). A one-beat reset marker  | stream), framing       |
|        | without out_last.                 |             | is the first output after every   |                        |
|        |                                   |             | core reset, and a block's last    |                        |
|        |                                   |             | beat keeps bit 63 at 0 (DR-17).   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-8   | The code pass read each row's     | Medium      | The sorter keeps each table's     | workload               |
|        | counts and then wrote the codes   |             | lengths by symbol in u_leaf, so   | (count_cycles,         |
|        | over them, about 520 cycles       |             | the code pass makes one table     | sort_cycles,           |
|        | instead of 300.                   |             | store access a row, a write. The  | code_cycles)           |
|        |                                   |             | last table's lengths take one     |                        |
|        |                                   |             | extra scan, which only reads the  |                        |
|        |                                   |             | table store, about 266 cycles a   |                        |
|        |                                   |             | block.                            |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-9   | A table of 128 leaves of count 1. | Medium      | Each merge's write stage stores   | worst                  |
|        | A 16-item word of the previous    |             | the next merge's packages as pair | (block_cycles_worst)   |
|        | list gives only 8 packages, so    |             | sums, 16 a word.                  |                        |
|        | package-only stretches run at 8 a |             |                                   |                        |
|        | cycle, about 660 instead of 445   |             |                                   |                        |
|        | cycles at 258 symbols.            |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-10  | A leaf key of a 13-bit count and  | Medium      | The sort carries the 16-bit       | directed (all 258      |
|        | a 9-bit symbol needs 22 bits, but |             | counts only, 16 a word, and no    | symbols in one table,  |
|        | leaves were stored as 16-bit      |             | symbols. Ties between equal       | equal counts with      |
|        | items.                            |             | counts are resolved by symbol     | different symbols)     |
|        |                                   |             | order in the length scan, and the |                        |
|        |                                   |             | merges read the weights 16 a word |                        |
|        |                                   |             | (DR-19).                          |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-11  | The macros have a typical view    | Medium      | A hold-repair line in the cell    | Placement and routing  |
|        | only and need about 50 ps of hold |             | and area budgets, and room for    | runs, with cell counts |
|        | at every input at every corner.   |             | buffers in front of every macro   | split into logic, hold |
|        | With scan shift hold, 3,700 to    |             | pin edge. Routed run L2 holds     | buffers and clock tree |
|        | 10,800 buffers were not budgeted. |             | 64,721 logic cells, 123 setup     | (run L2)               |
|        |                                   |             | repair cells, 3,362 hold buffers  |                        |
|        |                                   |             | and 536 clock tree cells.         |                        |
|        |                                   |             |                                   |                        |
|        |                                   |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-12  | out_ready went only into flops,   | Medium      | out_ready drives the enables of   | stalls (random stalls, |
|        | so the output register could not  |             | the output register and of its    | a stall on every other |
|        | decide on the same edge whether   |             | two-entry skid buffer directly.   | cycle and on a last    |
|        | to hold or advance, and a stall   |             |                                   | beat)                  |
|        | lost or repeated a beat.          |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+
| DR-13  | Two symbols alternate with a      | Medium,     | None in hardware, because each    | directed (period-2     |
|        | phase that shifts by one between  | compression | histogram memory's port is busy   | block, with its table  |
|        | groups. The half-histogram        | only        | with the read and the write-back. | count recorded)        |
|        | distance between groups of equal  |             | The distance is defined over the  |                        |
|        | histograms is then the largest    |             | two half-histograms and its       |                        |
|        | possible, and an extra table is   |             | effect is stated.                 |                        |
|        | founded.                          |             |                                   |                        |
+--------+-----------------------------------+-------------+-----------------------------------+------------------------+

2 Review of the revised plan
============================

The revised plan was read again in the same way, without running anything. Each case below held for the revised plan, and its fix is carried in the enargite_enc Design Specification and the enargite_enc Interface Specification. The Status column gives the state of each case in the implementation.

+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| ID     | Failing case                 | Severity  | Fix                          | Status                       | Covered by       |
+========+==============================+===========+==============================+==============================+==================+
| DR-14  | After a reset and after a    | High      | The beat count restarts at   | Fixed                        | framing, resets  |
|        | short block, the intake      |           | beat 1 after a reset and     |                              | (a whole block   |
|        | dropped beats up to and      |           | after every block or         |                              | right after a    |
|        | including the next in_last,  |           | fragment. A short fragment   |                              | core reset)      |
|        | so the first complete block  |           | is dropped alone. Only a     |                              |                  |
|        | that followed was lost.      |           | block that reaches beat      |                              |                  |
|        |                              |           | 1,024 without in_last is     |                              |                  |
|        |                              |           | dropped up to the next       |                              |                  |
|        |                              |           | in_last.                     |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-15  | The asynchronous gating of   | High      | Synchronized assertion and   | Fixed. Transfers can         | resets, port     |
|        | in_ready and out_valid by    |           | release of both resets.      | complete up to edge 3 of the | timing at        |
|        | the reset changes them       |           | in_ready and out_valid come  | reset and none from edge 4.  | sign-off         |
|        | inside the stream switch's   |           | straight from flops and are  |                              |                  |
|        | setup window, 35 ps from the |           | cleared by a clock edge.     |                              |                  |
|        | west edge to the north edge, |           |                              |                              |                  |
|        | which no timing constraint   |           |                              |                              |                  |
|        | can cover.                   |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-16  | The sorter cannot prepare    | Medium    | Tables are processed in      | Fixed differently, by the    | workload, worst, |
|        | table t+1 while table t      |           | series. The cycle formulas   | sort budget reviewed in      | random, mixed    |
|        | merges, because u_leaf holds |           | of every step and the worst  | section 3. The worst block   |                  |
|        | 33 words of leaves and 25 of |           | case are published, and the  | took 14,780 cycles at        |                  |
|        | lengths and the merge unit   |           | worst case is tracked beside | MERGE_WIDTH 8 in bench run   |                  |
|        | is busy. At width 16 six     |           | the sustained figure.        | B1 and takes 9,810 in run    |                  |
|        | tables of 258 leaves take    |           |                              | B3, against 10,240.          |                  |
|        | about 868 cycles each and    |           |                              |                              |                  |
|        | the block about 9,865 cycles |           |                              |                              |                  |
|        | against 7,168.               |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-17  | A block cut by a reset and   | High      | Bit 63 of a block's last     | Fixed                        | resets (core     |
|        | closed by the one-beat       |           | beat is always 0, because at |                              | reset during     |
|        | marker looks complete, since |           | least one padding bit        |                              | output, cut      |
|        | any 64-bit value can be a    |           | follows the data. The marker |                              | block            |
|        | legal last beat.             |           | has bit 63 set.              |                              | recognized)      |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-18  | A ring update that has to    | High      | The update copies the        | Fixed                        | ring             |
|        | wait loses its               |           | configuration into a holding |                              |                  |
|        | configuration, because the   |           | register, which is sent when |                              |                  |
|        | status capture overwrites    |           | the transfer is idle. A      |                              |                  |
|        | the segment, its only copy.  |           | later update replaces a      |                              |                  |
|        |                              |           | waiting one.                 |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-19  | u_leaf supplies leaves as    | Medium    | Leaf weights are stored 16   | Fixed differently. The sort  | worst, workload  |
|        | 32-bit items, 8 a cycle, so  |           | to a word for the merges.    | carries counts only, and the |                  |
|        | the merge is limited to 8    |           |                              | leaf weights are stored 16   |                  |
|        | leaves a cycle.              |           |                              | to a word in u_leaf words 0  |                  |
|        |                              |           |                              | to 16, so a merge takes up   |                  |
|        |                              |           |                              | to MERGE_WIDTH leaves a      |                  |
|        |                              |           |                              | cycle.                       |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+

3 Review of the sort budget
===========================

The sort budget changed the architecture after the RTL freeze, so that every block, and not only the mean over the workload, meets 4,096 + 49,152 / MERGE_WIDTH cycles. The changed sections (Design Specification, sections 3 and 5.1, and Interface Specification, section 4.2) were read against the requirements alone by a reader who had no part in them, who worked concrete cases through them with a script of the encoding of sections 4.1 and 4.2. The reader recomputed c(n), B_W, the T_D ranges and the predicted worst periods, and found them right. Each case below was shown with its failing case, and the specification carries its fix.

+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| ID     | Failing case                 | Severity  | Fix                          | Status                       | Covered by       |
+========+==============================+===========+==============================+==============================+==================+
| DR-20  | A short block (4,096 equal   | Medium    | The block period is the      | Fixed. The first fix         | mixed, worst,    |
|        | bytes, 13 symbols, table     |           | interval between the count-  | measured between first       | random, workload |
|        | store held about 1,561       |           | pass starts of consecutive   | output beats and failed the  |                  |
|        | cycles) followed by the      |           | blocks, max(P_store(k),      | mixed run in bench run B4,   |                  |
|        | worst block under the fold   |           | P_front(k + 1)). At the      | since a block of fewer than  |                  |
|        | puts about 12,783 cycles     |           | ports it is the interval     | ten groups sends its first   |                  |
|        | between their out_last       |           | between the acceptances of   | beat only after the code     |                  |
|        | beats, although each block   |           | beat 3 of the next two       | pass.                        |                  |
|        | meets the sort budget. The   |           | blocks, with the source      |                              |                  |
|        | gap holds all of the second  |           | offering every beat. The     |                              |                  |
|        | block's intake but only the  |           | bench checks it for every    |                              |                  |
|        | first block's table-store    |           | block.                       |                              |                  |
|        | time.                        |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-21  | The fixed part F was taken   | Medium    | The specification states the | Fixed                        | worst (block_cyc |
|        | from bench run B1's worst    |           | block F was measured on (N = |                              | les_worst),      |
|        | block, which the text called |           | 4,091, six tables of 257 or  |                              | random (block_cy |
|        | random-like. Random blocks   |           | 258 leaves), and B1 - B0 =   |                              | cles_random)     |
|        | give tables of 91 to 257     |           | 3,076 agrees with near-full  |                              |                  |
|        | leaves, and on such a block  |           | tables. The worst block      |                              |                  |
|        | F would be 700 to 1,500      |           | under the fold and random    |                              |                  |
|        | cycles too small, so the     |           | blocks are measured against  |                              |                  |
|        | worst period could reach     |           | the bound.                   |                              |                  |
|        | about 10,857.                |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-22  | The worst block was          | Low       | The worst block is named     | Fixed                        | worst            |
|        | described as four tables     |           | exactly: D = 173, six tables |                              |                  |
|        | that each hold all D         |           | founded and folded to four,  |                              |                  |
|        | symbols, which cannot be     |           | with 172, 173, 172 and 172   |                              |                  |
|        | built, since EOB occurs in   |           | leaves, N = 4,097. The       |                              |                  |
|        | one table only. Section 3.4  |           | figure from before the fold  |                              |                  |
|        | still showed the figure from |           | is marked as such.           |                              |                  |
|        | before the fold.             |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-23  | Section 3.4 said the         | Low       | The header takes bits 0 to   | Fixed                        | workload         |
|        | header's fixed fields and    |           | 129, so beat 2 is the first  |                              | (sort_cycles,    |
|        | selectors fill beats 0 and 1 |           | beat with a length field.    |                              | code_cycles)     |
|        | (130 bits), but two 64-bit   |           |                              |                              |                  |
|        | beats hold 128.              |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-24  | The scan, count pass and     | Low       | None needed. Rows 256 and    | No change                    | dir_late_ff, and |
|        | code pass address rows 0 to  |           | 257 are two 128-bit flop     |                              | EOB in every run |
|        | 257 of the table store,      |           | rows beside u_table (Design  |                              |                  |
|        | while the requirements list  |           | Specification, section 4.1), |                              |                  |
|        | a 256-row macro.             |           | a section the reader was not |                              |                  |
|        |                              |           | given.                       |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+



4 Review of release 1.1
=======================

Release 1.1 adds the blocks_folded status field by a functional ECO (Design Specification, section 16). The requirements, the changed sections of both specifications and the ECO plan were read by a reader who had no part in them, who worked cases through them against the RTL change and against L8's netlist, chain report and DEF, and synthesized the patched RTL once. The cases that held no fault were a fold whose last beat leaves during a status transfer, a core reset while the count moves or on the edge of block_done, a ring reset alone and during a transfer, two folds in consecutive blocks, the counter's wrap, the reset marker, a dropped fragment, a table limit below T_D, MERGE_WIDTH 16 and the crossing entries. The single fold register of the emitter was checked against the packer's capacity, which holds about 430 bits behind the last beat against at least 1,069 header bits of the next block. The faults found are below, each with its fix.

+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| ID     | Failing case                 | Severity  | Fix                          | Status                       | Covered by       |
+========+==============================+===========+==============================+==============================+==================+
| DR-25  | The clock rule of the ECO    | High      | A new flop takes the leaf    | Fixed                        | ECO stage, sign- |
|        | plan took the nearest leaf   |           | net of the nearest flop that |                              | off equiv and    |
|        | net of a flop's clock tree.  |           | the tree reaches from the    |                              | rtl on the ECO   |
|        | Leaves behind clock gates    |           | clock port through buffers   |                              | layout           |
|        | are part of the core_clk     |           | alone.                       |                              |                  |
|        | tree, and the intake's gated |           |                              |                              |                  |
|        | leaves cover the north band, |           |                              |                              |                  |
|        | where the new counter bits   |           |                              |                              |                  |
|        | lie. A counter bit on such a |           |                              |                              |                  |
|        | leaf is clocked only while   |           |                              |                              |                  |
|        | the intake works, so the     |           |                              |                              |                  |
|        | fold of the last block of a  |           |                              |                              |                  |
|        | stream would not be counted. |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-26  | New registers were to be     | Medium    | Registers are matched by RTL | Fixed                        | ECO derivation   |
|        | found by instance name.      |           | name without the flop-type   |                              | report           |
|        | Synthesis names              |           | suffix, and the derivation   |                              |                  |
|        | u_ring.segment[63:50] by     |           | stops unless it finds the 45 |                              |                  |
|        | their inferred flop type,    |           | new registers of section     |                              |                  |
|        | which changes when their     |           | 16.1.                        |                              |                  |
|        | synchronous clear goes, so   |           |                              |                              |                  |
|        | the rule found 59 new        |           |                              |                              |                  |
|        | registers and 14 missing     |           |                              |                              |                  |
|        | ones instead of 45 new ones, |           |                              |                              |                  |
|        | and would have added 14      |           |                              |                              |                  |
|        | duplicate segment flops.     |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-27  | Stitching each new flop near | Medium    | Each chain is allotted its   | Fixed                        | scan-sim and     |
|        | it cannot keep the chains    |           | count first, and chains 4 to |                              | chain report of  |
|        | within one flop. The 45 new  |           | 7 take their new flops by    |                              | the ECO layout   |
|        | flops lie in the north band, |           | scan connections of up to    |                              |                  |
|        | while chains 4 to 7 lie in   |           | 400 um, timed in shift mode. |                              |                  |
|        | the south half and need five |           |                              |                              |                  |
|        | or six each.                 |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-28  | The frozen placement keep    | Medium    | Those cells are listed as    | Fixed                        | frozen check of  |
|        | fails on any start cell      |           | exceptions with their        |                              | the ECO sign-off |
|        | removed, and the ECO removes |           | reason. Fillers are not      |                              |                  |
|        | the old input logic of       |           | compared, and the timing     |                              |                  |
|        | u_ring.segment[63:50].       |           | stage keeps every cell of L8 |                              |                  |
|        |                              |           | in place.                    |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-29  | The specification counted a  | Low       | The Interface Specification, | Fixed                        | ring and resets  |
|        | block on the edge of its     |           | sections 6.2 and 7, count    |                              | runs             |
|        | last beat, but block_done is |           | the block on the edge after  |                              | (blocks_folded   |
|        | registered, so the counters  |           | its last beat.               |                              | against          |
|        | move one edge later, and a   |           |                              |                              | blocks_done on   |
|        | snapshot loaded on the edge  |           |                              |                              | every snapshot)  |
|        | after the last beat does not |           |                              |                              |                  |
|        | yet show the block.          |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+
| DR-30  | A folded block was defined   | Low       | Folded is defined by the     | Fixed                        | random, directed |
|        | as one with T greater than   |           | founded table count before   |                              |                  |
|        | T_D, after the sentence that |           | the fold.                    |                              |                  |
|        | makes T the folded value, so |           |                              |                              |                  |
|        | read literally no block is   |           |                              |                              |                  |
|        | folded.                      |           |                              |                              |                  |
+--------+------------------------------+-----------+------------------------------+------------------------------+------------------+

5 Review of the 900 MHz grade
=============================

The 900 MHz grade (Design Specification, section 17) was reviewed by a reader who had no part in it and who got the requirements, both specifications and the grade's limits, and read nothing else. The cases that held no fault were the core budget at 1.111 ns (about 872 ps of logic and wire against 1,000 at 1.25 ns), the histogram read-modify-write loop (+54.3 ps at 1.111 ns in L8, an estimate), the macro address paths (+34.8 ps) and the move-to-front loop (+36.6 ps), the clock-gate enables (+214 ps or more), hold at FF, which does not depend on the period, the crossings, whose data is sampled at least two synchronizer cycles after the request under either bound, the crossing times of 16 ring_clk cycles, the 40 ns minimum reset length (about 36 core_clk edges), the edge arithmetic of section 17.4, the outline against the die limit and the leakage of sixteen copies. The faults found are below, each with its fix.

+--------+------------------------------+-----------+------------------------------+------------+------------------+
| ID     | Failing case                 | Severity  | Fix                          | Status     | Covered by       |
+========+==============================+===========+==============================+============+==================+
| DR-31  | The hold repair of section   | High      | make hold-cost is a check:   | Fixed      | make g900-hold-  |
|        | 17.3 could leave the path    |           | it fails where a hold cell   |            | cost on L10      |
|        | that sets the period padded. |           | on one of the 100 worst      |            |                  |
|        | update_lane drives one       |           | setup paths stands anywhere  |            |                  |
|        | inverter that feeds both the |           | but at its end's load pin.   |            |                  |
|        | selector (-32.0 ps at 1.111  |           | It fails L8 on hold6386 (12  |            |                  |
|        | ns in L8) and the histogram  |           | paths).                      |            |                  |
|        | write data. The first pass   |           |                              |            |                  |
|        | may place nothing there, and |           |                              |            |                  |
|        | the second pass is the       |           |                              |            |                  |
|        | release's repair, which put  |           |                              |            |                  |
|        | hold6386 (53.6 ps) on that   |           |                              |            |                  |
|        | stem in L8.                  |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-32  | A fixed guard of 150 ps is   | Medium    | The repair breaks no setup   | No change  | Stage reports of |
|        | less than a hold fix of      |           | check unless told to, and    |            | L10, make        |
|        | several buffers costs (about |           | each stage reports its setup |            | g900-hold-cost   |
|        | 70 ps each), and the second  |           | slack after hold repair      |            |                  |
|        | pass has no setup guard, so  |           | against its margin. The      |            |                  |
|        | hold repair could take setup |           | hold-cost check holds the    |            |                  |
|        | below the stage margin.      |           | routed result.               |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-33  | The grade's stage margins    | Medium    | The margins are measured     | Fixed      | make g900-stage- |
|        | rested on one layout and     |           | again on every layout of the |            | margins on L9    |
|        | were under losses measured   |           | grade against its sign-off   |            | and L10          |
|        | on the release's layouts L3  |           | run, and taken as the        |            |                  |
|        | and L4 (clock tree +66.1 ps, |           | largest loss over the        |            |                  |
|        | global route +50.4 ps).      |           | grade's layouts (L9 and L10: |            |                  |
|        |                              |           | 110, 50 and 50 ps). The      |            |                  |
|        |                              |           | release's L3 and L4 were     |            |                  |
|        |                              |           | built with other tree        |            |                  |
|        |                              |           | settings and timer.          |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-34  | Section 17.3 gave the worst  | Medium    | Section 17.3 gives at most   | Fixed      | worst run of the |
|        | case as 9,809 of 10,240      |           | 80 cycles of headroom and    |            | stand-in bench   |
|        | cycles, but 9,809 is the     |           | requires the bound of        |            | (B9, B10)        |
|        | mean of the worst-case       |           | section 3.3 to hold for any  |            |                  |
|        | stream. The bound of section |           | change. The grade has no RTL |            |                  |
|        | 3.3 is 10,160 cycles, or     |           | change.                      |            |                  |
|        | 10,240 if F is 80 cycles     |           |                              |            |                  |
|        | larger, so one added stage   |           |                              |            |                  |
|        | can break the locked bound.  |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-35  | Section 17.2 and the         | Low       | Section 17.2 gives both      | Fixed      | slack check of   |
|        | Interface Specification gave |           | periods' figures, and the    |            | F15 (port paths) |
|        | 800 MHz figures: port paths  |           | Interface Specification has  |            |                  |
|        | +178 ps (+39 ps at 1.111     |           | a section for the grade.     |            |                  |
|        | ns), 770 and 660 ps inside   |           |                              |            |                  |
|        | the block (631 and 521 ps),  |           |                              |            |                  |
|        | 31 synchronizer edges (35)   |           |                              |            |                  |
|        | and 3.75 ns (3.33 ns).       |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-36  | The placement and global-    | Low       | Placement at least -55 ps    | Fixed      | place and route  |
|        | route gates of section 17.3  |           | and global route at least    |            | reports of L10,  |
|        | were not defined against the |           | -30 ps, both without the     |            | make             |
|        | stage margin, and the 25 ps  |           | stage margin, and the        |            | g900-correlation |
|        | correlation target was not   |           | correlation targets apply to |            |                  |
|        | carried to the grade.        |           | the grade's own global       |            |                  |
|        |                              |           | route.                       |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-37  | Section 6.4 said the clocks  | Low       | Section 6.4 states which     | Fixed      | Run T11: 69      |
|        | are timed as asynchronous    |           | paths between the clocks are |            | core_clk to      |
|        | groups, which would not      |           | bounded in each grade. Every |            | ring_clk and 18  |
|        | allow the -648 ps scan path  |           | path between the clocks of   |            | ring_clk to      |
|        | of section 17.4, and any     |           | the grade lies under an      |            | core_clk ends on |
|        | path between the clocks      |           | exception.                   |            | L10, all under   |
|        | without an exception is      |           |                              |            | max-delay        |
|        | timed against edges 1 ps     |           |                              |            | exceptions, no   |
|        | apart.                       |           |                              |            | hold check;      |
|        |                              |           |                              |            | sign-off's       |
|        |                              |           |                              |            | crossings and    |
|        |                              |           |                              |            | exceptions       |
|        |                              |           |                              |            | checks           |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-38  | Some figures of section 17   | Low       | Each figure names its run or | Fixed      | vt share check   |
|        | named no run: the SLVT       |           | was taken out, and the macro |            | of L10           |
|        | share, the leakage at SS and |           | margin is marked as an       |            |                  |
|        | the macro margin, which is   |           | estimate with the access     |            |                  |
|        | an estimate on typical       |           | time at which it fails.      |            |                  |
|        | views.                       |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+

6 Review of the compact variant
===============================

The compact variant (Design Specification, section 18) was reviewed by a reader who had no part in it and who got the requirements, the specification, the variant's limits and its floorplan, grid and pin scripts, and ran nothing. The cases that held no fault were the outline arithmetic (42,291 um2 of core, 197.424 um of width on the 0.432 um grid, a die of 44,013 um2, aspect 1.083), the north band (2,134 um2 of cells and taps on about 4,100 um2 of rows, with some 1,300 um2 more above the symbol buffers), the west pins, which keep their places, the port budgets (770 ps inside the block for an input path, 660 ps for an output path, and at least 177.9 ps of slack on L8's port paths), hold at FF and setup at SS in the unchanged centre channel and loops, the scan chains (1,374 or 1,375 flops by construction) and the power goal, which has no margin over release 1.1 and which only the cells' 8 mW or so can move. The faults found are below, each with its fix.

+--------+------------------------------+-----------+------------------------------+------------+------------------+
| ID     | Failing case                 | Severity  | Fix                          | Status     | Covered by       |
+========+==============================+===========+==============================+============+==================+
| DR-39  | Section 18.5 centred each    | High      | The pins keep L8's pattern,  | Fixed      | make             |
|        | stream pin group on its      |           | moved west as one by 25.92   |            | cmp-layout-check |
|        | share of the narrower width, |           | um, twelve steps of the 2.16 |            | (north pins      |
|        | so the intake and output     |           | um strap pitch. The layout   |            | moved -25.920    |
|        | groups started 68.5 um apart |           | check compares every pin     |            | um, west pins    |
|        | against 85.0 um on L8. A     |           | with L8's floorplan and      |            | 0); seen to fail |
|        | stream switch made for       |           | fails unless each edge's     |            | on one pin moved |
|        | release 1.0 could meet one   |           | pins keep their layer and    |            | by 0.048 um      |
|        | group but not both, 16.5 um  |           | moved as one by whole 2.16   |            |                  |
|        | off on the other. The frozen |           | um steps.                    |            |                  |
|        | check keeps only ports and   |           |                              |            |                  |
|        | order, so nothing checked    |           |                              |            |                  |
|        | the pattern.                 |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-40  | With the centred groups,     | Low       | Removed by the fix of DR-39, | Fixed      | make             |
|        | in_valid and every third     |           | since a move of whole strap  |            | cmp-layout-check |
|        | intake pin lay over an M5    |           | pitches keeps L8's phase.    |            |                  |
|        | strap, so 16 pins would need |           |                              |            |                  |
|        | a jog in the margin. On L8   |           |                              |            |                  |
|        | no pin lies over a strap.    |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-41  | Section 18 kept every other  | Medium    | Section 18.1 replaces the    | Fixed      | make             |
|        | limit of the 800 MHz block,  |           | 52% by 65% of the placed     |            | cmp-layout-check |
|        | which includes the starting  |           | area, 61.9% at the           |            | (placed 65.2%)   |
|        | utilization of 52%. The      |           | floorplan. The layout check  |            |                  |
|        | variant starts at 61.9%, and |           | takes the target and the     |            |                  |
|        | 52% would need a 50,227 um2  |           | stage it applies to from the |            |                  |
|        | core, which does not fit the |           | variant.                     |            |                  |
|        | 44,100 um2 die.              |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-42  | Section 18 did not say which | Medium    | Section 18.1 states that the | Fixed      | sign-off's       |
|        | RTL the variant builds. Read |           | variant synthesizes release  |            | bench, rtl and   |
|        | literally, the release flow  |           | 1.1's RTL, the ECO patch     |            | equiv checks on  |
|        | synthesizes release 1.0's    |           | applied to a copy, as the    |            | the variant;     |
|        | RTL, without blocks_folded.  |           | grade does.                  |            | make             |
|        |                              |           |                              |            | cmp-equiv-final  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-43  | Section 18.6 scaled the IR   | Low       | Section 18.6 scales by the   | Fixed      | sign-off's ir    |
|        | drop by the ratio of the     |           | cell density and gives about |            | check on the     |
|        | cores (1.20). Most of the    |           | 0.4% as an estimate.         |            | variant          |
|        | drop lies along the M1 and   |           |                              |            |                  |
|        | M2 rails, which follow the   |           |                              |            |                  |
|        | density of the cells on      |           |                              |            |                  |
|        | their rows, 1.36 times       |           |                              |            |                  |
|        | higher.                      |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-44  | Section 18.4 counted 64      | Low       | Section 18.4 uses 54 tracks  | Fixed      | Run U2, wires    |
|        | vertical tracks a micron.    |           | a micron, 52% for the centre |            | across each      |
|        | The straps take about 15% of |           | channel at the histogram     |            | channel on the   |
|        | M5 and 23% of M7, and the    |           | level and 45% for the table  |            | variant's        |
|        | via stack pads about 13% of  |           | channel.                     |            | detailed routes  |
|        | M3, which leaves about 54.   |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-45  | Section 18.4 gave the symbol | Low       | Section 18.4 gives 1.9 um,   | Fixed      | make cmp-layout- |
|        | buffer channels about 4 um   |           | about 670 um2 of room along  |            | check,           |
|        | of full-density rows, but    |           | a buffer against some 55 um2 |            | sign-off's       |
|        | the halos on both sides and  |           | of port registers and hold   |            | placement check  |
|        | the hold strip leave about   |           | buffers.                     |            |                  |
|        | 1.9 um of 10.5 um.           |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+
| DR-46  | Section 9 gave u_leaf above  | Low       | Section 9 and section 18.3   | Fixed      | make             |
|        | u_pkg0 and u_merge in        |           | give the placement that the  |            | cmp-layout-check |
|        | orientation N, but the       |           | settings build. The layout   |            |                  |
|        | settings place u_pkg0 above  |           | check holds each macro's     |            |                  |
|        | u_leaf and u_merge in FN,    |           | orientation against the mean |            |                  |
|        | with its pins east, away     |           | position of its logic.       |            |                  |
|        | from the centre channel that |           |                              |            |                  |
|        | section 18.3 said every      |           |                              |            |                  |
|        | sorter memory faces.         |           |                              |            |                  |
+--------+------------------------------+-----------+------------------------------+------------+------------------+


7 Review of the low-power variant
=================================

The low-power variant (Design Specification, section 19) was reviewed by a reader who had no part in it and who got the requirements, the specification with its power plan, the interface specification, the variant's RTL patch, flow settings and duty check, and the reports of layout L19 and its sign-off run F26, and ran no layout or sign-off. The cases that held no fault were the enable's setup at SS (238 to 873 ps of slack on L19, the histogram loop with 229 ps on one gated clock), the symbol buffers' bank change, whose enables and read bank register are unchanged, a read used after ce falls, the first access after each reset, scan shift and capture with the gates open, insertion and hold at the macro pins (memory clock pins at 249.6 to 281.5 ps against registers at 255.6 to 273.6 ps at SS, 25.9 ps of hold at FF), the power check's activity on the gated nets, which toggle exactly at each memory's duty, and the arithmetic of sections 19.2 and 19.3. The faults found are below, each with its fix.

+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| ID     | Failing case                   | Severity  | Fix                          | Status   | Covered by       |
+========+================================+===========+==============================+==========+==================+
| DR-47  | Nothing bounded how often each | Medium    | make lp-clock-duty holds     | Fixed    | make lp-clock-   |
|        | memory's ce is high. A mutant  |           | each macro's clock duty on   |          | duty, make lp-   |
|        | that ties symbol_position[0]   |           | the workload run to its      |          | clock-duty-      |
|        | high in the counter's read     |           | measured share plus one      |          | mutant           |
|        | enable of u_hist1 passes the   |           | percentage point, and the    |          |                  |
|        | locked bench, make lp-clock-   |           | mutant target runs this      |          |                  |
|        | duty and the power goal. It    |           | read-enable mutant and       |          |                  |
|        | raises u_hist1's clock duty    |           | expects u_hist1 flagged. A   |          |                  |
|        | from 49.18% to 52.96% on the   |           | mutant that adds less than   |          |                  |
|        | workload, about 0.08 mW, since |           | one point of duty still      |          |                  |
|        | u_hist1 is written in most of  |           | passes.                      |          |                  |
|        | the cycles in which the mutant |           |                              |          |                  |
|        | adds a read.                   |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-48  | The own mutant target tied the | Low       | One enable-held-high mutant  | Fixed    | make lp-clock-   |
|        | enable high in one of the five |           | per wrapper module, each     |          | duty-mutant      |
|        | wrapper modules, so a monitor  |           | expected to be flagged at    |          |                  |
|        | bound to the wrong port of     |           | exactly its instances.       |          |                  |
|        | another module would go        |           |                              |          |                  |
|        | unseen.                        |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-49  | Section 19.3 put measure 2 at  | Low       | Sections 19.3 and 19.5 give  | Fixed    | Run Q2           |
|        | about 2.3 mW on banks holding  |           | 2.0 and 1.8 mW. The ranking  |          |                  |
|        | 2.5 mW. The banks of the table |           | and the decision stand.      |          |                  |
|        | that take a new value in under |           |                              |          |                  |
|        | 5% of the cycles hold 2.03 mW, |           |                              |          |                  |
|        | which gives about 1.8 mW at a  |           |                              |          |                  |
|        | clock duty of 10%.             |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-50  | Section 19.6 gave the upper    | Low       | Section 19.6 states both     | Fixed    | Runs T16, Q2     |
|        | tree as 0.38 mW where the      |           | bases: 0.38 mW for the cells |          |                  |
|        | table of section 19.2 gives    |           | that drive upper nets with   |          |                  |
|        | 0.318 mW for the same run.     |           | the five gates in (run T16), |          |                  |
|        |                                |           | 0.32 mW for the root and     |          |                  |
|        |                                |           | upper buffers alone.         |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-51  | Section 19.7 quoted the cells' | Low       | Each figure names its        | Fixed    | Runs F26, Q3     |
|        | leakage by the flow's figure   |           | source. The flow's leakage   |          |                  |
|        | and section 19.3 by sign-      |           | is scaled to sign-off's      |          |                  |
|        | off's, and the flow's reads    |           | basis for the estimate of    |          |                  |
|        | about 17% low (0.095 against   |           | L20, and the gate slew is    |          |                  |
|        | 0.114 mW on L19). Hold cell    |           | the final layout's, 83.9 ps  |          |                  |
|        | counts and the gate's output   |           | at SS.                       |          |                  |
|        | slew were quoted from the      |           |                              |          |                  |
|        | flow's count and the tree      |           |                              |          |                  |
|        | stage.                         |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-52  | L17 to L20, F26 and T16 had no | Low       | runs/lp.rst records them,    | Fixed    | runs/lp.rst      |
|        | run record, and L20's figures  |           | and the layout is rebuilt    |          |                  |
|        | came from a scratch build.     |           | from the committed settings  |          |                  |
|        |                                |           | by make signoff.             |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-53  | The whole saving of measure 1  | Low       | Sections 19.1 and 19.3 state | Stated   | Run Q2           |
|        | rests on the macros' typical   |           | that the saving is an        |          |                  |
|        | Liberty, which charges 1.345   |           | estimate on this model.      |          |                  |
|        | pJ on every clock edge         |           |                              |          |                  |
|        | whatever ce_in is. A compiled  |           |                              |          |                  |
|        | SRAM draws little clock energy |           |                              |          |                  |
|        | while its enable is low.       |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-54  | A stuck-at-0 fault on a macro  | Low       | None in release 1.4, which   | Listed   | Section 19.4     |
|        | gate's enable cannot be seen   |           | keeps release 1.0's practice |          |                  |
|        | by scan, since scan_mode opens |           | of scan_mode as the test     |          |                  |
|        | every gate in shift and        |           | enable. Section 19.4 states  |          |                  |
|        | capture, while the macro then  |           | the loss of coverage.        |          |                  |
|        | gets no clock in functional    |           |                              |          |                  |
|        | operation.                     |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+
| DR-55  | Section 19.2 said the intake   | Low       | Wording fixed.               | Fixed    | Run Q2           |
|        | writes a symbol buffer at one  |           |                              |          |                  |
|        | symbol a cycle. It writes one  |           |                              |          |                  |
|        | word of four symbols, which    |           |                              |          |                  |
|        | the duties of 12.2% and 10.4%  |           |                              |          |                  |
|        | fit.                           |           |                              |          |                  |
+--------+--------------------------------+-----------+------------------------------+----------+------------------+


8 Review of the spare cell plan
===============================

The spare cells and the metal-only change procedure (Design Specification, section 20) were reviewed by a reader who had no part in them, from the requirements, the specification, the variant's scripts, settings, constraints and sign-off configurations, the results of layouts L22 and L20, the rehearsal change on L22 and sign-off run F34 of L22, which was still running. No layout or sign-off was run. The cases that held no fault were the spare registers in shift and capture (D, SE and SI on tie cells, the clock pin on the core_clk tree, at 157 to 170 ps at FF in run F34 against 154 to 175 ps for the other registers), the eight chains of 1,374 or 1,375 flops with no spare in any, the tie nets (195 with 16 loads and 65 with one), equivalence of the final netlist with the RTL, the four-state reset run, the base layers of the rehearsal change, whose final DEF holds every component of L22 in place, and the arithmetic of the tables of sections 20.2 and 20.3 apart from leakage. The loops of section 7 held as well. Eight clusters stand in the region of the merge streams and 16 in that of the recency list, and the worst setup slack of each loop at SS changed by -3.5 to +19.7 ps from run F32 to run F34. The faults found are below, each with its fix and the status of the fix.

+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| ID     | Failing case                   | Severity  | Fix                          | Status         | Covered by         |
+========+================================+===========+==============================+================+====================+
| DR-56  | A configuration bit of section | Medium    | Two HB4xp67 at RVT (40 to 49 | Fixed in L23   | The spare report   |
|        | 20.2 runs from a new shadow    |           | ps at FF, 0.10 um2 each) in  |                | counts two HB4xp67 |
|        | register on ring_clk to a new  |           | every cluster, and the hold  |                | in each cluster.   |
|        | core_config register on        |           | cells in the row of section  |                | No change with a   |
|        | core_clk. Shift mode times the |           | 20.2 for a configuration     |                | crossing has been  |
|        | two clocks as one, and at FF   |           | bit.                         |                | run.               |
|        | their sinks see about 38 ps    |           |                              |                |                    |
|        | and 154 to 175 ps of insertion |           |                              |                |                    |
|        | (run F34). Each of the 13      |           |                              |                |                    |
|        | core_config bits of L22        |           |                              |                |                    |
|        | carries three or four HB3xp67  |           |                              |                |                    |
|        | or HB4xp67 cells and keeps 31  |           |                              |                |                    |
|        | to 53 ps of hold slack, so a   |           |                              |                |                    |
|        | new bit misses by about 90 to  |           |                              |                |                    |
|        | 100 ps. An HB1xp67 at RVT      |           |                              |                |                    |
|        | gives 15 to 18 ps at FF, so    |           |                              |                |                    |
|        | the bit needs six or seven,    |           |                              |                |                    |
|        | the hold buffers of the three  |           |                              |                |                    |
|        | or four clusters nearest the   |           |                              |                |                    |
|        | ring domain.                   |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-57  | A taken spare keeps its name,  | Medium    | The change folder holds      | Fixed in the   | None. The          |
|        | since the change stage and     |           | constraints and crossing     | procedure, not | rehearsal change   |
|        | sign-off's base-layer check    |           | entries that name the taken  | run            | has no crossing    |
|        | match cells by name. The       |           | spares, the change's sign-   |                | register.          |
|        | functional constraints bound   |           | off configuration reads      |                |                    |
|        | the ring_clk to core_clk paths |           | both, and section 20.4 lists |                |                    |
|        | and waive their hold only from |           | the step.                    |                |                    |
|        | u_ring.shadow_config* and      |           |                              |                |                    |
|        | u_ring.status_snapshot*, and   |           |                              |                |                    |
|        | the sign-off configuration     |           |                              |                |                    |
|        | lists the crossings by the     |           |                              |                |                    |
|        | same names. A configuration or |           |                              |                |                    |
|        | status bit built of            |           |                              |                |                    |
|        | spare_cNN_reg_K registers      |           |                              |                |                    |
|        | therefore gets no bound, a     |           |                              |                |                    |
|        | hold check in functional mode  |           |                              |                |                    |
|        | and a crossing that no entry   |           |                              |                |                    |
|        | names. Section 20.4 has no     |           |                              |                |                    |
|        | step for constraints.          |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-58  | The spare report measures      | Low       | The report measures as the   | Bound added;   | make spare-report, |
|        | reach in a straight line from  |           | stage takes, to the nearest  | the channel    | which fails above  |
|        | a cell's centre to a cluster's |           | spare of each kind. A square | beside u_table | 40 um (32.3 um on  |
|        | box, 12.8 um for registers.    |           | whose rows are free in front | stays without  | L23)               |
|        | The change stage takes spares  |           | of a macro's pin edge takes  | a cluster,     |                    |
|        | by Manhattan distance between  |           | a column whatever its logic, | listed         |                    |
|        | centres, and the farthest      |           | which adds the four squares  |                |                    |
|        | register of each unit of L22   |           | of the symbol buffer         |                |                    |
|        | lies 8.9 to 19.8 um            |           | channels beside u_table and  |                |                    |
|        | (u_selector.blk_select[89])    |           | u_hist0. make spare-report   |                |                    |
|        | from a spare SDFHx1. A square  |           | passes a reach bound.        |                |                    |
|        | without logic after the first  |           |                              |                |                    |
|        | global placement gets no       |           |                              |                |                    |
|        | cluster, but later stages fill |           |                              |                |                    |
|        | some. The east symbol buffer   |           |                              |                |                    |
|        | channel beside u_table had no  |           |                              |                |                    |
|        | cell after placement and now   |           |                              |                |                    |
|        | holds ten hold buffers at the  |           |                              |                |                    |
|        | pins of u_symbuf1 and its      |           |                              |                |                    |
|        | clock gate, 18 to 32 um from a |           |                              |                |                    |
|        | cluster and 23 to 40 um from a |           |                              |                |                    |
|        | spare hold buffer, although    |           |                              |                |                    |
|        | its free strip of 1.84 um      |           |                              |                |                    |
|        | takes the 1.67 um column. Four |           |                              |                |                    |
|        | cells beside u_hist0 lie 24 to |           |                              |                |                    |
|        | 29 um from a cluster. make     |           |                              |                |                    |
|        | spare-report sets no bound, so |           |                              |                |                    |
|        | it passes.                     |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-59  | Section 20.2 counts 20         | Low       | Section 20.2 gives the count | Fixed in       | make spare-report  |
|        | clusters and 80 registers in   |           | within the band and the      | section 20.2   | (cluster places)   |
|        | the north band, which it       |           | distance that a change of    |                |                    |
|        | bounds at y = 194.16 um. On    |           | this size reaches.           |                |                    |
|        | L22 only 14 clusters (56       |           |                              |                |                    |
|        | registers) lie above it, and   |           |                              |                |                    |
|        | the other six stand at y = 192 |           |                              |                |                    |
|        | um. Taken nearest first from   |           |                              |                |                    |
|        | the registers of u_ring, the   |           |                              |                |                    |
|        | 45 registers of release 1.1's  |           |                              |                |                    |
|        | change would come from 12      |           |                              |                |                    |
|        | clusters, two of them at y =   |           |                              |                |                    |
|        | 172 um, up to 84.5 um away.    |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-60  | Section 20.3 takes each cell's | Low       | Section 20.3 takes the VDD   | Fixed in       | Sign-off power     |
|        | leakage as the mean of all its |           | groups and quotes F34. The   | section 20.3   | check of L23       |
|        | Liberty leakage groups, and    |           | decision stands, since L22   |                | (spare cells and   |
|        | every state has a group of     |           | leaks 1.2211 mW against 1.24 |                | ties by instance)  |
|        | zero at VSS, so each figure is |           | mW.                          |                |                    |
|        | half the VDD mean. A cluster   |           |                              |                |                    |
|        | leaks 4.8 nW (4.6 nW in its    |           |                              |                |                    |
|        | tied state), not 2.42 nW, and  |           |                              |                |                    |
|        | 26 nW built of LVT, not 13.1   |           |                              |                |                    |
|        | nW. Sign-off's power check of  |           |                              |                |                    |
|        | L22 gives the 1,690 spare and  |           |                              |                |                    |
|        | tie cells 0.295 uW (run F34),  |           |                              |                |                    |
|        | 1.5% of the 19.4 uW left,      |           |                              |                |                    |
|        | where section 20.3 says under  |           |                              |                |                    |
|        | 1%.                            |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-61  | Section 20.3 puts the clock    | Low       | Section 20.3 adds the tree's | Fixed in       | Sign-off power     |
|        | cost of the spares at their    |           | share and quotes F34.        | section 20.3   | check of L23       |
|        | clock pins alone, 0.25 mW. In  |           |                              | and the run    | against F32        |
|        | run F34 the spare registers    |           |                              | record         |                    |
|        | draw 0.251 mW, and the clock   |           |                              |                |                    |
|        | tree, which drives 260 more    |           |                              |                |                    |
|        | sinks, draws 2.768 mW against  |           |                              |                |                    |
|        | 2.651 mW in run F32. The       |           |                              |                |                    |
|        | workload power is 38.88 mW     |           |                              |                |                    |
|        | against 38.50 mW, 0.62 mW      |           |                              |                |                    |
|        | under the limit of 39.5 mW.    |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-62  | Section 20.4 says that a new   | Low       | Section 20.4 gives both      | Fixed in the   | Sign-off           |
|        | core_clk register needs no     |           | ways, with a timing check of | procedure, not | equivalence of a   |
|        | clock wiring. In L22, 5,303 of |           | a moved clock pin as for     | run            | change. None yet.  |
|        | the 10,996 registers are       |           | ring_clk.                    |                |                    |
|        | clocked through the five unit  |           |                              |                |                    |
|        | gates (2,487 of u_sorter, the  |           |                              |                |                    |
|        | 2,048 recency flops, 512       |           |                              |                |                    |
|        | counter flags and 256 selector |           |                              |                |                    |
|        | sums), while every spare       |           |                              |                |                    |
|        | register hangs on the ungated  |           |                              |                |                    |
|        | tree. A register added to one  |           |                              |                |                    |
|        | of these banks takes a new     |           |                              |                |                    |
|        | value while its gate is off,   |           |                              |                |                    |
|        | unless its load enable takes   |           |                              |                |                    |
|        | the gate's enable or its clock |           |                              |                |                    |
|        | pin moves to the gated leaf,   |           |                              |                |                    |
|        | whose insertion differs.       |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+
| DR-63  | The layout check takes every   | Low       | The check takes a register   | Fixed          | The routed layout  |
|        | scan flop whose SE and SI are  |           | for a spare only by its      |                | check, seen to     |
|        | on tie cells for a spare and   |           | cluster name and its tied SE |                | fail on a copy of  |
|        | leaves it out of the chain     |           | and SI, and fails any other  |                | L22's DEF with one |
|        | checks. A register of the      |           | register with tied scan pins |                | spare register     |
|        | design left out of its chain   |           | as missing from its chain.   |                | renamed (run       |
|        | with SE and SI tied passes,    |           | The spare report holds each  |                | record of the      |
|        | counted among the spare        |           | cluster's count of each kind |                | spare variant,     |
|        | registers, whose count (260 on |           | to the settings.             |                | section 5)         |
|        | L22) is held to nothing.       |           |                              |                |                    |
+--------+--------------------------------+-----------+------------------------------+----------------+--------------------+

9 Review of release 1.6
=======================

Release 1.6 (Design Specification, section 21, with section 20 for the spare plan and the metal-only procedure, and Interface Specification, sections 6, 7 and 8.2) was reviewed by a reader who had no part in it, from the change's RTL, model, case and bench patches, its register pairs and routing settings, its sign-off configuration, the mapping script and the stage, their results on run K13, L23's final netlist and DEF, and the synthesis of the patched RTL. No layout, sign-off run or build target was run for the review. Read-only scripts compared the next state of each of the 10,996 registers of the changed netlist with the patched synthesis by random simulation (256 vectors, last_beats[15:11] standing for blocks_expanded[4:0]) and found no difference, while L23 differs from the same synthesis in exactly those five registers. The five counter bits were compared exhaustively over their 19 to 23 inputs, and the wires and vias of M5 to M9 and V4 to V8, special nets included, were compared between the two final DEFs, with no difference. These cases held no fault: blocks of 512 and 513 beats, the 32nd and 33rd expanded block, a block whose block_done meets the edge on which the core reset rises or the edge after (the counter shares the process and reset of blocks_done), a snapshot on the counting edge, a dropped fragment, which raises no block_done, and the worst-case block of 1,060 beats in 11 bits. The five registers taken over keep their names, scan pins, chain order and ungated clock leaf, so shift is unchanged and capture takes the new logic, and the snapshot reads them exactly as the patched synthesis reads blocks_expanded. Hold at FF held in the stage's timing (+77.8 ps through the taken spares). The settings, the stage and the sign-off configuration agree on the held layers, and a swap of two register pairs is rejected by the mapping script. The faults found are below, each with its fix and the status of the fix.

+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| ID      | Failing case                                 | Severity | Fix                                  | Status     | Covered by         |
+=========+==============================================+==========+======================================+============+====================+
| DR-64   | make spare-eco1-signoff runs the change's    | Medium   | The layout check reads the spare     | Fixed      | F45's own checks:  |
|         | own checks. The layout check was given       |          | layout's set-up, and spare-          |            | layout check       |
|         | --tech build/spare_eco1/tech, a folder that  |          | eco1-equiv-final proves the final    |            | passed,            |
|         | no target builds, and the equivalence of the |          | netlist against the patched RTL with |            | equivalence 1,758  |
|         | final netlist expanded the spare variant's   |          | the patched synthesis as its         |            | of 1,758 points;   |
|         | variables again, so it resynthesized release |          | reference, the five taken-over       |            | the same           |
|         | 1.5's RTL and compared it with the patched   |          | registers under the RTL's names.     |            | equivalence failed |
|         | synthesis. Both failed whatever the layout,  |          |                                      |            | on L23's netlist   |
|         | and the project's own proof of the changed   |          |                                      |            |                    |
|         | netlist against the release 1.6 RTL never    |          |                                      |            |                    |
|         | ran.                                         |          |                                      |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| DR-65   | Firmware written for releases 1.0 to 1.5     | Medium   | Sections 21.1 of the Design          | Fixed in   | None: the bench    |
|         | reads last_beats in bits 31:16. On release   |          | Specification and 17 of the          | the        | reads bits 26:16   |
|         | 1.6, after one expanded block of 600 beats,  |          | Integration Notes say that firmware  | documents  | alone              |
|         | it reads 2,048 + 600 = 2,648 beats, above    |          | must mask last_beats to bits 26:16   |            |                    |
|         | the 1,060 that any block can take, and after |          | before it reads a release 1.6        |            |                    |
|         | 31 expanded blocks up to 64,548.             |          | encoder. Hiding the field behind a   |            |                    |
|         |                                              |          | configuration bit was not taken,     |            |                    |
|         |                                              |          | since the change request fixes the   |            |                    |
|         |                                              |          | field, and the bit would add a       |            |                    |
|         |                                              |          | crossing from ring_clk in spares.    |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| DR-66   | New firmware on a release 1.5 encoder that   | Low      | The Interface Specification, section | Fixed in   | None               |
|         | has sent 100 blocks of random data reads 0   |          | 6.2, and the Integration Notes,      | the        |                    |
|         | in bits 31:27. The segment carries no        |          | section 17, say that firmware learns | documents  |                    |
|         | release number, and a release 1.6 encoder    |          | the release from the chip it is      |            |                    |
|         | reads the same 0 until its first expanded    |          | built for and treats bits 31:27 of   |            |                    |
|         | block, so the ring cannot tell the two       |          | an earlier release as absent, not as |            |                    |
|         | apart.                                       |          | zero.                                |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| DR-67   | spare_map.py joins each input of the cone to | Medium   | Before routing,                      | Fixed      | V1 (1,758 of 1,758 |
|         | the layout's register output or named net of |          | scripts/spare_edit_netlist.py        |            | points), V2 (a     |
|         | the same name and checks only which          |          | applies the edit to L23's netlist,   |            | swapped join       |
|         | registers read the taken-over registers,     |          | and make spare-eco1-equiv-edit       |            | fails)             |
|         | never the logic behind a name. A patched     |          | proves that netlist equal to the     |            |                    |
|         | synthesis that stores block_beats[9]         |          | patched RTL. The stage waits for the |            |                    |
|         | inverted, an equivalent netlist, passes the  |          | proof, so a wrong join fails before  |            |                    |
|         | cone phase, and its cone on L23's QN of      |          | the route.                           |            |                    |
|         | block_beats[9] counts a 17-beat block as     |          |                                      |            |                    |
|         | expanded and misses a 513-beat block. The    |          |                                      |            |                    |
|         | stage checks no function, so only the        |          |                                      |            |                    |
|         | equivalence after routing catches it.        |          |                                      |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| DR-68   | Section 21.7 said that a further change in   | Low      | Both statements corrected. A second  | Fixed in   | Spare report of    |
|         | the north-west corner has no AOI21 within 77 |          | AOI21 per cluster is left to a rerun | the        | the changed layout |
|         | um, but the AOI21 of clusters c40 and c41    |          | of the mapping on a layout with that | documents  | (free AOI21 by     |
|         | stay free at about 41 and 49 um. Section     |          | content.                             |            | cluster)           |
|         | 21.3 said that two AOI21 per cluster would   |          |                                      |            |                    |
|         | have kept the eight within the four clusters |          |                                      |            |                    |
|         | inside 29 um, but the gates are pulled east  |          |                                      |            |                    |
|         | by block_done's register at (131.7, 204.3)   |          |                                      |            |                    |
|         | um and the reset net's cells at about (89,   |          |                                      |            |                    |
|         | 202) um.                                     |          |                                      |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
| DR-69   | The Interface Specification said that a read | Low      | Section 6.2 gives at most 20 blocks  | Fixed in   | None               |
|         | every 100 us sees at most 19 new blocks.     |          | taken in and at most the two in the  | the        |                    |
|         | Twenty blocks 4,096 cycles apart end within  |          | symbol buffers, so at most 22, below | documents  |                    |
|         | 97.3 us, and blocks already in the encoder   |          | 32.                                  |            |                    |
|         | can end closer together.                     |          |                                      |            |                    |
+---------+----------------------------------------------+----------+--------------------------------------+------------+--------------------+
