..
   ==================================================================
   first_route.rst : run L2, clock tree, routing and fill
   ==================================================================

======================================
Run L2: clock tree, routing and fill
======================================

L2 took the placement of commit 1bfdde6 with the port buffers of the next commit through the clock tree, global and detailed routing and fill, and streamed the GDS. Every stage times func and shift at SS and FF on the flow's own parasitics; the margins of the stage settings apply. A trial of the same stages on the P2 placement had routed with +80.0 ps of setup at SS and +6.7 ps of hold at FF.

The table gives the figures of each stage.

+-------------------------+--------+--------------+--------+
| Figure                  | Tree   | Global route | Final  |
+=========================+========+==============+========+
| Stage margin (ps)       | 60     | 30           | 0      |
+-------------------------+--------+--------------+--------+
| Setup WNS at SS (ps)    | +25.4  | +53.1        | +79.6  |
+-------------------------+--------+--------------+--------+
| Setup TNS at SS         | 0      | 0            | 0      |
+-------------------------+--------+--------------+--------+
| Hold WNS at FF (ps)     | +10.0  | +10.0        | +7.2   |
+-------------------------+--------+--------------+--------+
| Logic cells             | 64,698 | 64,721       | 64,721 |
+-------------------------+--------+--------------+--------+
| Setup repair cells      | 99     | 123          | 123    |
+-------------------------+--------+--------------+--------+
| Hold buffers            | 2,489  | 3,362        | 3,362  |
+-------------------------+--------+--------------+--------+
| Clock tree cells        | 536    | 536          | 536    |
+-------------------------+--------+--------------+--------+

Global routing finished without overflow, and the detailed router left no violation. The tree stage ended 34.6 ps short of its 60 ps margin, and the global-route stage met its 30 ps margin by 23.1 ps.

The SRAM clock pins are taken off before the tree is built and hung on copies of the nearest leaf buffer of the register tree afterwards. The skew report of the finished layout at SS::

    Clock core_clk
      264.7 source latency u_core_reset.held$_DFF_P_/CLK ^
     -122.3 target latency u_sorter.u_engine_gate.u_cell/CLK ^
    --------------
      160.6 setup skew

That figure pairs a register with a clock gate, which is clocked early by design, so it is not the skew between registers. Sign-off's clock check (run F2) passed 16 of 16 items, including the port registers' spread about the mean arrival.

Open points from this run: the hold buffers grew by 873 at global route although few endpoints sat under the hold margin, and the global-route setup figure (+53.1 ps) lies 54 ps below sign-off's +107.0 ps (run F2), against the specification's 25 ps. Both are the subject of the correlation work.
