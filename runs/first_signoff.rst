..
   ==================================================================
   first_signoff.rst : runs F1 to F3, sign-off of the routed layout
   ==================================================================

============================================
Runs F1 to F3: sign-off of the routed layout
============================================

The whole sign-off command ran on the routed layout in both modes. Its verdict lines are quoted below.

F1 ran on a first routed layout while the bench was being extended, and failed on three causes::

    ERROR rtl  ... ERROR: Cannot add cell `\clock_macro_u_hist0_u_macro' because a signal with the
               same name was already created
    FAIL  electrical  fail port_buffers: 4 ports meet logic with no buffer or pad between: in_last,
               out_ready, ring_rst_n, scan_in[3]
    ERROR coverage  error run: run test=directed of enc_tb does not pass

The buffers copied for the SRAM clock pins had the names of their nets, which the sign-off netlist reader refuses. That one fault also stopped equiv, rtl, structure, crossings, gatesim, power, ir and parasitics. The buffers and nets now have names of their own, and placement puts a buffer at every data port. The coverage error came from a bench file that was being edited during the run.

F2 ran on layout L2 with the finished bench and passed 27 checks. It failed only crossings::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ring.segment[61] (ring_clk) to
         scan_out[2] (core_clk), u_ring_reset.held (ring_clk) to scan_out[1] (core_clk)
    fail other/core_rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken

Two chains end on ring-domain flops, whose scan_out ports are timed against core_clk in func mode. They carry data only in shift mode, where both clocks are timed as one, so the crossing is listed as other with that reason. The shift-mode entry for the reset pins matched nothing, since the check does not search shift mode, and was removed. Run C2, the crossing check alone on the same layout, then passed 6 of 6.

F3 ran the whole command again on layout L2 at commit 27890ed, with the crossing entries corrected and runs/signoff.csv recorded from F2. It took 31 minutes on eight cores::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS enargite_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check rests on random cycles for 27 of its 34,593 compare points (the sorter's depth counters), and one mutant of the 50 drawn survived in control logic (the reset value of the merge engine's remaining count, which its clock gate holds unused).

The main figures of F2 and F3, recorded in runs/signoff.csv, are below.

+-----------------------------+-----------+
| Figure                      | F2, F3    |
+=============================+===========+
| Setup slack, worst mode and | +107.0 ps |
| corner                      |           |
+-----------------------------+-----------+
| Hold slack, worst           | +6.4 ps   |
+-----------------------------+-----------+
| Die area                    | 52,589 um2|
+-----------------------------+-----------+
| Cell area                   | 8,803 um2 |
+-----------------------------+-----------+
| Wire length                 | 545,050 um|
+-----------------------------+-----------+
| Power on the workload       | 54.4 mW   |
+-----------------------------+-----------+
| Synthesized cells           | 59,993    |
+-----------------------------+-----------+

Paths through the macros, and the power and IR drop, are estimates, since the macros have typical timing views only and their power is the 2.5 mW a macro that the specification assumes. DRC ran the flow's deck on 110 of the die's 550 windows; the markers of the 13 rules that stock blocks break too are not judged by it. LVS traced metal and vias to every pin, with the macros as black boxes.

The sign-off command does not judge the project's own targets. On layout L2 the scan shift simulation, the four-state reset check, the SLVT share (7.4%) and the utilization pass; core_clk register skew at SS is 32.9 ps against the 30 ps allowance, and the two correlation results have no script yet. These three stand in signoff/pending, so the design is not signed off.
