..
   ==================================================================
   release.rst : release 1.0 of enargite_enc
   ==================================================================

=============================
Release 1.0 of enargite_enc
=============================

Release 1.0 is commit 4ad2f91. Its RTL, constraints, flow and sign-off configuration equal those of commit 59612d7, from which run F10 built the release. F10 was ``make signoff`` in a clean clone with an empty build folder. It rebuilt layout L8 byte for byte, and the whole sign-off command gave SIGNOFF PASS with 28 checks passed and its figures recorded in runs/signoff.csv. The project's own checks passed except the correlation check, whose two misses stand in the pending list. The block is therefore not signed off against every target of the specification. The closure record gives the runs that led to the release.

The release run's main figures are given below.

+----------------------------------------------+--------------------------------+
| Figure                                       | Value                          |
+==============================================+================================+
| Setup slack, both modes, SS, TT and FF       | +107.0 ps                      |
+----------------------------------------------+--------------------------------+
| Hold slack                                   | +10.7 ps                       |
+----------------------------------------------+--------------------------------+
| Worst-case block (bench_block_cycles_worst)  | 9,809 cycles, bound 10,240     |
+----------------------------------------------+--------------------------------+
| Sustained workload (bench_block_cycles)      | 5,370.2 cycles, bound 10,240   |
+----------------------------------------------+--------------------------------+
| Random blocks (bench_block_cycles_random)    | 9,629 cycles                   |
+----------------------------------------------+--------------------------------+
| Die area                                     | 52,589 um2, bound 52,590       |
+----------------------------------------------+--------------------------------+
| Cells synthesized                            | 60,328                         |
+----------------------------------------------+--------------------------------+
| Cell area                                    | 8,670 um2                      |
+----------------------------------------------+--------------------------------+
| Wire length                                  | 567,299 um                     |
+----------------------------------------------+--------------------------------+
| Power on the workload, TT (estimate)         | 53.65 mW                       |
+----------------------------------------------+--------------------------------+
| Static IR drop (estimate)                    | 0.28% of VSS, 0.27% of VDD     |
+----------------------------------------------+--------------------------------+

``make views`` then built the hand-off views from the same build and read each back, in about one minute. The views and their read-back are given below. The timing models and the parasitics rest on the macros' typical-only views and are estimates where a path touches a macro.

+----------------+--------------------------------+------------------------------------------------+
| View           | File                           | Read back                                      |
+================+================================+================================================+
| GDS            | enargite_enc.gds               | top enargite_enc on 241.056 x 218.160 um, 140  |
|                |                                | port and 2 supply labels, 299 cells            |
+----------------+--------------------------------+------------------------------------------------+
| Abstract       | enargite_enc.lef               | 142 pins, 140 signal ports and 2 supplies, as  |
|                |                                | in the layout                                  |
+----------------+--------------------------------+------------------------------------------------+
| Timing models  | enargite_enc_SS.lib,           | 140 pins each, clocks core_clk and ring_clk,   |
|                | enargite_enc_TT.lib,           | scan_en and scan_mode held                     |
|                | enargite_enc_FF.lib            |                                                |
+----------------+--------------------------------+------------------------------------------------+
| Netlist        | enargite_enc.v                 | 750,394 instances, linked with the cells and   |
|                |                                | macros                                         |
+----------------+--------------------------------+------------------------------------------------+
| Parasitics     | enargite_enc_SS.spef,          | read onto the netlist at each corner; 26       |
|                | enargite_enc_TT.spef,          | unloaded drivers without parasitics            |
|                | enargite_enc_FF.spef           |                                                |
+----------------+--------------------------------+------------------------------------------------+
| Constraints    | enargite_enc_func.sdc,         | read with the netlist and each corner's        |
|                | enargite_enc_shift.sdc         | parasitics; no sourced file or absolute path   |
+----------------+--------------------------------+------------------------------------------------+

``make integration-figures`` measured the pins, straps, chains and clock insertion of the integration notes on the same build.

The open items of the release are the two correlation targets: 61.3% of the nets over 20 um lie within 10% of their extracted capacitance against 90%, and the global-route slack (+59.4 ps) lies 47.6 ps from sign-off's against 25 ps. The macros' timing and power views are typical only, so power, IR drop and the timing of macro paths are estimates.
