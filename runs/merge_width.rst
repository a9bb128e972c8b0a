..
   ==================================================================
   merge_width.rst : runs S1 to S4, choice of MERGE_WIDTH
   ==================================================================

====================================
Runs S1 to S4: choice of MERGE_WIDTH
====================================

The plan counts the cells at the first synthesis with MERGE_WIDTH = 16 and then sets the width within 8 to 16 nearest the planned 50,000 cells. Synthesis ran with the func constraints, the 150 ps synthesis margin, LVT and SLVT cells at SS, and the reset synchronizers and registers kept.

The first complete RTL (runs S1 and S2) was far above the plan, and most of it was the sorter's two stream window buffers. After the sorter and selector were reworked, the same two widths were synthesized again (S3 and S4).

+-----+-------------+-------------+--------+---------------+------------+
| Run | RTL         | MERGE_WIDTH | Cells  | Cell area um2 | SLVT share |
+=====+=============+=============+========+===============+============+
| S1  | first       | 16          | 81,939 | 9,695         | 9.7%       |
+-----+-------------+-------------+--------+---------------+------------+
| S2  | first       | 8           | 65,535 | 7,973         | 8.4%       |
+-----+-------------+-------------+--------+---------------+------------+
| S3  | reworked    | 16          | 70,885 | 8,547         | 6.3%       |
+-----+-------------+-------------+--------+---------------+------------+
| S4  | reworked    | 8           | 59,770 | 7,324         | 6.6%       |
+-----+-------------+-------------+--------+---------------+------------+

No width within 8 to 16 reaches 50,000 cells, so MERGE_WIDTH = 8 is chosen as the nearest and the planned size in the specification is corrected to about 60,000 cells. No function was added or removed to move the count. At 8 the sustained workload still runs at 5,220 cycles a block (bench run B1) against the goal of 10,240.

Lines from the synthesis report of S4::

    parameters                     MERGE_WIDTH=8
    cells                          59770
    slvt_share                     0.0655
    flops                          10955
    clock_gates                    5
    cell_area_um2                  7324.47
    macro_area_um2                 18483.64

Not checked by these runs: timing with wires (see run P2), and the split of the count by unit, which comes from unit synthesis estimates only.
