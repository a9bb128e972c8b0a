..
   ==================================================================
   timer_and_hold_buffer.rst : runs T1 to T8, timer gap and hold6386
   ==================================================================

============================================================
Runs T1 to T8: the two timers on L8 and hold buffer hold6386
============================================================

On layout L8 the flow's final setup slack (func, SS) is +91.7 ps and sign-off's is +107.0 ps (run F10), on parasitics that are the same. These runs trace the 15.3 ps to one setting of the flow's timer, and trace the hold buffer ``hold6386`` that sits on the worst path. Nothing in the release was changed. Every run is a scratch session on L8's final database, except T7, which reads the tree stage's database.

1 Runs
======

The flow's timer is the place-and-route tool's, loaded as the fill stage loads it (``flow/scenes.tcl``, both modes at SS and FF, ``build/layout/final.spef``). Sign-off's timer was run on F10's own database, libraries and SPEF. Before T1, ``build/layout/final.spef`` and F10's ``parasitics/SS.spef`` were compared, and they differ only in the date line. Each path was reported with ``report_checks -path_delay max -fields {slew cap input_pins} -digits 2 -format full_clock_expanded`` (``-path_delay min`` for hold), and the arcs that differ with ``report_dcalc``.

+-----+-----------------------------------------------------------------+-------------------------------+
| Run | What was run                                                    | Result                        |
+=====+=================================================================+===============================+
| T1  | Flow's timer, final.odb and final.spef                          | setup +91.74, hold FF +10.64  |
+-----+-----------------------------------------------------------------+-------------------------------+
| T2  | Sign-off's own timing script of func SS as logged in F10, rerun | setup +106.98, hold SS +22.26 |
|     | in a scratch folder with only its output and checkout paths     |                               |
|     | moved                                                           |                               |
+-----+-----------------------------------------------------------------+-------------------------------+
| T3  | Sign-off's settings read from that script (library order, SPEF  | setup +106.98                 |
|     | read before and after the constraints, propagated clocks,       |                               |
|     | on-chip variation) in a short session, reports in ps            |                               |
+-----+-----------------------------------------------------------------+-------------------------------+
| T4  | T1 with the inputs of each gate timed one by one                | setup +107.02, hold FF +10.64 |
+-----+-----------------------------------------------------------------+-------------------------------+
| T5  | T1, then ``remove_buffers hold6386`` in memory and timed again  | section 3                     |
+-----+-----------------------------------------------------------------+-------------------------------+
| T6  | T3 at FF: worst hold path and the ends through hold6386         | hold +10.71                   |
+-----+-----------------------------------------------------------------+-------------------------------+
| T7  | Tree stage's database on the stage's placement estimate, with   | section 3                     |
|     | and without hold6386                                            |                               |
+-----+-----------------------------------------------------------------+-------------------------------+
| T8  | T5 with the inputs of each gate timed one by one                | section 3                     |
+-----+-----------------------------------------------------------------+-------------------------------+

Slacks are in ps and func mode. The constraints of the checkout equal those of commit 59612d7, from which F10 was built.

2 Setup gap between the timers
==============================

2.1 Path
--------

Sign-off's worst path runs from ``u_counter.update_lane[16]`` (rising QN) through hold6386 and 23 further cells to ``u_selector.stage2_below[2]``. The flow's worst path starts at the falling QN of the same flop and ends at ``stage2_below[5]``. The table compares sign-off's worst path part by part in T1 and T3.

+--------------------------------------+----------------+----------------+------------+
| Part of the path                     | Flow's timer   | Sign-off's     | Difference |
|                                      | (T1)           | timer (T3)     |            |
+======================================+================+================+============+
| Launch clock at the flop's CLK       | 266.29         | 266.31         | -0.02      |
+--------------------------------------+----------------+----------------+------------+
| Cell delays, 24 cells                | 1,043.10       | 1,035.65       | +7.45      |
+--------------------------------------+----------------+----------------+------------+
| Wire delays                          | 21.97          | 21.97          | 0.00       |
+--------------------------------------+----------------+----------------+------------+
| Data arrival                         | 1,331.32       | 1,323.93       | +7.39      |
+--------------------------------------+----------------+----------------+------------+
| Capture clock at CLK                 | 1,480.44       | 1,480.40       | +0.04      |
+--------------------------------------+----------------+----------------+------------+
| Clock uncertainty                    | -30.00         | -30.00         | 0.00       |
+--------------------------------------+----------------+----------------+------------+
| Clock reconvergence pessimism        | +12.18         | +12.21         | -0.03      |
+--------------------------------------+----------------+----------------+------------+
| Library setup time                   | -31.67         | -31.70         | +0.03      |
+--------------------------------------+----------------+----------------+------------+
| Slack                                | +99.62         | +106.98        | -7.36      |
+--------------------------------------+----------------+----------------+------------+

The settings that could differ were read from each timer's written constraints and its session, and they agree:

* Derates are 1.05 late and 0.95 early on cells and nets, and 1.10 and 0.90 on the macros, from the constraints in both. Both run on-chip variation with propagated clocks, and both report the same reconvergence pessimism.
* The func SS scene of the flow takes the SS cell libraries of LVT, SLVT and RVT and the five macro libraries, although the session reads the FF libraries too. Sign-off reads the SS libraries alone, RVT first. Its register libraries are a copy in which only the condition of the clock gates' clock-to-output arc is blank, and no clock gate lies on this path. The flop (SDFHx1_ASAP7_75t_R) and the macros (typical views) have the same tables in both.
* Port loads and driving cells are the same 138 loads and the same BUFx4_ASAP7_75t_L driver. No port lies on this path.
* Every load and wire delay on the path is the same, and every slew up to the first gate with several inputs agrees within 0.1 ps.

2.2 Stages that differ
----------------------

Only gates with several inputs differ. The table lists every stage of sign-off's worst path whose delay differs by more than 0.1 ps. The other 18 cells and every wire agree within 0.1 ps.

+--------------------------+------------------+-------------+-------------+------------+---------------------+
| Stage                    | Cell             | Flow (T1)   | Sign-off    | Difference | Output slew, flow   |
|                          |                  |             | (T3)        |            | and sign-off        |
+==========================+==================+=============+=============+============+=====================+
| ``_103300_`` A1 to Y     | AOI22xp5, RVT    | 39.45       | 37.21       | +2.24      | 42.69, 40.85        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+
| ``_107261_`` B to Y      | OAI21xp5, LVT    | 18.79       | 18.54       | +0.25      | 32.79, 32.78        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+
| ``_107263_`` A1 to Y     | AOI21xp5, LVT    | 21.25       | 20.85       | +0.40      | 30.27, 29.52        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+
| ``_107264_`` C to Y      | AOI221xp5, LVT   | 18.27       | 18.11       | +0.16      | 46.07, 44.15        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+
| ``_107265_`` B to Y      | AOI21xp5, LVT    | 23.91       | 23.64       | +0.27      | 36.92, 36.92        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+
| ``_112632_`` B2 to Y     | AO332x1, LVT     | 47.68       | 43.84       | +3.84      | 24.22, 23.32        |
+--------------------------+------------------+-------------+-------------+------------+---------------------+

The delay calculation of ``_103300_`` shows the same table lookup in both timers (35.43 ps at 124.9 ps input slew and 0.61 fF), to which the flow's timer adds 2.15 ps for other inputs that change at the same time, and 3.66 ps on ``_112632_``, both before the 5% derate. Sign-off's timer times each arc alone. The smaller differences follow from the larger output slews of these gates. Every path here starts at one flop whose output fans out through 18, 9 and 24 loads, so the selector's gates see that one signal on several inputs.

The flow's own worst path has more such gates, and the gap on it is twice that of the block::

    flow's worst path, update_lane[16] (fall) to stage2_below[5]
                          flow (T1)   sign-off (T3)
    _107378_  AOI21x1        49.12        48.09
    _112692_  AO32x1         59.94        47.25
    _112818_  OAI22xp5       27.85        20.54
    _112819_  AOI322xp5      41.52        32.85
    slack                    +91.74      +122.02

2.3 Cause and setting
---------------------

The flow's timer by default times the inputs of a gate that carry the same signal as switching together, and adds their extra delay and slew on the late side. Sign-off's timer has no such term. The difference is 7.4 ps on sign-off's worst path and 30.3 ps on the flow's, and it is the whole of the 15.3 ps between the two worst slacks. The flow's timer has a setting that times such inputs one by one (T4). It is an option of the tool alone, so a new ECO stage would take it from the tool hook in ``tools/``, after the constraints are read. The frozen scripts were not changed. The table gives the flow's figures with the setting off (T1) and on (T4) against sign-off's.

+--------------------------------+---------------+---------------+----------------+
| Figure (ps)                    | Flow, default | Flow, inputs  | Sign-off       |
|                                | (T1)          | one by one    | (F10, T2, T6)  |
|                                |               | (T4)          |                |
+================================+===============+===============+================+
| Setup, func SS                 | +91.74        | +107.02       | +106.98        |
+--------------------------------+---------------+---------------+----------------+
| Worst setup end, func SS       | stage2_below  | stage2_below  | stage2_below   |
|                                | [5]           | [2]           | [2]            |
+--------------------------------+---------------+---------------+----------------+
| Setup, shift SS                | +3,902.79     | +3,903.20     | +3,899.39      |
+--------------------------------+---------------+---------------+----------------+
| Hold, func FF                  | +10.64        | +10.64        | +10.71         |
+--------------------------------+---------------+---------------+----------------+
| Hold, func SS                  | +22.27        | +22.27        | +22.26         |
+--------------------------------+---------------+---------------+----------------+

Sign-off's shift figure is F10's and was not rerun, so its 3.8 ps from the flow's was not traced. With the default setting the flow's timer errs on the safe side for setup, by up to 30 ps on paths of reconvergent gates, so its repairs spend area on paths that sign-off passes. It has no effect on hold. The worst hold path at FF (``u_sorter.u_merge.u_network.stage_q[2][2][11]`` to ``u_sorter.pkg_data_q[49]``) agrees stage by stage within 0.03 ps (T1 against T6), and the flow's figure is 0.07 ps the lower. On an earlier layout the two timers agreed within 0.5 ps, presumably because its worst path had few such gates, which was not checked.

3 Hold buffer hold6386
======================

3.1 Where it stands
-------------------

hold6386 (HB2xp67_ASAP7_75t_R) was added by the tree stage's hold repair, as its mark in the database shows, and it appears first in the tree stage's path report. The route and ECO repairs did not touch it. It is placed 1.5 um from ``u_counter.update_lane[16]`` and drives one load, the inverter ``_069354_``. The flop's other load, the scan input of ``update_lane[17]``, was left on the flop. ``_069354_`` drives 18 loads. One of them, ``rebuffer158``, carries every setup-critical path (the six ``stage2_below`` ends). The other 17 are gates that select the histogram write data, 16 for ``wd_in[128]`` to ``wd_in[135]`` of ``u_hist0`` and ``u_hist1`` and one for ``update_lane[16]/D``, with 750 ps or more of setup slack. In all, 519 ends lie behind the buffer.

3.2 Ends that it serves
-----------------------

The ends behind the buffer nearest hold are the write-data pins of the histogram macros, whose hold time is 50 ps in their typical view. The table gives their hold slack at FF with and without the buffer, on the final extraction (T5) and on the tree stage's placement estimate (T7). The buffer was taken out in memory and ``_069354_/A`` joined the flop's net, whose extracted parasitics were kept, so the buffer's 0.09 fF output wire is missing from the figures without it.

+-----------------------------------+-------------------------+-------------+-------------+---------------+
| End (hold, func FF)               | Through                 | With (T5)   | Without     | Without, tree |
|                                   |                         |             | (T5)        | stage (T7)    |
+===================================+=========================+=============+=============+===============+
| ``u_hist0`` wd_in[128] to [131]   | ``_097791_``,           | +48.50 to   | +26.44 to   | +29.44 to     |
|                                   | ``_106992_`` to         | +48.95      | +26.89      | +29.70        |
|                                   | ``_106994_``            |             |             |               |
+-----------------------------------+-------------------------+-------------+-------------+---------------+
| ``u_hist0`` wd_in[132] to [135]   | ``_106995_`` to         | +52.22 to   | +30.15 to   | +34.67 to     |
|                                   | ``_106998_``            | +54.95      | +32.88      | +35.53        |
+-----------------------------------+-------------------------+-------------+-------------+---------------+
| ``u_hist1`` wd_in[128] to [135]   | eight gates             | +77.49 to   | +55.40 to   | +62.37 to     |
|                                   |                         | +98.36      | +76.31      | +84.89        |
+-----------------------------------+-------------------------+-------------+-------------+---------------+
| ``update_lane[16]/D``             | ``_091786_``            | +92.51      | +72.48      | +75.02        |
+-----------------------------------+-------------------------+-------------+-------------+---------------+
| Worst of all 519 ends             |                         | +48.50      | +26.44      | +29.44        |
+-----------------------------------+-------------------------+-------------+-------------+---------------+

Every end behind the buffer loses 20.0 to 22.1 ps of hold slack without it, and the block's worst hold stays +10.64 ps. The buffer therefore serves the ends ``u_hist0`` wd_in[128] to [131], and [132] to [135] about 4 ps further off. Without it they would meet hold by 26.4 ps, and the 25 ps hold margin that the repair keeps at the macros by 1.4 ps. On the tree stage's database, timed again after legalization, they have 29.4 ps without it, 4.4 ps above that margin. The tree stage's repair also pads ends that meet its margin narrowly, because the tool hook holds only the route and ECO repairs to the ends that miss (``tools/pnr_hooks.tcl``). The buffer is such padding. The state in which the repair decided, before legalization, was not reproduced.

3.3 Why at the flop, and what it costs
--------------------------------------

The repair put the buffer at the first driver of the hold path, the launching flop, in front of the one load of that driver that leads to the padded ends. The branch that separates those ends from the setup-critical paths lies one gate later, at ``_069354_/Y``. A buffer in front of the four ``u_hist0`` gates, or of the 17 gates, would have served the same ends and left ``rebuffer158`` alone. The setup paths through the buffer pay its whole delay, as the table shows for sign-off's settings (T5 and T8, inputs one by one).

+-----------------------------------------+------------------+-------------------+
| Figure, func SS (ps)                    | With hold6386    | Without hold6386  |
+=========================================+==================+===================+
| Setup slack of the 519 ends, change     |                  | +48.9 to +56.9    |
|                                         |                  | (median +56.7)    |
+-----------------------------------------+------------------+-------------------+
| Worst of the six ``stage2_below`` ends  | +107.02          | +155.91           |
+-----------------------------------------+------------------+-------------------+
| Block setup slack                       | +107.02          | +131.04           |
+-----------------------------------------+------------------+-------------------+
| Block setup slack, flow's default       | +91.74           | +124.02           |
+-----------------------------------------+------------------+-------------------+

Without the buffer the block's worst setup path would be ``u_sorter.u_limit.level[2]`` to ``u_sorter.u_limit.below[3]``. The buffer thus costs 24.0 ps of the block's setup slack in sign-off's terms (32.3 ps in the flow's), to pad macro ends that would have met hold by 26.4 ps or more. This is recorded as a weakness of the tree stage's hold repair for the next layout: it buffers at the start of the path on the shared segment, and pads ends that meet the margin. The frozen layout keeps the buffer.

4 Not checked
=============

* No stage was run with the inputs timed one by one, so its effect on repairs, on area and on hold buffers is unknown. The setting was only tried on L8's final timing, and TT was not timed.
* The timers were compared stage by stage on the two worst setup paths at SS and the worst hold path at FF. Other paths, and the earlier layout's worst path, were not compared.
* hold6386 was removed in memory only, without routing or extraction of the changed net, and the result was not passed to sign-off.
* The other 1,412 hold buffers were not examined for the same placement on a shared segment.
