..
   ==================================================================
   runs.rst : table of the runs that decided something
   ==================================================================

=================
enargite_enc runs
=================

Each run is named by an id that the documents and the README cite. Timing is at the SS corner with 5% derates and 30 ps of setup uncertainty. Placement timing uses ideal clocks and placement-estimated wires. Area is the standard-cell area of the netlist, without the 18,484 um2 of macros. Layout runs (L) give the flow's own final timing, on the router's extraction up to L4 and in L6 and on sign-off's own extractor in L5 and from L7 on; sign-off runs (F) give sign-off's, on its extraction, as the worst over both modes and the slow and fast corners. DRC is the router's count for layout runs and the deck's judged rules for sign-off runs. A dash marks a figure that the stage does not give.

+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| Run | Stage reached                      | MERGE_WIDTH   | WNS (ps)  | TNS     | Hold  | Overflow | DRC | Area um2  |
+=====+====================================+===============+===========+=========+=======+==========+=====+===========+
| S1  | synthesis, first complete RTL      | 16            | \-        | \-      | \-    | \-       | \-  | 9,695     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S2  | synthesis, first complete RTL      | 8             | \-        | \-      | \-    | \-       | \-  | 7,973     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S3  | synthesis                          | 16            | \-        | \-      | \-    | \-       | \-  | 8,547     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S4  | synthesis                          | 8             | \-        | \-      | \-    | \-       | \-  | 7,324     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P1  | placement, layout check failed     | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P2  | placement                          | 8             | +113.4    | 0       | \-    | \-       | \-  | 8,508     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S5  | synthesis, commit 3ccbd31          | 8             | \-        | \-      | \-    | \-       | \-  | 7,318     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P3  | placement, commit 3ccbd31          | 8             | +156.2    | 0       | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L2  | routed, filled, GDS streamed       | 8             | +79.6     | 0       | +7.2  | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F2  | sign-off of L2, crossings failed   | 8             | +107.0    | 0       | +6.4  | 0        | 0   | 8,803     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F3  | sign-off of L2, SIGNOFF PASS       | 8             | +107.0    | 0       | +6.4  | 0        | 0   | 8,803     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S6  | synthesis, fitted layer table      | 8             | \-        | \-      | \-    | \-       | \-  | 7,320     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L3  | routed, filled, GDS streamed       | 8             | +70.9     | 0       | +9.7  | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F4  | sign-off of L3, three checks fail  | 8             | +91.2     | 0       | +8.8  | 0        | 0   | 8,649     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L4  | routed, filled, GDS streamed       | 8             | +100.3    | 0       | +9.4  | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F5  | sign-off of L4, stopped            | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F6  | sign-off of L4, SIGNOFF PASS       | 8             | +122.0    | 0       | +9.3  | 0        | 0   | 8,651     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F7  | clean rebuild of L4, SIGNOFF PASS  | 8             | +122.0    | 0       | +9.3  | 0        | 0   | 8,651     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L5  | ECO on L4's netlist, GDS streamed  | 8             | +121.5    | 0       | +10.3 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L6  | hold misses only, L4's netlist     | 8             | +108.9    | 0       | +9.8  | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F8  | sign-off timing alone on L6        | 8             | +126.7    | 0       | +9.8  | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S7  | synthesis, table fold in selector  | 8             | \-        | \-      | \-    | \-       | \-  | 7,370     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L7  | routed, ECO, filled, GDS streamed  | 8             | +110.2    | 0       | +11.1 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F9  | sign-off of L7, electrical fails   | 8             | +119.2    | 0       | +11.2 | 0        | 0   | 8,671     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L8  | routed, ECO, filled, GDS streamed  | 8             | +91.7     | 0       | +10.6 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F10 | clean rebuild of L8, SIGNOFF PASS  | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S8  | synthesis, release 1.1 RTL         | 8             | \-        | \-      | \-    | \-       | \-  | 7,394     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K1  | functional ECO on L8, GDS          | 8             | +92.1     | 0       | +10.4 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F11 | sign-off of K1, electrical fails   | 8             | +107.4    | 0       | +10.4 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K2  | ECO, ports behind their buffers    | 8             | +92.2     | 0       | +10.6 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F12 | clean rebuild of L8, SIGNOFF PASS  | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F13 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S9  | synthesis, grade at 1.111 ns       | 8             | \-        | \-      | \-    | \-       | \-  | 7,450     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P4  | placement, grade, scan path fails  | 8             | -648.0    | -648.0  | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L9  | grade, routed, ECO, filled, GDS    | 8             | +96.1     | 0       | +10.6 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F14 | sign-off of L9, locked bench fails | 8             | +115.1    | 0       | +10.6 | 0        | 0   | 8,710     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L10 | grade, guarded hold repair         | 8             | +107.7    | 0       | +11.6 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F15 | sign-off of L10, SIGNOFF OPEN      | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F16 | clean rebuild of L8, SIGNOFF PASS  | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F17 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F18 | clean grade run (L10), OPEN        | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F19 | sign-off of L10 on the repaired    | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
|     | bench, SIGNOFF PASS                |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S10 | synthesis, compact variant         | 8             | \-        | \-      | \-    | \-       | \-  | 7,394     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P5  | placement, compact, centred pins   | 8             | +147.0    | 0       | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L11 | compact, routed, ECO, fill, GDS    | 8             | +119.0    | 0       | +10.7 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P6  | placement, L8's pin pattern        | 8             | -58.8     | -149.1  | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L12 | compact, routed, small tree leaves | 8             | +124.1    | 0       | +10.2 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P7  | placement and tree, room beside    | 8             | +110.0    | 0       | \-    | \-       | \-  | \-        |
|     | cells                              |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P8  | placement and tree, density 0.50   | 8             | +114.3    | 0       | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L13 | compact, room beside every cell    | 8             | +126.6    | 0       | +10.3 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F20 | sign-off of L13, power goal fails  | 8             | +126.5    | 0       | +10.3 | 0        | 0   | 8,728     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P9  | placement and tree, room beside    | 8             | +72.9     | 0       | \-    | \-       | \-  | \-        |
|     | registers                          |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L14 | compact, room beside registers     | 8             | +138.5    | 0       | +10.8 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L15 | L14 with power recovery            | 8             | +132.1    | 0       | +10.4 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P10 | placement and tree, density 0.70   | 8             | +96.5     | 0       | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P11 | placement and tree, two sites of   | 8             | +166.6    | 0       | \-    | \-       | \-  | \-        |
|     | room                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L16 | compact, density 0.70, the         | 8             | +120.8    | 0       | +10.1 | 0        | 0   | \-        |
|     | variant's layout                   |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F21 | sign-off of L16, SIGNOFF OPEN      | 8             | +120.9    | 0       | +10.2 | 0        | 0   | 8,730     |
|     | (power)                            |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F22 | clean rebuild of L8, SIGNOFF PASS  | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F23 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F24 | clean grade run (L10), SIGNOFF     | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F25 | clean compact run (L16), OPEN      | 8             | +120.9    | 0       | +10.2 | 0        | 0   | 8,730     |
|     | (power)                            |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S11 | synthesis, low-power patch         | 8             | \-        | \-      | \-    | \-       | \-  | 7,387     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L17 | low-power, tree, on the release    | 8             | -43.9     | -95.9   | +10.1 | \-       | \-  | \-        |
|     | outline by mistake                 |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L18 | low-power, tree with ICGx4 gates,  | 8             | +67.2     | 0       | +10.0 | \-       | \-  | \-        |
|     | release outline                    |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L19 | low-power, routed, ECO, fill, GDS  | 8             | +126.3    | 0       | +10.5 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F26 | sign-off of L19, FAIL (leakage)    | 8             | +126.5    | 0       | +10.5 | 0        | 0   | 8,803     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S12 | synthesis, RVT as well             | 8             | \-        | \-      | \-    | \-       | \-  | 7,420     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L20 | low-power, RVT synthesis, routed,  | 8             | +113.7    | 0       | +10.2 | 0        | 0   | \-        |
|     | the variant's layout               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F27 | power check of L20                 | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F28 | clean rebuild of L8, SIGNOFF PASS  | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F29 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F30 | clean grade run (L10), SIGNOFF     | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F31 | clean compact run (L16), OPEN      | 8             | +120.9    | 0       | +10.2 | 0        | 0   | 8,730     |
|     | (power)                            |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F32 | clean low-power run (L20), SIGNOFF | 8             | +114.0    | 0       | +10.3 | 0        | 0   | 8,679     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P12 | spare placement, 76 clusters,      | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
|     | legality failed                    |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| P13 | spare placement, 69 clusters,      | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
|     | clock pins open; routed, ECO stage |               |           |         |       |          |     |           |
|     | stopped                            |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L21 | spare registers on the tree, 69    | 8             | +105.6    | 0       | +10.3 | 0        | 0   | \-        |
|     | clusters, routed                   |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F33 | whole sign-off on L21, stopped on  | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
|     | tie names                          |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L22 | 65 clusters, tie nets renamed,     | 8             | +118.7    | 0       | +11.2 | 0        | 0   | \-        |
|     | routed                             |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F34 | whole sign-off on L22, record only | 8             | +118.7    | 0       | +11.2 | 0        | 0   | 8,904     |
|     | failed                             |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| L23 | two HB4 in each cluster, routed,   | 8             | +106.0    | 0       | +10.1 | 0        | 0   | \-        |
|     | the spare variant's layout         |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F35 | whole sign-off on L23, record only | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | failed                             |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F37 | clean release 1.0 run (L8),        | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
|     | SIGNOFF PASS                       |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F38 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F39 | clean grade run (L10), SIGNOFF     | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F40 | clean compact run (L16), OPEN      | 8             | +120.9    | 0       | +10.2 | 0        | 0   | 8,730     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F41 | clean low-power run (L20), SIGNOFF | 8             | +114.0    | 0       | +10.3 | 0        | 0   | 8,679     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F42 | clean spare run (L23), SIGNOFF     | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F43 | clean rehearsal run (K3 on L23),   | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | record only failed                 |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| S13 | synthesis, release 1.6 RTL         | 8             | \-        | \-      | \-    | \-       | \-  | 7,424     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K4  | metal ECO on L23, routing held to  | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
|     | M4, stopped with 199,126           |               |           |         |       |          |     |           |
|     | violations                         |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K5  | metal ECO, guides to M4, M5 taken  | 8             | \-        | \-      | \-    | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K6  | metal ECO, M5 allowed, M6 and M7   | 8             | \-        | \-      | \-    | 0        | 0   | \-        |
|     | taken                              |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K7  | metal ECO, layers set by net       | 8             | -195.7    | -271.5  | +10.1 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K8  | metal ECO, 300 ps mapping, a held  | 8             | \-        | \-      | \-    | 0        | 0   | \-        |
|     | net moved                          |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K9  | metal ECO, three routing variants, | 8             | \-        | \-      | \-    | 0        | 0   | \-        |
|     | held nets moved                    |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K10 | metal ECO, held neighbours fixed,  | 8             | \-        | \-      | \-    | 0        | 0   | \-        |
|     | a net moved                        |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K11 | metal ECO, all neighbours fixed    | 8             | \-        | \-      | \-    | 0        | 3   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K12 | metal ECO, neighbours fixed or     | 8             | +106.0    | 0       | +10.1 | 0        | 0   | \-        |
|     | kept, 14 slew violations           |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K13 | metal ECO with five spare buffers  | 8             | +106.0    | 0       | +10.1 | 0        | 0   | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F44 | frozen, equiv and rtl on K13       | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| K14 | K13 again, with its list of        | 8             | +106.0    | 0       | +10.1 | 0        | 0   | \-        |
|     | objects                            |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F45 | release 1.6 run (K14), SIGNOFF     | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F46 | clean-clone release 1.6 (K14),     | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | SIGNOFF PASS                       |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| V1  | equivalence of K14's edit before   | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
|     | routing, passed                    |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| V2  | V1 with two joins swapped, failed  | 8             | \-        | \-      | \-    | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F47 | clean release 1.0 run (L8),        | 8             | +107.0    | 0       | +10.7 | 0        | 0   | 8,670     |
|     | SIGNOFF PASS                       |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F48 | clean ECO run (K2), SIGNOFF PASS   | 8             | +107.2    | 0       | +10.6 | 0        | 0   | 8,705     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F49 | clean grade run (L10), SIGNOFF     | 8             | +107.9    | 0       | +10.9 | 0        | 0   | 8,714     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F50 | clean compact run (L16), OPEN      | 8             | +120.9    | 0       | +10.2 | 0        | 0   | 8,730     |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F51 | clean low-power run (L20), SIGNOFF | 8             | +114.0    | 0       | +10.3 | 0        | 0   | 8,679     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F52 | clean spare run (L23), SIGNOFF     | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | PASS                               |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+
| F53 | clean release 1.6 run (K14),       | 8             | +106.0    | 0       | +10.1 | 0        | 0   | 8,928     |
|     | SIGNOFF PASS                       |               |           |         |       |          |     |           |
+-----+------------------------------------+---------------+-----------+---------+-------+----------+-----+-----------+

The bench runs are listed apart, since they time the RTL in cycles.

+-----+-------------------------------------------------------+-------------+--------------+--------------+
| Run | Checks                                                | MERGE_WIDTH | block_cycles | worst        |
+=====+=======================================================+=============+==============+==============+
| B0  | lock, design, bench                                   | 16          | 5,093        | 11,704       |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B1  | lock, design, bench                                   | 8           | 5,220        | 14,780       |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B2  | lock, design, bench, mutants, commit 3ccbd31          | 8           | 5,220        | 14,780       |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B3  | lock, design, bench; table fold, periods between      | 8           | 5,219.8      | 9,807.5      |
|     | out_last beats                                        |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B4  | lock, design, bench; periods between first output     | 8           | 5,429.1      | 9,809.7      |
|     | beats, mixed run fails                                |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B5  | lock, design, bench; periods at the intake            | 8           | 5,370.2      | 9,809.0      |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B6  | lock, design, bench, coverage, mutants, commit        | 8           | 5,370.2      | 9,809.0      |
|     | 14001b7                                               |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B7  | release 1.1 RTL in F11: lock, design, bench, coverage,| 8           | 5,370.2      | 9,809.0      |
|     | mutants                                               |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B8  | release 1.1 RTL: mutants of a second draw (seed 2)    | 8           | \-           | \-           |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B9  | grade at 1.111 ns, stand-in bench: lock, design,      | 8           | 5,370.2      | 9,809.0      |
|     | bench, coverage, mutants                              |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B10 | grade, stand-in bench in F18's run: lock, design,     | 8           | 5,370.2      | 9,809.0      |
|     | bench, coverage, mutants                              |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B11 | grade, stand-in bench on L10's netlists: gatesim      | 8           | \-           | \-           |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B12 | grade, bench with the locked repair in F19's run:     | 8           | 5,370.2      | 9,809.0      |
|     | lock, design, bench, coverage, mutants, gatesim       |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B13 | compact variant, the same bench in F21's run: lock,   | 8           | 5,370.2      | 9,809.0      |
|     | design, bench, coverage, mutants, gatesim             |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B14 | low-power variant, the same bench in F32's run: lock, | 8           | 5,370.2      | 9,809.0      |
|     | design, bench, coverage, mutants, gatesim             |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B15 | release 1.6, the patched bench with its expanded run: | 8           | 5,370.2      | 9,809.0      |
|     | lock, design, bench, coverage, mutants, in F45 with   |             |              |              |
|     | gatesim                                               |             |              |              |
+-----+-------------------------------------------------------+-------------+--------------+--------------+

S5, P3 and B2 are the continuous-integration run of commit 3ccbd31, which also proved the placed netlist equal to the RTL (1,731 of 1,731 points, run E1) and passed the early constraint checks on the placed layout (constrained, exceptions, sdc and taps, run X1). B2's mutation check caught 26 of 30 mutants over all modules and 17 of 20 in control logic; runs/bench.rst lists the survivors.

S6 is the synthesis of the frozen RTL with the layer table fitted to L2's extraction, from which L3 and L4 were built; runs/second_route.rst records L3 and L4, runs/second_signoff.rst F4 to F7, and runs/correlation.rst the layer RC fit and the correlation runs R1 to R6.

L5 and L6 were built from S6's netlist, as L4 was, to try the post-route ECO with sign-off's extractor (runs/post_route_eco.rst) and the hold repair of missed ends with the chain-end rule (runs/hold_and_chain_ends.rst). S7 is the synthesis of the RTL with the table fold, and L7, F9, L8 and the sign-off runs on L8 are recorded in runs/closure.rst. B3 to B6 are recorded in runs/bench.rst, R7 in runs/correlation.rst, and the layer residuals R8 and the stage-margin comparisons M1 to M4 in the flow documentation and plan section 7.

F47 to F53 are the seven parts of one ``make signoff`` from a clean checkout of commit d4ac984 (runs/release.rst, section 7), the last of them release 1.6. S13 to F46 are release 1.6, the change in metal on L23, with B15 its bench runs, K4 to K14 the metal-only stage, F44 and F45 its sign-off runs in the working tree and F46 its build and sign-off alone in a clean clone, and V1 and V2 the equivalence of the edited netlist before routing, on the edit and on a copy with two joins swapped; runs/spare_eco1.rst records them. F37 to F43 are the seven parts of one ``make signoff`` from a clean checkout of commit 9147e82 (runs/release.rst, section 6), the last of them the rehearsal of a metal-only change on L23. P12 to F36 are the spare variant, with E3 its early check, T18 its clock probe, K3 the rehearsal change on L23 and F36 the frozen and equivalence checks on it; runs/spare.rst records them. F28 to F32 are the five parts of one ``make signoff`` from a clean checkout of commit 5939021 (runs/release.rst, section 5). S11 to F27 are the low-power variant, with Q2 and Q3 its power and leakage tables, T16 its tree trace, T17 its period at zero slack, D1 and D2 its macro clock duty runs, E2 a scratch power recovery, M8 its stage-margin comparison and B14 the bench's run in F32; runs/lp.rst records them. F22 to F25 are the four parts of one ``make signoff`` from a clean checkout of commit c3c03c9 (runs/release.rst, section 4). S10 to F21 are the compact variant at 800 MHz, with B13 the bench's run in F21, P7 to P11 scratch runs of the placement and tree stages, U1 and U2 its channel counts, T13 to T15 its timing and tree probes, M7 its stage-margin comparison and Q1 its leakage at each corner; runs/compact.rst records them. F19 is the whole sign-off command on L10 after the repair of the status-read test was locked into the grade's bench, with B12 the bench's run in it. Its row in runs/signoff.csv, under the name enargite_enc_900, replaces the row of F15 and F18, which was recorded under the name enargite_enc_900-locked of the locked bench. F16 to F18 are the three parts of one ``make signoff`` from a clean checkout of commit 867fcde (runs/release.rst), with B10 the stand-in bench's run in it, and B11 the stand-in bench on L10's netlists. S9 to F15 are the 900 MHz grade, timed at 1.111 ns, with B9 its stand-in bench run, T9 to T12 its timing probes, M5 and M6 its stage-margin comparisons and C1 a rebuild of L8 and K2 with the grade's flow changes; runs/grade_900.rst records them. T1 to T8 traced the timer difference on L8 and the hold buffer on its worst path (runs/timer_and_hold_buffer.rst). S8 is the synthesis of the RTL of release 1.1, from which the ECO of L8 was derived, and K1, K2, F11 to F13, B7 and B8 are recorded in runs/eco1.rst. F12 and F13 are the two parts of one ``make signoff`` from a clean checkout.
