..
   ==================================================================
   runs.rst : table of the runs that decided something
   ==================================================================

=================
enargite_enc runs
=================

Each run is named by an id that the documents and the README cite. Timing is at the SS corner with 5% derates and 30 ps of setup uncertainty. Placement timing uses ideal clocks and placement-estimated wires. Area is the standard-cell area of the netlist, without the 18,484 um2 of macros. A dash marks a figure that the stage does not give.

+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| Run | Stage reached                      | MERGE_WIDTH   | WNS (ps)  | TNS     | Hold | Overflow | DRC | Area um2  |
+=====+====================================+===============+===========+=========+======+==========+=====+===========+
| S1  | synthesis, first complete RTL      | 16            | \-        | \-      | \-   | \-       | \-  | 9,695     |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| S2  | synthesis, first complete RTL      | 8             | \-        | \-      | \-   | \-       | \-  | 7,973     |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| S3  | synthesis                          | 16            | \-        | \-      | \-   | \-       | \-  | 8,547     |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| S4  | synthesis                          | 8             | \-        | \-      | \-   | \-       | \-  | 7,324     |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| P1  | placement, layout check failed     | 8             | \-        | \-      | \-   | \-       | \-  | \-        |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+
| P2  | placement                          | 8             | +113.4    | 0       | \-   | \-       | \-  | 8,508     |
+-----+------------------------------------+---------------+-----------+---------+------+----------+-----+-----------+

The bench runs are listed apart, since they time the RTL in cycles.

+-----+-------------------------------------------------------+-------------+--------------+--------------+
| Run | Checks                                                | MERGE_WIDTH | block_cycles | worst        |
+=====+=======================================================+=============+==============+==============+
| B0  | lock, design, bench                                   | 16          | 5,093        | 11,704       |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
| B1  | lock, design, bench                                   | 8           | 5,220        | 14,780       |
+-----+-------------------------------------------------------+-------------+--------------+--------------+
