..
   ==================================================================
   b8_survivors.rst : run B8, survivors of the seed-2 mutant draw
   ==================================================================

==================================================================
Run B8: survivors of the seed-2 mutant draw of release 1.1
==================================================================

Run B8 is sign-off's mutant check of the ECO configuration with a second seed, on the RTL of release 1.1 (release 1.0 with the patches in ``eco/`` applied in ``build/eco1/src``). It was run again for this record. The draw caught 24 of 30 mutants over all modules, under the bar of 26, and 16 of 20 in control logic, over the bar of 14. One mutant of each draw was proved equivalent by the command and one was set aside, and both were drawn again::

    FAIL  mutants      1 of 2 items passed, 616 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

No survivor changes an output that the Interface Specification fixes, so no test was written for any of them. No survivor was proved equivalent either. All ten stay listed as survivors.

1 Method
========

Each survivor was applied by hand as a patch of the RTL (``verif/mutants/``), and every run of the release bench passed on each patched copy in the simulator, as in the draw. Each was then read against the RTL for a path to an output. The reading was checked in the simulator on the bench's runs, on scratch copies outside the project, with a monitor that logged every change of in_ready, out_valid, out_last, out_data and ring_out, and with probes that counted the cycles in which the mutated term takes another value. For mutants 1, 6, 10, 21, 30, 96, 98 and 109 the logs of the original and the mutant were identical in the workload, stalls, mixed, random and worst runs, and for mutant 12 in the workload, random and worst runs. Mutant 92 differed only in the cycles of the stalls run.

Each survivor then went to the equivalence checker against the released RTL. The claim is every output in every cycle after a reset, valid or not, with scan held off and macros and boxed modules compared at their pins. A survivor in the sorter or the packer was checked at that module, whose outputs are then compared with its inputs free. A pass there would also hold at the top, but a difference there may need inputs that the design never gives. The budget was 300 s for each check.

2 Survivors
===========

The table gives each survivor with its change, its answer and the reason. Mutant 12 is one constant read index of ``shifted[i] = field[i]`` in ``u_pack.u_pairs`` with bit 3 inverted. The same change at each index 0 to 11 failed the bench's workload, random or worst run, and each index 12 to 15 passed every run, so mutant 12 is one of indexes 12 to 15. All four were checked.

+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| No.  | Module                      | Change                   | Answer   | Result and reason                                  |
+======+=============================+==========================+==========+====================================================+
| 1    | u_selector                  | sum_enable loses         | Survivor | Rows 256 and 257 are written from row256_total and |
|      |                             | ~pass1_row[8], so        |          | eob_table, not pass_sum. tf_wd is registered every |
|      |                             | pass_sum also loads on   |          | cycle, so only the table memory's write data       |
|      |                             | rows 256 and 257 of the  |          | changes, in cycles in which it is not written. No  |
|      |                             | count pass               |          | output changes. Not proved (no answer in 279 s and |
|      |                             |                          |          | 291 s).                                            |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 6    | u_sorter.u_merge.u_stream_a | a pad word is issued     | Survivor | In a sort pass a pad of stream A can wait a cycle  |
|      |                             | only with the stream's   |          | only while stream B requests the shared run memory |
|      |                             | grant                    |          | with fewer half slots queued. The items merged     |
|      |                             |                          |          | stay the same, and the specification fixes no      |
|      |                             |                          |          | cycle of the sorter. In six runs none of 8,105 pad |
|      |                             |                          |          | words lacked its grant. The merge engine alone     |
|      |                             |                          |          | differs with its inputs free (a_read differs in    |
|      |                             |                          |          | cycle 41).                                         |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 10   | u_sorter                    | sorter_busy held at 0    | Survivor | busy is front_busy, sorter_busy or emitter_busy.   |
|      |                             |                          |          | The emitter takes the block on the handshake that  |
|      |                             |                          |          | starts the sorter, and front_busy covers the cycle |
|      |                             |                          |          | before emitter_busy rises. In ten runs the sorter  |
|      |                             |                          |          | was never busy alone (377,302 busy cycles). Not    |
|      |                             |                          |          | proved (no answer in 278 s).                       |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 12   | u_sorter.u_pack.u_pairs     | shifted[i] reads field[i | Survivor | Fields 12 to 15 are written at fill 12 and leave   |
|      |                             | - 8] for one i of 12 to  |          | on the next edge, so the copy only fills lanes     |
|      |                             | 15, in cycles with no    |          | past the last pair of a partial word, which the    |
|      |                             | append and no emit       |          | streams replace by pads. Only unused lanes of the  |
|      |                             |                          |          | package memory change (pkg0_wd differs in lanes 12 |
|      |                             |                          |          | to 15). The same change at i = 0 to 11 fails the   |
|      |                             |                          |          | bench.                                             |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 21   | u_selector                  | enable of u_sum_gate     | Survivor | As mutant 1, with pass_sum loaded every cycle. The |
|      |                             | held at 1                |          | table memory's wd_in[11] differs in cycle 14 while |
|      |                             |                          |          | tf_ce is 0. No output changes.                     |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 30   | u_sorter.u_merge            | prefer_a compares        | Survivor | The preference changes only when both streams      |
|      |                             | a_queued with            |          | request in a sort pass with stream A holding more  |
|      |                             | b_queued[2] inverted     |          | half slots, and then one read of the shared run    |
|      |                             |                          |          | memory moves by a cycle. In six runs this never    |
|      |                             |                          |          | arose in 1,428 cycles with both requesting. Not    |
|      |                             |                          |          | proved (no answer in 264 s).                       |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 92   | u_emitter.u_packer          | chunk_taken waits for a  | Survivor | With out_ready low and the output register and     |
|      |                             | free output slot for     |          | skid buffer full, chunks that complete no beat     |
|      |                             | every chunk, not only    |          | wait too, so beats leave later once out_ready      |
|      |                             | for one that completes a |          | rises (in_ready and out_valid first differ at      |
|      |                             | beat                     |          | cycle 13,407 of the stalls run). Beats, order and  |
|      |                             |                          |          | data are unchanged, and section 5.1 fixes no       |
|      |                             |                          |          | cycle, so no test from the specification can fail  |
|      |                             |                          |          | (the packer's chunk_taken differs in cycle 22).    |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 96   | u_sorter.u_depth            | chosen[level] and        | Survivor | chosen holds partial sums while a level of more    |
|      |                             | chosen[1] are written on |          | than 64 items is counted, and the last part writes |
|      |                             | every part of a level,   |          | the released value. The limit and code units read  |
|      |                             | not only the last        |          | chosen only after the depth unit is done. Not      |
|      |                             |                          |          | proved (no answer in 286 s).                       |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 98   | u_selector                  | stage4_abort resets to 1 | Survivor | block_reset acts in the first cycle after a core   |
|      |                             |                          |          | reset and front_release in the second, on          |
|      |                             |                          |          | registers that already hold their reset values,    |
|      |                             |                          |          | since no beat is taken before a configuration has  |
|      |                             |                          |          | arrived (section 8.4). Not proved (no answer in    |
|      |                             |                          |          | 283 s).                                            |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+
| 109  | u_sorter.u_scan             | data_valid resets to 1   | Survivor | count_valid pulses once after a core reset, which  |
|      |                             |                          |          | may insert one count and step row_in_word. The     |
|      |                             |                          |          | next scan start clears these before use, and       |
|      |                             |                          |          | sorter_busy is the sorter's phase, not the scan's. |
|      |                             |                          |          | Output logs matched, also from six random start    |
|      |                             |                          |          | states. Not proved (no answer in 284 s).           |
+------+-----------------------------+--------------------------+----------+----------------------------------------------------+

3 Equivalence checks
====================

The table gives each check of ``make survivors-equiv`` at its scope. A difference at a memory pin, or at a module below the top, shows no output change by itself.

+------+-------------------+----------------+------------+----------------------------------------------------+
| No.  | Scope             | Verdict        | Time (s)   | Points that differ or stay open                    |
+======+===================+================+============+====================================================+
| 1    | Top               | No answer      | 279, 291   | Only the enable of u_sum_gate differs              |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 6    | enc_sort_merge    | Differs        | 49         | a_read in cycle 41, with the engine's inputs free  |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 10   | Top               | No answer      | 278        | Only the input of status_snapshot[48] (busy)       |
|      |                   |                |            | differs                                            |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 12   | enc_sorter        | Differs        | 143 to 175 | For i = 12 to 15, pkg0_wd bits 193, 209, 224 and   |
|      |                   |                |            | 242 (lanes 12 to 15) in cycle 1570                 |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 21   | Top               | Differs        | 148        | Table memory wd_in[11] in cycle 14, with tf_ce at  |
|      |                   |                |            | 0                                                  |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 30   | enc_sort_merge    | No answer      | 264        | 36 points, a_read and b_read among them            |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 92   | enc_packer        | Differs        | 3          | chunk_taken in cycle 22                            |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 96   | enc_sorter        | No answer      | 286        | The 144 registers of chosen                        |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 98   | Top, with the     | No answer      | 283        | Only the input of stage4_abort differs             |
|      | sorter, emitter   |                |            |                                                    |
|      | and ring boxed    |                |            |                                                    |
+------+-------------------+----------------+------------+----------------------------------------------------+
| 109  | enc_sorter        | No answer      | 284        | Only the input of data_valid differs               |
+------+-------------------+----------------+------------+----------------------------------------------------+

The checker proved a comment-only change of the packer in 1 s, so the target can pass. The same checks run earlier from scratch scripts at the top gave no answer for mutants 10, 96 and 98 within 300 s, nor for 98 under the mode in which the netlist may replace the RTL. A first check of mutant 109 at the sorter found pkg0_ce to differ in cycle 2710, with the sorter's inputs free and no trace kept. Two repeats, one with 400 s, gave no answer.

4 Files and commands
====================

The patches are in ``verif/mutants/`` and the scope of each check in ``verif/survivors.toml``. ``make survivors-src`` applies each patch to a copy of ``build/eco1/src/rtl`` in ``build/eco1/survivors``. ``make survivors-sim`` runs the release bench on each copy and fails unless every run passes. It was seen to fail on the change of mutant 12 at index 0, which the bench catches. ``make survivors-equiv`` runs the checks and fails while any survivor is not proved. The commands run were these::

    signoff run -j 4 signoff/enargite_enc_eco1.toml --only mutants --seed 2 --out /var/cache/enargite/b8
    make survivors-sim
    make survivors-equiv

``survivors-sim`` passed 143 runs (11 on each of 13 copies) in 2.4 minutes. ``survivors-equiv`` failed with every survivor not proved.

5 Not done
==========

No extra bench was written and no [[extra_bench]] entry is proposed, because no survivor changes what the specification fixes. Such an entry would not count at a release either, and ``signoff/enargite_enc_eco1.toml`` is the configuration of release 1.1. The seed-2 draw therefore stays at 24 of 30. Budgets above 400 s were not tried, and the differences found below the top (mutants 6 and 109) were not followed to the top.
