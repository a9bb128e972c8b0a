..
   ==================================================================
   grade_900.rst : runs of the 900 MHz grade, S9 to F15 and T9 to T12
   ==================================================================

=====================================================
Runs S9 to F15 and T9 to T12: the 900 MHz speed grade
=====================================================

The 900 MHz grade is release 1.1's RTL implemented again with core_clk at 1.111 ns in the outline and behind the pins of layout L8 (Design Specification, section 17). Each run below was made with ``make g900-NAME`` in the working tree, between commits 878c1b7 and 058461b, with the place-and-route stages on 8 threads, except C1.

1 Runs
======

The runs are listed below in the order they were made.

+-------+------------------------------------------------+----------------------------------------------+
| Run   | What was run                                   | Result                                       |
+=======+================================================+==============================================+
| T9    | Every func setup endpoint of L8 (F12) and K2   | +107.02 and +107.21 ps against sign-off's    |
|       | (F13) at SS, flow's timer with gate inputs one | +106.98 and +107.17 ps; 9 and 10 ends short  |
|       | by one, sign-off's extraction                  | at 1.111 ns (section 17.2 of the             |
|       |                                                | specification)                               |
+-------+------------------------------------------------+----------------------------------------------+
| S9    | Synthesis of release 1.1's RTL at 1.111 ns,    | 60,874 cells, 13.2% SLVT, 7,450 um2          |
|       | margin 150 ps                                  |                                              |
+-------+------------------------------------------------+----------------------------------------------+
| P4    | First placement, constraints without the scan  | -648.0 ps on scan_in[1] to a ring_clk flop;  |
|       | crossing bounds                                | stopped                                      |
+-------+------------------------------------------------+----------------------------------------------+
| L9    | Layout with the release's margins and hold     | Placement +129.5, tree +76.2, global route   |
|       | repair, timer aligned                          | +77.6, final +96.1 ps                        |
+-------+------------------------------------------------+----------------------------------------------+
| F14   | Whole sign-off command on L9                   | 25 checks passed; bench, coverage, mutants   |
|       |                                                | and gatesim failed on the locked bench's     |
|       |                                                | mixed run; setup +115.1, hold +10.6 ps       |
+-------+------------------------------------------------+----------------------------------------------+
| B9    | make g900-stand-in: lock, design, bench,       | Every run passes; 98.6% lines, 98.3%         |
|       | coverage and mutants with the stand-in bench   | branches, mutants 30/30 and 19/20            |
+-------+------------------------------------------------+----------------------------------------------+
| M5    | make g900-stage-margins, L9 against F14        | Largest losses 108.1, 48.6, 34.2 and 5.4 ps  |
+-------+------------------------------------------------+----------------------------------------------+
| L10   | Two-pass hold repair guarded at 150 ps,        | Placement +129.2, tree +64.0, global route   |
|       | margins 150/110/50/40                          | +80.3, final +107.7 ps                       |
+-------+------------------------------------------------+----------------------------------------------+
| C1    | make layout and make eco-layout-all of release | L8 and K2 final DEFs byte for byte those of  |
|       | 1.0 and 1.1 in a clean worktree of commit      | F12 and F13                                  |
|       | 9975ba3                                        |                                              |
+-------+------------------------------------------------+----------------------------------------------+
| F15   | Whole sign-off command on L10 with --record    | SIGNOFF OPEN: 25 checks passed, the four     |
|       |                                                | open items listed; setup +107.9, hold +10.9  |
|       |                                                | ps                                           |
+-------+------------------------------------------------+----------------------------------------------+
| M6    | make g900-stage-margins, L10 against F15       | Largest losses 108.2, 33.6, 41.8 and 1.6 ps  |
+-------+------------------------------------------------+----------------------------------------------+
| T10   | L10 on F15's SS extraction, flow's timer       | Worst slack 0 at 1,003.3 ps                  |
|       | aligned, core_clk at 995 to 1,010 ps           |                                              |
+-------+------------------------------------------------+----------------------------------------------+
| T11   | Every path between core_clk and ring_clk on    | 69 and 18 ends, all under max-delay          |
|       | L10, F15's extraction                          | exceptions, no hold check                    |
+-------+------------------------------------------------+----------------------------------------------+
| T12   | in_ready on L10 in the flow's timer and in     | +170.4 against +198.7 ps, from the reference |
|       | sign-off's, F15's extraction                   | register of the output delay                 |
+-------+------------------------------------------------+----------------------------------------------+
| L10   | Rebuilt with the global-route margin of 50 ps  | Final DEF byte for byte that of L10          |
+-------+------------------------------------------------+----------------------------------------------+
| B11   | make g900-stand-in-gatesim: the stand-in bench | 22 of 22 gatesim items pass                  |
|       | on L10's synthesized and final netlists        |                                              |
+-------+------------------------------------------------+----------------------------------------------+

2 Scan paths between the clocks (P4)
====================================

The first placement of the grade showed one path at -648 ps::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_ring.shadow_config[2]$_DFFE_PP_ (clocked by ring_clk)
    9999.00 9999.00   clock core_clk (rise edge)
     555.00 10554.00 ^ input external delay
    10000.00 10000.00 clock ring_clk (rise edge)
          -648.01   slack (VIOLATED)
    [WARNING STA-1010] clocks core_clk and ring_clk have no common period in reach.

At 1,250 ps the two clocks share an edge every 10 ns, and a scan input into a ring_clk flop was timed against a whole core_clk period. At 1,111 ps they meet only every 11.11 us, and the timer pairs edges 1 ps apart. In func mode scan enable deselects every scan input, so the grade's constraints bound the scan inputs into ring_clk flops, the ring_clk paths to the scan outputs and the paths from the lockup latches by one core_clk period, as the other crossings are bounded, without a hold check (Design Specification, section 17.4). The next placement had +129.5 ps. T11 listed every path between the clocks on L10: 69 ends from core_clk into ring_clk and 18 from ring_clk into core_clk, all under max-delay exceptions and met, and none timed as synchronous.

3 The locked bench at 1.111 ns (F14, B9)
========================================

F14 failed the locked bench's mixed run, in Verilator and in the project's simulator alike, with every block done::

    [139456.476 ns] block 14 of mixed: 556 beats, 32 groups, 3 tables, folded
    [140063.337 ns] input exhausted with 15 of 15 blocks done
    BENCH FAIL

The run reads the status back to back while blocks are sent. After each status access the bench fails when the input is exhausted and the design has been idle for more than 400 ns, but it does not test again whether the block count was reached during the access. A status access takes 670 ns of ring_clk, so the last block ended during an access and more than 400 ns before its end. At 1.25 ns the last block happened to end outside that window. The same run fails on both netlists (gatesim), and coverage and mutants need every run to pass, so all four items are listed in the pending list with this reason. The stand-in bench (``grade/bench.patch``) adds the missing test and changes nothing else, and its configuration variant passes every run, on the RTL with 98.6% of lines and 98.3% of branches covered and mutants caught at 30 of 30 and 19 of 20 in control logic (B9), the same figures as release 1.1's at 1.25 ns (B7), and on both netlists of L10 (B11). Survivor 91 is the same as in release 1.1.

4 Hold buffers on setup-critical segments (L9, L10)
===================================================

L9 was built with the release's hold repair. Sign-off gave +115.1 ps, but the hold6386 class came back: hold6712 (HB1xp67, 49.7 ps) sat between u_counter.update_lane[4] and the inverter that feeds both the selector's comparisons and the histogram write data, on six stage2_below paths. ``make hold-cost`` on F14's extraction found hold cells on 14 of the 100 worst setup paths, 104.4 ps on the flow's worst (scan_out[4]).

The first try at a guard protected the nets of the worst path of each end under 150 ps. Its tree stage put hold7311 (92.0 ps) behind u_counter.update_lane[15], whose paths were not the worst of any end, and fell to +40.1 ps, so it was stopped before detailed routing. The guard now protects every net whose driver has less than 150 ps of func setup slack at SS, 7,442 nets at the tree stage. The first pass placed 855 hold cells on the other nets and the second pass 128 more. The table compares the two layouts.

+------------------------------------------+----------------------------+----------------------------+
| Figure                                   | L9 (F14)                   | L10 (F15)                  |
+==========================================+============================+============================+
| Stage margins (ps)                       | 150/100/60/30              | 150/110/50/40              |
+------------------------------------------+----------------------------+----------------------------+
| Setup at placement, tree, global route,  | +129.5, +76.2, +77.6,      | +129.2, +64.0, +80.3,      |
| final (flow, ps)                         | +96.1                      | +107.7                     |
+------------------------------------------+----------------------------+----------------------------+
| Sign-off setup and hold (ps)             | +115.1, +10.6              | +107.9, +10.9              |
+------------------------------------------+----------------------------+----------------------------+
| Worst sign-off path                      | stage2_below, behind       | u_counter.row_valid1, no   |
|                                          | hold6712                   | hold cell                  |
+------------------------------------------+----------------------------+----------------------------+
| Hold cells on the 100 worst paths        | 14, of which 12 away from  | 3, all at macro address    |
|                                          | the end's load pin         | pins                       |
+------------------------------------------+----------------------------+----------------------------+
| Hold cells in all                        | 1,247                      | 1,205                      |
+------------------------------------------+----------------------------+----------------------------+
| Flow's final slack against sign-off's    | 19.0 ps under              | 0.2 ps under               |
+------------------------------------------+----------------------------+----------------------------+

The worst sign-off slack of L10 is 7.2 ps below L9's, on another path: the placement and tree margins changed with the hold repair, and the counter's row_valid paths now lead. The flow's final timing now agrees with sign-off's within 0.2 ps, where L9's worst flow path was an output port, which the flow's timer reads 16 to 30 ps lower than sign-off's on the same extraction. That port difference was seen in T9 too. Run T12 timed in_ready on L10 with F15's extraction in both timers: the flow's timer gives +170.4 ps and sign-off's +198.7 ps, with the same arrival (593.1 ps). The constraints take each output's reference register from the clock arrivals of the session, and the two sessions take different registers: the flow's timer u_sorter.u_pack.u_pairs.flush, whose clock it times early at 231.4 ps after the edge with 11.0 ps of reconvergence credit, and sign-off's timer u_emitter.u_packer.slot_last[0] at 270.8 ps with none. The later reference edge, less the credit, makes the 28.3 ps. Why the two sessions pick different registers was not traced further. With the global-route margin raised to 50 ps after M6, the flow rebuilt L10 byte for byte, since global route had nothing to repair at +80.3 ps.

5 Sign-off of L10 (F15)
=======================

F15 ended::

    SIGNOFF OPEN enargite_enc_900-locked (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The table gives its figures beside release 1.1's. Timing, power and IR drop are sign-off's on its extraction, and power and IR drop rest on the macros' assumed power.

+------------------------------------+------------------------------+--------------------------------+
| Figure                             | Release 1.1 (K2, F13)        | Grade (L10, F15)               |
+====================================+==============================+================================+
| core_clk period                    | 1,250 ps                     | 1,111 ps                       |
+------------------------------------+------------------------------+--------------------------------+
| Setup slack, func SS / TT / FF     | +107.2 / +326.4 / +399.3 ps  | +107.9 / +267.5 / +332.7 ps    |
+------------------------------------+------------------------------+--------------------------------+
| Setup slack, shift SS / TT / FF    | +3,883.8 / +4,222.3 /        | +3,845.8 / +4,204.4 / +4,402.8 |
|                                    | +4,410.0 ps                  | ps                             |
+------------------------------------+------------------------------+--------------------------------+
| Hold slack, func and shift, SS /   | +22.0 / +15.0 / +10.6 ps     | +16.5 / +15.2 / +10.9 ps       |
| TT / FF                            |                              |                                |
+------------------------------------+------------------------------+--------------------------------+
| SS period at zero setup slack      | About 1,143 ps, period less  | 1,003.3 ps (T10)               |
|                                    | slack                        |                                |
+------------------------------------+------------------------------+--------------------------------+
| Synthesized cells                  | 60,630 (S8)                  | 60,874 (S9), +0.4%             |
+------------------------------------+------------------------------+--------------------------------+
| Placed cells, fill and taps aside  | 66,530                       | 66,234, -0.4%                  |
+------------------------------------+------------------------------+--------------------------------+
| Cell area                          | 8,704.6 um2                  | 8,714.4 um2, +0.1%             |
+------------------------------------+------------------------------+--------------------------------+
| SLVT share of routed cells         | 8.9%                         | 10.9%                          |
+------------------------------------+------------------------------+--------------------------------+
| Leakage at TT                      | 1.240 mW                     | 1.254 mW, +1.1%                |
+------------------------------------+------------------------------+--------------------------------+
| Power on the workload              | 53.70 mW at 800 MHz          | 57.53 mW at 900 MHz            |
+------------------------------------+------------------------------+--------------------------------+
| Clock skew (sign-off)              | 21.2 ps                      | 14.6 ps                        |
+------------------------------------+------------------------------+--------------------------------+
| core_clk insertion at SS (sign-off | 249.1 ps                     | 251.0 ps                       |
| mean)                              |                              |                                |
+------------------------------------+------------------------------+--------------------------------+
| Worst clock slew (sign-off)        | 57.5 ps                      | 50.9 ps                        |
+------------------------------------+------------------------------+--------------------------------+
| Static IR drop                     | 0.28%                        | 0.29%                          |
+------------------------------------+------------------------------+--------------------------------+
| Die                                | 241.056 x 218.160 um         | 241.056 x 218.160 um, frozen   |
|                                    |                              | check on L8 passed             |
+------------------------------------+------------------------------+--------------------------------+
| Block cycles: workload, worst,     | 5,370.2, 9,809, 9,629        | 5,370.2, 9,809, 9,629          |
| random                             |                              |                                |
+------------------------------------+------------------------------+--------------------------------+

The project's own checks on L10 passed, except the correlation check: VT share 10.9% SLVT, outline and utilization, the clock tree in both modes at SS, TT and FF (core_clk register skew 15.4 ps at SS, worst clock slew 75.2 ps at SS against 100 ps), scan-sim (8 chains, 10,996 flops, 3 lockup latches), reset-xcheck, the layout check of the routed DEF, hold-cost, and the equivalence of the final netlist with the RTL (1,731 of 1,731 points, registers free, not paired one to one). The correlation check gave the figures below.

+--------------------------------------+----------+--------------+--------------+--------------+
| Figure                               | Target   | L8 (F10)     | L9 (F14)     | L10 (F15)    |
+======================================+==========+==============+==============+==============+
| Nets over 20 um within 10% of        | 90%      | 61.3%        | 61.0%        | 60.3%        |
| extracted capacitance                |          |              |              |              |
+--------------------------------------+----------+--------------+--------------+--------------+
| Sign-off's 100 worst paths within 5% | 100      | 100          | 80           | 80           |
+--------------------------------------+----------+--------------+--------------+--------------+
| Global-route slack against sign-     | 25 ps    | 47.6 ps      | 37.5 ps      | 27.6 ps      |
| off's                                |          |              |              |              |
+--------------------------------------+----------+--------------+--------------+--------------+

Of L8's 47.6 ps, 15.3 ps came from the timer setting (T1 to T8), which the grade uses in every stage, and the rest from the global-route estimate. L10's 27.6 ps lie between the estimate and the extraction on the same worst path, u_counter.row_valid1, which the global route times at +80.3 ps. The path target is missed on short paths that sign-off's 100 worst now include, such as out_ready into the packer's slot registers (about 420 ps of delay, +9.0% at worst), where a few picoseconds of wire error exceed 5%. The three misses are listed in the pending list.

6 What was not run
==================

Why the two timers take different reference registers for the output ports was not traced. SS leakage was not measured. The macro timing and power rest on typical views.
