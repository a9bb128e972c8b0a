..
   ==================================================================
   spare.rst : runs of the spare variant, P12 to F43
   ==================================================================

=========================================================
Runs P12 to F43: the spare variant and its metal-only ECO
=========================================================

The spare variant is the low-power variant of release 1.4 with clusters of spare cells in its base layers, so that a later functional change can be made in the metal layers alone (Design Specification, section 20). Its RTL, constraints, outline and pins are release 1.4's. Each layout run below was made with ``make spare-NAME`` with the place-and-route stages on 8 threads, and each whole sign-off run in the working tree with its own ``--out`` and without ``--record``, until the clean-checkout run F37 to F43.

1 Runs
======

The runs are listed below in the order they were made.

+------------+--------------------------------------------------+--------------------------------------------------+
| Run        | What was run                                     | Result                                           |
+============+==================================================+==================================================+
| P12        | Spare placement, 76 clusters of 22 spares and    | Legality check failed, padding missing beside    |
|            | four ties, cells side by side                    | 200 cells (DPL-0033)                             |
+------------+--------------------------------------------------+--------------------------------------------------+
| P13        | Registers with a site of room on each side;      | 69 clusters; spare registers' clock pins open;   |
|            | routed, post-route ECO                           | ECO stage stopped on 1,567 drivers without       |
|            |                                                  | parasitics                                       |
+------------+--------------------------------------------------+--------------------------------------------------+
| E3         | Early sign-off on P13's placement (make spare-   | FAIL constrained: 276 register clock pins have   |
|            | early)                                           | no clock, in both modes                          |
+------------+--------------------------------------------------+--------------------------------------------------+
| T18        | Flow's constraint check on P13's placement with  | All unclocked: the functional constraints hold   |
|            | the spare clocks tied low, or behind a gate      | scan_mode and scan_en at 0                       |
|            | enabled by a tied pin, scan_mode or scan_en      |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| L21        | Spare registers on the core_clk tree; open       | 69 clusters, 1,518 spares; setup +105.6 ps, hold |
|            | outputs accepted by the post-route stages        | +10.3 ps (flow's timer)                          |
+------------+--------------------------------------------------+--------------------------------------------------+
| F33        | Whole sign-off on L21                            | Seven checks stopped on a tie cell and a tie net |
|            |                                                  | of one name (yosys: Cannot add cell); parasitics |
|            |                                                  | failed on 276 tie nets; slack 36 of 36 passed    |
+------------+--------------------------------------------------+--------------------------------------------------+
| L22        | Tie nets renamed; no cluster in a grid square    | 65 clusters, 1,430 spares, 260 ties; setup       |
|            | without logic; columns searched in steps of two  | +118.7 ps, hold +11.2 ps (flow's timer)          |
|            | sites                                            |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| F34        | Whole sign-off on L22                            | 29 checks passed, record failed (no --record);   |
|            |                                                  | power 38.885 mW, leakage 1.2211 mW, setup +118.7 |
|            |                                                  | ps, hold +11.2 ps                                |
+------------+--------------------------------------------------+--------------------------------------------------+
| L23        | Two HB4xp67 in every cluster (review finding     | 65 clusters, 1,560 spares, 260 ties; setup       |
|            | DR-56)                                           | +106.0 ps, hold +10.1 ps (flow's timer)          |
+------------+--------------------------------------------------+--------------------------------------------------+
| F35        | Whole sign-off on L23                            | 29 checks passed, record failed (no --record);   |
|            |                                                  | power 38.953 mW, leakage 1.2212 mW, setup +106.0 |
|            |                                                  | ps, hold +10.1 ps                                |
+------------+--------------------------------------------------+--------------------------------------------------+
| K3         | Rehearsal change on L23 by the metal-only ECO    | 8 spares taken in two units 140 um apart, 8 nets |
|            | stage (make spare-eco)                           | added, 12 nets rerouted, no cell changed; worst  |
|            |                                                  | slack through a taken spare +748.5 ps setup at   |
|            |                                                  | SS, +38.3 ps hold at FF                          |
+------------+--------------------------------------------------+--------------------------------------------------+
| F36        | Sign-off's frozen and equiv checks alone on K3   | Both passed: base layers, pins, pin order and    |
|            | (--only)                                         | outline kept; the final netlist equal to the     |
|            |                                                  | patched synthesis                                |
+------------+--------------------------------------------------+--------------------------------------------------+
| L20        | Release 1.4 rebuilt in the working tree with the | Final DEF byte for byte as F32 (md5 de44d515...) |
|            | flow's spare steps in place and off              |                                                  |
+------------+--------------------------------------------------+--------------------------------------------------+
| F37 to F43 | make signoff in a clean clone of commit 9147e82  | L8, K2, L10, L16, L20 byte for byte, verdicts as |
|            |                                                  | in F28 to F32; F42 SIGNOFF PASS on L23, 29       |
|            |                                                  | checks; F43 on the rehearsal 29 passed, record   |
|            |                                                  | failed (no --record); 229 minutes                |
+------------+--------------------------------------------------+--------------------------------------------------+

2 Insertion
===========

The first placement P12 put 76 clusters of 22 spares and four tie cells on the grid, packed each cluster's cells side by side and stopped at the legality check::

    [WARNING DPL-0011] Padding check failed (200).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The compact variant's placement keeps a site of room beside every register (Design Specification, section 18.7), and the spare registers had none. P13 gives them that room, which widens the span of a cluster, so seven grid points of the western symbol buffer channel found no span and 69 clusters were placed. The insertion had tied only the signal inputs, and the registers' clock pins, which the library marks as clock pins, were left open. P13 was routed, and the post-route ECO stage stopped on its check of the parasitics, since the open outputs of the spares have no net and so no parasitics::

    eco: 1567 drivers without and 0 with partial parasitics from build/spare/layout/eco_before.spef, 49 nets unrouted

The ECO and fill stages now count an output on no net with the unrouted nets. The early sign-off run E3 on P13's placement then failed its constraint check on the open clock pins::

    FAIL  constrained  16 of 19 items passed
            fail clock/func: 276 register clock pins have no clock: spare_c00_reg_0/CLK, ...
            fail registers: 276 registers are clocked in no mode: spare_c00_reg_0/CLK, ...

The probe T18 on the same placement tied the clock pins of one cluster low and put those of others behind a clock gate, with the enable tied low and the test enable on scan_mode, or with the enable on scan_en. The flow's constraint check listed every one of them as unclocked, because the functional constraints hold scan_mode and scan_en at 0 and the timer takes each gate as closed. A spare register therefore hangs on the core_clk tree, which costs its clock pin power and gives a change a register that needs no clock wiring.

L21 placed the 69 clusters with their registers on the tree and was routed. Sign-off run F33 then failed seven checks on one name::

    ERROR rtl          0 of 1 items passed
            error run: yosys exited with 1: .../layout/final.v:289397: ERROR: Cannot add cell `\spare_c00_tie_0' because a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 276 of 70060 loaded nets have no or partial parasitics (unrouted or open?): spare_c00_tie_0, ...

Each tie cell and its net had the same name, which the database allows and the netlist readers of sign-off do not. The tie nets are now named spare_cNN_low_K. F33's slack, placement, LVS and grid checks passed before it was stopped.

L22 leaves out the clusters of grid squares that hold no logic after the first global placement, 32 of 110, and searches the column shape in steps of two sites, which finds one more column in the western channel, so it holds 65 clusters. F34 passed every check but the record, which a run without ``--record`` cannot pass, with 38.885 mW on the workload and 1.2211 mW of leakage.

3 Review and layout L23
=======================

The fresh review of the plan, on L22 and F34, gave findings DR-56 to DR-63 (design review, section 8). L23 adds two HB4xp67 to every cluster for the hold of a register that takes a ring_clk value on core_clk (DR-56). The layout check now takes a register for a spare only by its cluster name (DR-63), and the spare report fails a reach above 40 um (DR-58). The other findings changed the specification.

The table compares L23 with release 1.4's L20, both from sign-off's own figures (F32 and F35). Power, leakage and IR drop are estimates on typical-only SRAM views.

+------------------------------------+----------------------------------+--------------------------------------------+
| Figure                             | L20 (F32)                        | L23 (F35)                                  |
+====================================+==================================+============================================+
| Workload power                     | 38.50 mW                         | 38.95 mW                                   |
+------------------------------------+----------------------------------+--------------------------------------------+
| Of which macros                    | 27.95 mW                         | 27.95 mW                                   |
+------------------------------------+----------------------------------+--------------------------------------------+
| Of which the clock group           | 2.69 mW                          | 2.89 mW                                    |
+------------------------------------+----------------------------------+--------------------------------------------+
| Of which registers                 | 7.12 mW                          | 7.38 mW, 0.25 mW of it the spare registers |
+------------------------------------+----------------------------------+--------------------------------------------+
| Leakage at TT                      | 1.2206 mW                        | 1.2212 mW                                  |
+------------------------------------+----------------------------------+--------------------------------------------+
| Setup slack, func SS, TT, FF       | +114.0, +331.0, +396.2 ps        | +106.0, +337.9, +402.4 ps                  |
+------------------------------------+----------------------------------+--------------------------------------------+
| Setup slack, shift SS, TT, FF      | +3,800.3, +4,202.5, +4,411.6 ps  | +3,839.8, +4,223.7, +4,414.8 ps            |
+------------------------------------+----------------------------------+--------------------------------------------+
| Hold slack, SS, TT, FF             | +26.5, +18.0, +10.3 ps           | +26.0, +17.3, +10.1 ps                     |
+------------------------------------+----------------------------------+--------------------------------------------+
| Clock skew, clock slew (sign-off)  | 20.7 ps, 51.1 ps                 | 13.0 ps, 52.8 ps                           |
+------------------------------------+----------------------------------+--------------------------------------------+
| Cell area, placed cells            | 8,679 um2, 66,092                | 8,928 um2, 68,215                          |
+------------------------------------+----------------------------------+--------------------------------------------+
| Utilization                        | 65.5%                            | 66.1%                                      |
+------------------------------------+----------------------------------+--------------------------------------------+
| Wire length                        | 515,433 um                       | 519,031 um                                 |
+------------------------------------+----------------------------------+--------------------------------------------+
| Static IR drop, worst rail         | 0.198%                           | 0.316%                                     |
+------------------------------------+----------------------------------+--------------------------------------------+

Setup at SS is 8.0 ps below L20's and hold at FF 0.2 ps, both within the 10 ps aimed at. The workload power is 0.45 mW above L20's, under the limit of 39.5 mW but over the aim of 0.3 mW. Of the difference, 0.25 mW is the clock pin power of the 260 spare registers on the tree, which sign-off's constraint check makes necessary (E3), and 0.20 mW the clock group, whose tree now reaches 260 more sinks in 65 places (283 tree cells against L20's 410, with more hold cells, 1,624 against 1,202). Half the registers in each cluster would save about 0.13 mW of pin power and the tree's share of them, at half the register capacity that section 20.2 of the specification plans for, and was not tried. The leakage rose by 0.6 uW, of which the spares take 0.3 uW by the Liberty sum. The IR drop rose from 0.198% to 0.316% of the supply, far under the limit of 2%. Taken as 1,250 ps less the SS setup slack, a rule that T17 confirmed on L20 to 0.3 ps, L23's SS period at zero setup slack is about 1,144 ps.

4 Metal-only ECO rehearsal
==========================

The rehearsal change adds a sticky code fault flag to u_emitter, set when a coded symbol has length 0, which only a wrong table store row or a table index above 5 gives, and reads it in status bit 31, the top bit of last_beats, which a block of at most 1,060 beats never sets. It is the patch ``spare/rehearsal/rtl.patch`` over the variant's RTL, and the netlist edit ``spare/rehearsal/edit.tcl`` in the stage's commands. The patched RTL passes the locked bench's runs in the project's simulator with the same logs as the variant's, and its synthesis (``make spare-eco-synth``) has one register more, u_emitter.code_fault, with its set term in front of it and an OAI21 and an AO21 in front of status_snapshot[31].

K3 ran the stage on L23's final database. The edit took the flag register and five gates from cluster spare_c39, 1.5 to 3.3 um from the select stage, the second OR2 from spare_c44, 19.8 um away, since spare_c39 holds one, and the AND2 at u_ring from spare_c55, 9.0 um from status_snapshot[31]. The stage's report::

    spares_taken                 8
    nets_added                   8
    nets_touched                 19
    nets_rerouted                12
    inputs_tied_again            2
    cells_changed                0

The flag register's clock pin stayed on its leaf of the core_clk tree, and its SE and SI went back to their tie net. The routed result has no routing violation, no antenna violation and no unrouted net, and its timing on the flow's extraction is that of L23 (setup +106.0 ps at SS, hold +10.1 ps at FF), with +748.5 ps of setup and +38.3 ps of hold on the worst path through a taken spare. The spare report of the changed layout lists the eight spares as used and 1,552 as free. F36 then ran sign-off's frozen and equiv checks alone on it: the base layers, pins, pin order and outline of L23 are kept, and the final netlist is equal to the patched RTL's synthesis. The check's list of unpaired points holds only the two lockup latches, so the spare register was paired with u_emitter.code_fault. A dry run of the same edit on L22 took the same spares by kind.

5 Checks seen to fail
=====================

Each check written for the variant was seen to fail once on a bad input.

- The metal-only ECO stage failed on an edit that joined a taken inverter's output to a net that a register already drives (``spare_eco: net _000632_ has 2 drivers for 7 loads``), and on an edit that moved one cell of the base layout by a site (``spare_eco: 1 cells differ from the base layout, first _084793_``). The database itself refused to move a fixed spare (``ODB-0359``).
- The layout check failed on a copy of L22's DEF in which one spare register was renamed as if it were a design register (``FAIL: 1 scan flops in no chain, first u_ring_fake_bit``).
- The spare report failed on release 1.4's DEF, which holds no spare (``miss  no spare cluster in the layout``), on a copy of the first placement's DEF with one spare removed and another not fixed, on a free spare tied to another cluster's net, on a tie net of 17 loads, on a DEF without its NETS section, on a truncated DEF, on settings without spare_tie_fanout, and on a reach bound of 15 um on L21 (``miss  reach 44.361 um in top is over 15 um``). Its first version failed on L22 when the tie nets were renamed, 276 misses, and was brought to the new names.

6 Clean-checkout run
====================

F37 to F43 were one ``make signoff`` in a clean clone of commit 9147e82 with an empty build folder and a link to the lock folder beside it, which took 229 minutes. Each level's layout was built beside the sign-off run of the level before, so the six layouts and the rehearsal change were done 42 minutes after the start, and the seven whole runs followed one another, 27 to 37 minutes each with the level's own checks. The run gave these verdicts::

    F37  SIGNOFF PASS enargite_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    F38  SIGNOFF PASS enargite_enc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F39  SIGNOFF PASS enargite_enc_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F40  SIGNOFF OPEN enargite_enc_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    F41  SIGNOFF PASS enargite_enc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F42  SIGNOFF PASS enargite_enc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    F43  SIGNOFF FAIL enargite_enc_spare_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

L8, K2, L10, L16 and L20 came out byte for byte (final DEF md5 e8b5e4c3..., 9e709127..., b88abe7f..., e94c078b... and de44d515...), so the flow's spare steps leave releases 1.0 to 1.4 unchanged. L23 came out equal to the working build's (2350be96...), and so did the rehearsal's final DEF (ce1d4088...). F42's figures equal F35's in every item, and runs/signoff.csv after the run equals the committed file but for the variant's new rows, which are committed from F42. On L23 the project's own checks passed: the routed layout check with the pin comparison against L8 (260 spare registers, none in a chain), the equivalence of the final netlist with the RTL, scan-sim through 8 chains with 2 lockup latches, reset-xcheck, the clock tree in both modes at SS, TT and FF, SLVT 6.6%, utilization 66.1% and aspect 1.081, leakage at each corner, the spare report and the macro clock duty check. Two missed, as listed in the pending list::

    miss  net capacitance: 58.3 % of nets within 10 %, 90 % wanted
    miss  global-route slack +72.9 ps is 33.1 ps from sign-off's +106.0 ps, 25 ps allowed
    result  FAIL  hold-cost

F43 ran the whole command on the rehearsal change (``signoff/enargite_enc_spare_eco.toml``, without ``--record``, since the rehearsal is not a release). Every check passed but the record, which a run without ``--record`` cannot pass: the frozen check kept L23's base layers, pins, pin order and outline (cells added, removed, moved and resized 0, 20 nets rerouted), equivalence with the patched RTL's synthesis, the rtl check with the patched RTL, DRC, LVS, the locked bench, coverage, mutants, gate-level simulation, slack in both modes at SS, TT and FF (setup +106.0 ps, hold +10.1 ps) and power (38.95 mW). The spare report of the changed layout lists 8 spares used and 1,552 free. The model, tests and locked bench were not changed for the rehearsal.

7 Figures
=========

The spares by type, over the 65 clusters of L23, with their area and their leakage at TT by the Liberty sum (VDD leakage, mean over states) are these. Sign-off's power check of F35 gives all spare and tie cells 0.300 uW of leakage, and the spare registers 0.251 mW, nearly all of it clock pin power.

+----------------+---------+-------------+---------------+
| Cell           | Count   | Area (um2)  | Leakage (nW)  |
+================+=========+=============+===============+
| NAND2xp5       | 130     | 7.58        | 6.45          |
+----------------+---------+-------------+---------------+
| NOR2xp67       | 65      | 5.69        | 3.56          |
+----------------+---------+-------------+---------------+
| AND2x2         | 65      | 5.69        | 9.74          |
+----------------+---------+-------------+---------------+
| OR2x2          | 65      | 5.69        | 9.76          |
+----------------+---------+-------------+---------------+
| AOI21xp5       | 65      | 4.74        | 4.13          |
+----------------+---------+-------------+---------------+
| OAI21xp5       | 65      | 4.74        | 4.98          |
+----------------+---------+-------------+---------------+
| AOI22xp5       | 65      | 5.69        | 5.73          |
+----------------+---------+-------------+---------------+
| OAI22xp5       | 130     | 11.37       | 11.44         |
+----------------+---------+-------------+---------------+
| XNOR2xp5       | 65      | 8.53        | 8.90          |
+----------------+---------+-------------+---------------+
| INVxp67        | 130     | 5.69        | 4.43          |
+----------------+---------+-------------+---------------+
| INVx2          | 65      | 3.79        | 6.65          |
+----------------+---------+-------------+---------------+
| HB1xp67        | 130     | 7.58        | 6.66          |
+----------------+---------+-------------+---------------+
| HB4xp67        | 130     | 13.27       | 5.13          |
+----------------+---------+-------------+---------------+
| BUFx2          | 65      | 4.74        | 8.87          |
+----------------+---------+-------------+---------------+
| BUFx4 (LVT)    | 65      | 6.63        | 152.61        |
+----------------+---------+-------------+---------------+
| SDFHx1         | 260     | 94.77       | 70.36         |
+----------------+---------+-------------+---------------+
| TIELOx1        | 260     | 11.37       | 0.44          |
+----------------+---------+-------------+---------------+
| All            | 1,820   | 207.5       | 319.8         |
+----------------+---------+-------------+---------------+

The table gives the variant's figures beside release 1.4's. The sign-off figures are F35's, equal to F42's in every item of the report, and the own checks' are those of the working build of L23, whose final DEF equals F42's. Power, leakage and IR drop are estimates on typical-only SRAM views.

+------------------------------------------------+----------------------------------+------------------------------------------------+
| Figure                                         | Release 1.4, L20                 | Release 1.5, L23                               |
+================================================+==================================+================================================+
| Spare cells and tie cells                      | \-                               | 1,560 and 260 in 65 clusters, 207.5 um2        |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Reach, registers of each unit and any cell     | \-                               | 12.7 um and 32.3 um                            |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Cells synthesized, placed                      | 60,453, 66,092                   | 60,453, 68,215                                 |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Cell area, utilization                         | 8,679 um2, 65.5%                 | 8,928 um2, 66.1%                               |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Clock gates, hold cells, clock tree cells      | 14, 1,202, 410                   | 14, 1,629, 283                                 |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| SLVT share                                     | 6.8%                             | 6.6%                                           |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Setup slack, func SS, TT, FF                   | +114.0, +331.0, +396.2 ps        | +106.0, +337.9, +402.4 ps                      |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Setup slack, shift SS, TT, FF                  | +3,800.3, +4,202.5, +4,411.6 ps  | +3,839.8, +4,223.7, +4,414.8 ps                |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Hold slack, SS, TT, FF                         | +26.5, +18.0, +10.3 ps           | +26.0, +17.3, +10.1 ps                         |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| SS period at zero setup slack                  | 1,136.3 ps (T17)                 | about 1,144 ps (1,250 ps less the setup slack) |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Workload power                                 | 38.50 mW                         | 38.95 mW                                       |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Of which macros, clock group, registers, logic | 27.95, 2.69, 7.12, 0.73 mW       | 27.95, 2.89, 7.38, 0.73 mW                     |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Of which the spare registers, the other spares | \-                               | 0.251 mW, 0.2 uW                               |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Macro clock duty, u_merge to u_table.u_ram     | 1.5% to 66.1% (D2)               | the same RTL and bench                         |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Leakage at TT, at SS and 100 C                 | 1.2206, 1.525 mW                 | 1.2212, 1.531 mW                               |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Register skew (own check), sign-off skew, at   | 21.8, 20.7 ps                    | 13.7, 13.0 ps                                  |
| SS                                             |                                  |                                                |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| core_clk insertion at SS, flops' mean, SRAM    | 260.5, 234.2 ps                  | 247.2, 250.8 ps                                |
| pins                                           |                                  |                                                |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Worst clock slew at SS (own check)             | 85.6 ps                          | 83.9 ps                                        |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Static IR drop, worst rail                     | 0.198%                           | 0.316%                                         |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Wire length                                    | 515,433 um                       | 519,031 um                                     |
+------------------------------------------------+----------------------------------+------------------------------------------------+
| Block cycles, workload and worst case          | 5,370.2, 9,809                   | 5,370.2, 9,809                                 |
+------------------------------------------------+----------------------------------+------------------------------------------------+

8 Not checked and open
======================

- The spare layout misses two correlation targets, 58.3% of nets within 10% of their extracted capacitance and a global-route slack 33.1 ps from sign-off's, as L20 does (pending list).
- Six of the 100 worst setup paths of L23 carry 132.2 ps of hold cells on their launch segment, which the hold-cost check fails (pending list). The hold repair's second pass put them there at the tree stage, and a fix of that pass, or a post-route stage that moves them to the hold ends' load pins, was not tried in this release.
- The workload power is 0.45 mW above release 1.4's, 0.15 mW more than aimed at. Half the spare registers would recover about 0.13 mW, at half the register capacity, and was not tried.
- No change with a clock domain crossing, with a register of a gated bank, or with a hold miss that spare hold cells must mend has been run through the metal-only stage (findings DR-56, DR-57 and DR-62). A register added by a metal-only change joins no scan chain.
- The channel beside u_table in front of u_symbuf1's pins holds no cluster, and its hold buffers lie up to 32.3 um from one.
- The rehearsal change's constraints and crossings need no entry, since it adds no crossing register, so the seventh step of the procedure has not been run.

