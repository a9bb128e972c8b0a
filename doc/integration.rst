..
   ==================================================================
   integration.rst : chip integration notes of enargite_enc
   ==================================================================

==================================
enargite_enc Integration Notes
==================================

1 Design
========

enargite_enc is the block-sort entropy encoder of the inline storage compression chip, which carries sixteen copies of it. Each copy is one hardened block on ASAP7 with nine SRAM macros, 241.056 x 218.160 um, clocked by core_clk at 800 MHz and by ring_clk at 100 MHz. It takes sorted 4 KB blocks on a 32-bit valid/ready stream from the stream switch, which abuts its north edge, and returns them compressed on a 64-bit stream at the same edge. The configuration and status ring, scan, clocks and resets enter on the west edge. The function, ports and protocols are specified in the enargite_enc Interface Specification, and the design in the enargite_enc Design Specification.

The figures below are those of layout L8 and of the extraction of sign-off run F10, which rebuilt L8 byte for byte from a clean checkout of commit 59612d7 and read its final DEF. The block is not signed off (section 11).

2 Hand-off views
================

The views are built by ``make views`` after a layout and a whole sign-off run of it, and the target stops when the sign-off run read another final DEF. Every view is then read back by ``make views-check``, which ``make views`` runs last and which can also be run alone on views already built. The views and their read-back are listed below.

+--------------+------------------------+--------------------------------------+--------------------------------------+
| View         | File in build/views    | Content                              | Read back                            |
+==============+========================+======================================+======================================+
| Abstract     | enargite_enc.lef       | Outline, the 140 signal pins and the | Each pin against the port of the     |
|              |                        | VDD and VSS pins, and the            | final layout, with its direction and |
|              |                        | obstructions of every layer          | a shape                              |
+--------------+------------------------+--------------------------------------+--------------------------------------+
| Timing model | enargite_enc_SS.lib,   | Functional mode, one corner each,    | Pins against the layout. Every input |
|              | enargite_enc_TT.lib,   | written in a session of its own from | but the held ones has a setup check, |
|              | enargite_enc_FF.lib    | constraints without set_driving_cell | every output a clock arc and each    |
|              |                        | (section 10)                         | clock port its tree's delay          |
+--------------+------------------------+--------------------------------------+--------------------------------------+
| Netlist      | enargite_enc.v         | Routed netlist of 750,394 instances, | Links with the kit's cells and the   |
|              |                        | fill and tap cells included          | macros, ports and instance count     |
|              |                        |                                      | against the layout                   |
+--------------+------------------------+--------------------------------------+--------------------------------------+
| Parasitics   | enargite_enc_SS.spef,  | Sign-off's extraction of each        | Read onto the netlist at its corner. |
|              | enargite_enc_TT.spef,  | corner. The kit has one set of       | A driver without parasitics is       |
|              | enargite_enc_FF.spef   | extraction rules, so the three files | accepted only on a net without load, |
|              |                        | hold the same values                 | as on an unused SRAM output (26 such |
|              |                        |                                      | drivers)                             |
+--------------+------------------------+--------------------------------------+--------------------------------------+
| Constraints  | enargite_enc_func.sdc, | Both modes, written from the final   | Must stand alone, so that a line     |
|              | enargite_enc_shift.sdc | layout with its SS extraction, with  | that reads another file, runs a      |
|              |                        | their units stated                   | command of the build machine or      |
|              |                        |                                      | names an absolute path fails the     |
|              |                        |                                      | check. Each file is then read onto   |
|              |                        |                                      | the netlist with the parasitics of   |
|              |                        |                                      | every corner                         |
+--------------+------------------------+--------------------------------------+--------------------------------------+
| Layout       | enargite_enc.gds       | The final DEF merged with the kit's  | One top cell on the abstract's       |
|              |                        | cell layouts. The kit holds no       | outline, a label for every port and  |
|              |                        | layout for the SRAM macros, which    | supply, and no empty cell but the    |
|              |                        | stay empty cells                     | five macro types                     |
+--------------+------------------------+--------------------------------------+--------------------------------------+

``make views`` built and read back every view of layout L8 on F10's extraction. Read back on the netlist and that extraction, the functional constraints gave setup slacks of +91.7, +307.4 and +383.7 ps and hold slacks of +22.3, +15.5 and +10.6 ps at SS, TT and FF, and the shift constraints a setup slack of +3,902.8 ps at SS. These are shown for reference. Sign-off's own worst figures in run F10 are +107.0 ps setup (functional mode at SS) and +10.7 ps hold (FF). The read-back's setup slack at SS lies 15.3 ps below sign-off's on the same extraction, as the flow's own final figure does, because the read-back's timer adds delay for gate inputs that switch together, which sign-off's does not (Runs T1 to T8, section 2).

Some figures rest on assumptions and are estimates. The SRAM macros have a typical timing view only, which every corner uses with a 10% derate, so every path and clock figure that touches a macro is an estimate. Their power is taken as the specification's 2.5 mW a macro together with what their Liberty states, so the power and IR-drop figures of section 7 are estimates too.

``make integration-figures`` measures the figures of sections 3, 5, 7.1 and 8 on the final layout and on sign-off's extraction of it, and writes them to build/integration with the digests of the files it read. The pins and supplies come from the final DEF, the scan chains from the chain report of the layout, and the clock insertion delay from one timing session a mode and corner.

3 Pins
======

3.1 North edge
--------------

Both streams sit on the north edge, on M5, in the stream switch's pin order, with the intake west of the output and every bus in bit order from bit 0 at the west. Each pin is 0.024 um wide and 0.240 um deep, with its outer side on the die edge, and the pins stand 1.440 um apart. The groups are given below, with the x of the first and last pin centre from the die's west edge, measured on layout L8.

+--------------------------------+-------+-----------+--------------+--------------+
| Group                          | Pins  | Direction | First x (um) | Last x (um)  |
+================================+=======+===========+==============+==============+
| in_valid                       | 1     | in        | 35.340       |              |
+--------------------------------+-------+-----------+--------------+--------------+
| in_ready                       | 1     | out       | 36.780       |              |
+--------------------------------+-------+-----------+--------------+--------------+
| in_data[0] to in_data[31]      | 32    | in        | 38.220       | 82.860       |
+--------------------------------+-------+-----------+--------------+--------------+
| in_last                        | 1     | in        | 84.300       |              |
+--------------------------------+-------+-----------+--------------+--------------+
| in_origin[0] to in_origin[11]  | 12    | in        | 85.740       | 101.580      |
+--------------------------------+-------+-----------+--------------+--------------+
| out_valid                      | 1     | out       | 120.348      |              |
+--------------------------------+-------+-----------+--------------+--------------+
| out_ready                      | 1     | in        | 121.788      |              |
+--------------------------------+-------+-----------+--------------+--------------+
| out_data[0] to out_data[63]    | 64    | out       | 123.228      | 213.948      |
+--------------------------------+-------+-----------+--------------+--------------+
| out_last                       | 1     | out       | 215.388      |              |
+--------------------------------+-------+-----------+--------------+--------------+

The stream switch abuts the north edge and must place its matching pins at these x positions, on M5, in the same order. The gap of 18.768 um between in_origin[11] and out_valid is part of the pin plan.

3.2 West edge
-------------

The ring, clock, reset and scan pins sit on the west edge, on M4, in one group from north to south. Each pin is 0.240 um deep and 0.024 um wide, with its outer side on the die edge, and the pins stand 1.440 um apart. The table gives each pin's distance below the die's north-west corner and its y from the south edge, measured on layout L8.

+------------------------------+-----------+------------------------+----------------------+
| Pins                         | Direction | Below the corner (um)  | y (um)               |
+==============================+===========+========================+======================+
| ring_in                      | in        | 4.308                  | 213.852              |
+------------------------------+-----------+------------------------+----------------------+
| ring_out                     | out       | 5.748                  | 212.412              |
+------------------------------+-----------+------------------------+----------------------+
| ring_shift                   | in        | 7.188                  | 210.972              |
+------------------------------+-----------+------------------------+----------------------+
| ring_update                  | in        | 8.628                  | 209.532              |
+------------------------------+-----------+------------------------+----------------------+
| ring_rst_n                   | in        | 10.068                 | 208.092              |
+------------------------------+-----------+------------------------+----------------------+
| ring_clk                     | in        | 11.508                 | 206.652              |
+------------------------------+-----------+------------------------+----------------------+
| core_clk                     | in        | 12.948                 | 205.212              |
+------------------------------+-----------+------------------------+----------------------+
| core_rst_n                   | in        | 14.388                 | 203.772              |
+------------------------------+-----------+------------------------+----------------------+
| scan_mode                    | in        | 15.828                 | 202.332              |
+------------------------------+-----------+------------------------+----------------------+
| scan_en                      | in        | 17.268                 | 200.892              |
+------------------------------+-----------+------------------------+----------------------+
| scan_in[0] to scan_in[7]     | in        | 18.708 to 28.788       | 199.452 to 189.372   |
+------------------------------+-----------+------------------------+----------------------+
| scan_out[0] to scan_out[7]   | out       | 30.228 to 40.308       | 187.932 to 177.852   |
+------------------------------+-----------+------------------------+----------------------+

The south and east edges carry no signal pin.

4 Port timing
=============

The port budgets are the specification's, as the enargite_enc Interface Specification, section 2.2 gives them. Each delay counts from the clock edge at one reference register of the port's clock, which the constraints choose as the register whose clock arrival lies nearest the mean of all the clock's registers at every corner, and which the hand-off constraints name with -reference_pin. That register sees the clock about the mean insertion delay of section 5 after the clock pin, at the transition that the chip delivers there, so the budgets count from the clock as the block's registers see it. The budgets by mode are given below.

+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| Ports                      | Mode  | Clock     | Input delay  | Output delay | Driver            | Load  |
+============================+=======+===========+==============+==============+===================+=======+
| in_valid, in_data,         | func  | core_clk  | 0 to 450 ps  |              | BUFx4_ASAP7_75t_L | 5 fF  |
| in_last, in_origin,        |       |           |              |              |                   |       |
| out_ready                  |       |           |              |              |                   |       |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| in_ready, out_valid,       | func  | core_clk  |              | 0 to 560 ps  |                   | 5 fF  |
| out_data, out_last         |       |           |              |              |                   |       |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| ring_in, ring_shift,       | func  | ring_clk  | 0 to 5 ns    |              | BUFx4_ASAP7_75t_L | 10 fF |
| ring_update                |       |           |              |              |                   |       |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| ring_out                   | func  | ring_clk  |              | 0 to 5 ns    |                   | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| scan_in                    | func  | core_clk  | 0 to 625 ps  |              | BUFx4_ASAP7_75t_L | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| scan_out                   | func  | core_clk  |              | 0 to 625 ps  |                   | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| scan_en, scan_mode         | func  |           | Held at 0    |              | BUFx4_ASAP7_75t_L | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| core_rst_n, ring_rst_n     | func  | Own clock | Asynchronous |              | BUFx4_ASAP7_75t_L | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| Every input                | shift | Its own   | 0 to 5 ns    |              | BUFx4_ASAP7_75t_L | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+
| Every output               | shift | Its own   |              | 0 to 5 ns    |                   | 10 fF |
+----------------------------+-------+-----------+--------------+--------------+-------------------+-------+

A reset pin reaches only the two-flop synchronizer of its own domain, and its wire is bounded to one core_clk period instead of being timed to a clock. In shift mode both clocks run at 100 MHz and are timed as one domain.

The chip must guarantee the following for every copy:

- core_clk reaches the stream switch's registers at the same time as the block's registers, so the chip's tree delivers it to the block's core_clk pin earlier by the block's insertion delay of section 5. Any skew between the two comes out of the budgets.
- Every stream input reaches its pin at most 450 ps after that common edge and changes no earlier than the edge.
- The chip's path from an output pin to the register that captures it, with that register's setup time, takes at most 560 ps, and the register's hold time is covered by the path alone.
- Every input is driven at least as strongly as by BUFx4_ASAP7_75t_L, and no stream output carries more than 5 fF, nor any other output more than 10 fF. A chip that departs from these times the block with its timing model, which takes the real drive and load.
- The ring pins meet the same rules against ring_clk within 5 ns on each side.
- scan_en and scan_mode are held at 0 in functional operation, and scan_in at a defined level.

5 Clocks
========

5.1 Insertion delay
-------------------

The chip's tree must balance the sixteen copies against each other and against the stream switch, so each copy's insertion delay is given below, from its clock pin to the clock pins of its sinks. It was measured on layout L8 with the extraction of sign-off run F10, at each corner in a session of its own, without the OCV derates, for a rising edge at the pin with an ideal (0 ps) transition. The early and late figures lie about 15 ps apart at SS even without derates, because the timer loads each net with the least pin capacitance that the kit's Liberty gives for early arrivals and the greatest for late ones. The mean is that of each sink's midpoint between early and late. Scan shift mode gives the same figures, since the clock passes the same cells in both modes.

+------------------------------------------------------------+---------+---------+---------+
| Figure (ps)                                                | SS      | TT      | FF      |
+============================================================+=========+=========+=========+
| core_clk to its 10,801 flops, least early                  | 208.9   | 157.1   | 128.3   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to its flops, mean                                | 224.8   | 170.2   | 139.8   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to its flops, greatest late                       | 244.6   | 185.3   | 153.6   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to the nine SRAM clock pins, mean (estimate)      | 230.0   | 174.0   | 142.5   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 253.3   | 194.4   | 161.1   |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its 150 flops, least early                     | 72.6    | 56.1    | 46.7    |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its flops, mean                                | 76.5    | 60.3    | 51.0    |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its flops, greatest late                       | 80.0    | 63.3    | 54.0    |
+------------------------------------------------------------+---------+---------+---------+

A slower edge at the pin adds to every figure. The means at a 100 ps transition, measured the same way, are given below.

+----------------------------------------------+---------+---------+---------+
| Mean at a 100 ps transition (ps)             | SS      | TT      | FF      |
+==============================================+=========+=========+=========+
| core_clk to its flops                        | 239.2   | 179.8   | 146.3   |
+----------------------------------------------+---------+---------+---------+
| core_clk to the SRAM clock pins (estimate)   | 244.4   | 183.6   | 148.9   |
+----------------------------------------------+---------+---------+---------+
| ring_clk to its flops                        | 89.5    | 69.1    | 57.1    |
+----------------------------------------------+---------+---------+---------+

The registers behind the stream ports see core_clk at a mean of 225.6 ps (inputs) and 225.4 ps (outputs) at SS, within 0.8 ps of the mean of all flops. The timing models carry the least early and greatest late delay of each clock as its clock tree path, as a function of the transition at the pin.

5.2 Clock pins
--------------

The constraints limit the transition on every clock path to 100 ps, from the clock pin to the register clock pins, and the chip must deliver each clock to its pin within that limit. The block's tree meets it with the worst transition and the pin loads below, measured on layout L8 with F10's extraction (transition) and taken from the timing models that ``make views`` wrote from L8 (capacitance).

+------------------------------------------------------------+---------+---------+---------+
| Figure                                                     | SS      | TT      | FF      |
+============================================================+=========+=========+=========+
| Worst transition in the core_clk tree, at the u_symbuf0    | 81.8    | 71.0    | 66.1    |
| clock pin (ps)                                             |         |         |         |
+------------------------------------------------------------+---------+---------+---------+
| Worst transition in the ring_clk tree (ps)                 | 49.3    | 40.8    | 37.8    |
+------------------------------------------------------------+---------+---------+---------+
| core_clk pin capacitance (fF)                              | 12.00   | 12.18   | 12.45   |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk pin capacitance (fF)                              | 16.30   | 16.48   | 16.76   |
+------------------------------------------------------------+---------+---------+---------+

5.3 Clock relations
-------------------

In functional mode ring_clk is asynchronous to core_clk, and the two meet only at the configuration and status crossings inside the block, which the enargite_enc Design Specification, section 6.2 describes. The chip needs no phase relation between them and may take ring_clk from any 100 MHz source. In scan shift mode the tester drives both clocks at 100 MHz with their rising edges together at the pins, and the chains pass between the domains through lockup latches.

6 Resets and the ring
=====================

6.1 Resets
----------

core_rst_n and ring_rst_n are active low and asynchronous, and each is synchronized on its own clock inside the block, on assertion and on release. Each must be held low for at least 4 ring_clk cycles (40 ns) with both clocks running, as the enargite_enc Interface Specification, section 8.3 requires. The outcome of each reset alone at the ports is summarized below, and the Interface Specification, sections 8.1, 8.2 and 8.4 gives it in full.

+--------------------+----------------------------------------------------------------------------------+
| Reset              | At the ports                                                                     |
+====================+==================================================================================+
| core_rst_n alone   | Counting as the first the core_clk edge at which the pin is first sampled low, a |
|                    | stream transfer can still complete on the first three edges, and none completes  |
|                    | from the fourth until the reset has ended and in_ready or out_valid has risen    |
|                    | again. Every block in the encoder is dropped. After the release the first output |
|                    | is the reset marker, and in_ready rises only once a configuration has arrived    |
|                    | from the ring. ring_out and the ring's contents are not affected                 |
+--------------------+----------------------------------------------------------------------------------+
| ring_rst_n alone   | ring_out is 0 and ring_shift and ring_update are ignored while the ring is in    |
|                    | reset. The ring segment clears to 0 and the defaults are sent to the core once,  |
|                    | for the blocks that start after they arrive. Blocks in the encoder and the       |
|                    | streams go on                                                                    |
+--------------------+----------------------------------------------------------------------------------+
| Both               | Each domain behaves as for its own reset, and the core receives the defaults     |
|                    | whatever the order of the releases                                               |
+--------------------+----------------------------------------------------------------------------------+

6.2 Ring daisy chain
--------------------

Each copy holds a 64-bit segment of the configuration and status ring on ring_clk. The chip chains the copies by connecting ring_out of one to ring_in of the next, and broadcasts ring_shift and ring_update to all of them. ring_in goes straight into the segment's bit 63 and ring_out comes straight from its bit 0, so each copy adds one register stage to the chain and a bit on ring_in appears on ring_out after 64 shift edges. On a ring_clk edge with ring_shift at 1 and ring_update at 0 every segment shifts by one bit toward bit 0. On an edge with ring_update at 1 each segment hands bits 12:0 to its configuration and loads its status, whatever ring_shift is. The Interface Specification, section 6 gives the fields and the crossing times.

The connection from ring_out of one copy to ring_in of the next must fit the budgets of section 4 (5 ns each side of a 10 ns cycle). ring_clk reaches the flops 72.6 to 80.0 ps after its pin at SS (section 5), so the chip must hold the ring_clk skew between neighbouring copies below the least delay from one copy's ring_clk pin through its ring_out flop to the next copy's ring_in, to keep hold.

7 Power
=======

7.1 Rails and straps
--------------------

The block has one supply, VDD, and one ground, VSS. The grid is built from rails on M1 and M2 along the rows, straps on M5, M6 and M7, and straps on M8 and M9, with the supply pins on M9. The straps are listed below, measured on the final DEF of layout L8. The centre of the first strap is given from the die's west edge for vertical straps and from its south edge for horizontal ones.

+------------------+------------+------------+--------------+------------------+------------------+
| Layer            | Direction  | Width (um) | Pitch per    | VDD straps,      | VSS straps,      |
|                  |            |            | net (um)     | first centre     | first centre     |
|                  |            |            |              | (um)             | (um)             |
+==================+============+============+==============+==================+==================+
| M5               | vertical   | 0.120      | 2.160        | 110, 2.652       | 110, 2.460       |
+------------------+------------+------------+--------------+------------------+------------------+
| M6               | horizontal | 0.288      | 2.700        | 79, 3.057        | 80, 2.673        |
+------------------+------------+------------+--------------+------------------+------------------+
| M7               | vertical   | 0.544      | 5.400        | 44, 4.864        | 44, 4.160        |
+------------------+------------+------------+--------------+------------------+------------------+
| M8               | horizontal | 1.600      | 5.400        | 39, 5.760        | 40, 3.160        |
+------------------+------------+------------+--------------+------------------+------------------+
| M9, supply pins  | vertical   | 1.600      | 5.400        | 44, 5.760        | 44, 3.160        |
+------------------+------------+------------+--------------+------------------+------------------+

7.2 Connection of the chip grid
-------------------------------

The chip's grid connects to the 88 M9 pins. The VDD pins are centred from x = 5.760 to 237.960 um and the VSS pins from x = 3.160 to 235.360 um, each 1.600 um wide and 5.400 um apart within a net, and all run from y = 2.151 to 216.009 um. M8 under them carries the block's own straps. The chip can join the pins in two ways: with straps on the Pad layer, the one routing layer of ASAP7 above M9, crossing the block with V9 cuts onto the pins, or with M9 straps that continue the pins at the same x and width across the south edge. The abstract obstructs M9 over the whole span of the pins, which a router may count against a cut that lands on a pin.

7.3 IR drop and power
---------------------

The specification's limit of 2% static IR drop per rail is taken as the block's own share, from its M9 pins to its cells, with ideal supplies at the pins. The drop of the chip's grid up to the pins adds to it and must be budgeted by the chip. The figures below are those of sign-off run F10 on the sustained workload, with 2.5 mW assumed for each SRAM macro, and they are estimates.

+------------------------------------+--------------------+--------+
| Figure                             | Value              | Run    |
+====================================+====================+========+
| Static IR drop, worst rail         | 1.95 mV (0.28%)    | F10    |
+------------------------------------+--------------------+--------+
| Power on the workload, one copy    | 53.6 mW            | F10    |
+------------------------------------+--------------------+--------+
| Of which in the SRAM macros        | 43.1 mW            | F10    |
+------------------------------------+--------------------+--------+
| Leakage, one copy                  | 1.2 mW             | F10    |
+------------------------------------+--------------------+--------+
| Sixteen copies on the workload     | About 858 mW       | F10    |
+------------------------------------+--------------------+--------+

8 Scan
======

Full scan runs through eight chains, which hold the 10,951 scan flops. Chain i shifts from scan_in[i] to scan_out[i], and the chains are balanced to within one flop. Every scan flop drives the chain from its inverting output, so a bit is inverted at every flop, and the three lockup latches do not invert. The chains of layout L8 are listed below, from the scan input on.

+---------------+-------------------------+---------+----------+------------------------------------------------+
| Chain         | Ports                   | Flops   | Lockup   | Clock domains from scan_in                     |
|               |                         |         | latches  |                                                |
+===============+=========================+=========+==========+================================================+
| 0             | scan_in[0], scan_out[0] | 1,369   | 1        | 61 ring_clk flops, latch, 1,308 core_clk flops |
+---------------+-------------------------+---------+----------+------------------------------------------------+
| 1             | scan_in[1], scan_out[1] | 1,369   | 1        | 8 ring_clk flops, latch, 1,361 core_clk flops  |
+---------------+-------------------------+---------+----------+------------------------------------------------+
| 2             | scan_in[2], scan_out[2] | 1,368   | 1        | 1,287 core_clk flops, latch, 81 ring_clk flops |
+---------------+-------------------------+---------+----------+------------------------------------------------+
| 3 to 7        | scan_in[i], scan_out[i] | 1,369   | 0        | core_clk only                                  |
+---------------+-------------------------+---------+----------+------------------------------------------------+

In shift mode scan_en and scan_mode are 1, both clocks run at 100 MHz with aligned edges, and every port is budgeted at 5 ns each side (section 4). The project's gate-level shift simulation holds both reset pins high and ring_shift and ring_update at 0 during shift, and the chip's test set-up should do the same. In scan_mode the reset synchronizers are bypassed and each domain reset follows its inverted pin, so the tester controls the resets directly. In functional operation scan_en and scan_mode must be held at 0. The functional constraints hold them by case analysis, so the timing model has no arc on these two pins.

9 Placement of the copies
=========================

The block is a hard macro of 241.056 x 218.160 um. Its rows and macros keep 2.16 um from its outline, and its macros keep their halos inside it, so the chip needs no halo around the block for the block's own sake. The rules for the sixteen copies are these:

- Every copy is placed in orientation N. The stream switch's pin order fixes it, and the abstract allows no other.
- The north edge abuts the copy's stream switch, with the pins of section 3.1 meeting.
- The west edge keeps a routing channel in front of its 26 pins for the ring chain, scan, clocks and resets. No copy or other block abuts it.
- The south and east edges have no signal pins and may abut. Where the chip joins the supply pins with M9 straps across the south edge, that edge stays open on M9 (section 7.2).
- No chip signal crosses the block. Its layers M1 to M9 all carry the block's shapes, and its extraction and timing count no wire above it. The chip's supply straps on Pad or M9 are the one exception.

10 Mode of the timing models
============================

The timing models describe functional mode at each corner, with scan_en and scan_mode held at 0, because that is the mode in which the chip times its paths to and from the block. Scan shift runs at 100 MHz with 5 ns budgets on every pin, and the chip times it with the netlist, the parasitics and the shift constraints, which the read-back of section 2 has shown to link and read together. Each model was written from constraints without set_driving_cell, since the model would otherwise count the assumed driver into every arc of the clock pin, and it therefore takes the chip's own drive and load. The models have no arc between core_clk and ring_clk, since the two are asynchronous. Their figures that rest on the SRAM macros are estimates, like the macros' own timing.

The hand-off constraints name internal register pins as the reference of every port delay (section 4), so they apply only where the block's netlist is loaded, as when the block is timed from its netlist and parasitics. A chip that times the block from its models writes its own constraints for these ports.

11 Open items
=============

The block is not signed off. The whole sign-off command passed on layout L8 (run F10), and the items below stay open. The first two are the pending misses of the sign-off configuration.

+------------------------+----------------------------------+----------------------------------------------+
| Item                   | State                            | Effect on integration                        |
+========================+==================================+==============================================+
| Global-route slack     | 47.6 ps apart, 25 ps allowed     | None on the views, a target of the flow      |
| against sign-off       | (L8, F10)                        |                                              |
+------------------------+----------------------------------+----------------------------------------------+
| Net capacitance        | 61.3% of nets within 10%, 90%    | None on the views, a target of the flow      |
| against extraction     | wanted (L8, F10)                 |                                              |
+------------------------+----------------------------------+----------------------------------------------+
| SRAM layouts           | The kit has no layout for the    | The GDS holds them as empty cells, which the |
|                        | five macro types                 | chip's stream must fill. Sign-off's DRC and  |
|                        |                                  | LVS took them as black boxes, and its DRC    |
|                        |                                  | ran on 110 of the die's 550 windows (F10)    |
+------------------------+----------------------------------+----------------------------------------------+
| SRAM timing and power  | Typical-only timing, assumed     | The figures of sections 5 and 7 that rest on |
|                        | power                            | them are estimates                           |
+------------------------+----------------------------------+----------------------------------------------+
| Supply connection      | The abstract obstructs M9 over   | Neither way of joining the chip's grid to    |
|                        | the supply pins                  | the pins (section 7.2) has been tried with a |
|                        |                                  | chip grid                                    |
+------------------------+----------------------------------+----------------------------------------------+

12 Release 1.1
==============

Release 1.1 is layout K2, the functional ECO of Design Specification section 16 on layout L8. It adds the status field blocks_folded in bits 63:50 of the ring segment, which read as zero in release 1.0: the number of blocks since the core reset, modulo 2^14, whose founded tables the sort budget folded, counted with blocks_done when the block's last beat has been sent (Interface Specification, section 6.2). Firmware that reads the status sees the same fields as before in bits 49:0. The ports, pins, outline and the place of every cell of L8 are unchanged, as the frozen check of run F13 shows, so the pin tables of section 3, the power grid of section 7 and the placement rules of section 9 hold for both releases. ``make eco-views`` builds and reads back the hand-off views of K2 in ``build/eco1/views``.

The figures that moved are given below. The timing, power and IR figures are sign-off's, on its extraction of each layout.

+--------------------------------+--------------------+--------------------+------------+
| Figure                         | Release 1.0 (L8)   | Release 1.1 (K2)   | Runs       |
+================================+====================+====================+============+
| Setup slack, worst of both     | +107.0 ps          | +107.2 ps          | F10, F13   |
| modes and corners              |                    |                    |            |
+--------------------------------+--------------------+--------------------+------------+
| Hold slack, worst              | +10.7 ps           | +10.6 ps           | F10, F13   |
+--------------------------------+--------------------+--------------------+------------+
| Power on the workload, one     | 53.6 mW            | 53.7 mW            | F10, F13   |
| copy (estimate)                |                    |                    |            |
+--------------------------------+--------------------+--------------------+------------+
| Static IR drop, worst rail     | 0.28%              | 0.28%              | F10, F13   |
| (estimate)                     |                    |                    |            |
+--------------------------------+--------------------+--------------------+------------+
| core_clk register skew, SS     | 21.6 ps            | 22.7 ps            | F10, K2    |
+--------------------------------+--------------------+--------------------+------------+
| Worst clock transition, SS     | 81.8 ps            | 81.8 ps            | F10, K2    |
+--------------------------------+--------------------+--------------------+------------+
| Scan flops                     | 10,951             | 10,996             | L8, K2     |
+--------------------------------+--------------------+--------------------+------------+
| Standard cells without fill    | 66,230             | 66,529             | L8, K2     |
| and taps                       |                    |                    |            |
+--------------------------------+--------------------+--------------------+------------+

The new flops hang on existing leaves of the tree. The clock insertion delays of section 5.1, measured in the same way on K2 with the extraction of run F13 (``make eco-integration-figures``), are given below. The greatest late delay of ring_clk grew by 7.2 ps at SS, on the leaf that took all 14 new ring_clk flops, and the core_clk figures moved by at most 1.1 ps.

+------------------------------------------------------------+---------+---------+---------+
| Figure (ps), release 1.1                                   | SS      | TT      | FF      |
+============================================================+=========+=========+=========+
| core_clk to its 10,832 flops, least early                  | 208.9   | 157.1   | 128.4   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to its flops, mean                                | 225.0   | 170.3   | 140.0   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to its flops, greatest late                       | 245.7   | 185.4   | 153.6   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to the SRAM clock pins, mean (estimate)           | 230.3   | 174.1   | 142.6   |
+------------------------------------------------------------+---------+---------+---------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 254.0   | 194.9   | 161.5   |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its 164 flops, least early                     | 72.6    | 56.1    | 46.7    |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its flops, mean                                | 77.7    | 61.1    | 51.7    |
+------------------------------------------------------------+---------+---------+---------+
| ring_clk to its flops, greatest late                       | 87.2    | 68.1    | 57.4    |
+------------------------------------------------------------+---------+---------+---------+

The scan chains of release 1.1 are given below. The new flops were stitched between flops of their own clock domain, so the lockup latches and the chain ends are those of release 1.0.

+----------+---------+-----------+----------------------------------------------------+
| Chain    | Flops   | Lockup    | Clock domains from scan_in                         |
|          |         | latches   |                                                    |
+==========+=========+===========+====================================================+
| 0        | 1,375   | 1         | 67 ring_clk flops, latch, 1,308 core_clk flops     |
+----------+---------+-----------+----------------------------------------------------+
| 1        | 1,375   | 1         | 14 ring_clk flops, latch, 1,361 core_clk flops     |
+----------+---------+-----------+----------------------------------------------------+
| 2        | 1,375   | 1         | 1,292 core_clk flops, latch, 83 ring_clk flops     |
+----------+---------+-----------+----------------------------------------------------+
| 3        | 1,375   | 0         | core_clk only                                      |
+----------+---------+-----------+----------------------------------------------------+
| 4 to 7   | 1,374   | 0         | core_clk only                                      |
+----------+---------+-----------+----------------------------------------------------+

13 900 MHz grade
================

The 900 MHz grade of release 1.1 is layout L10 (Design Specification, section 17). It takes the site of release 1.0: the outline, ports, pins, pin order and supply pins are L8's, as the frozen check of run F15 shows, so the pin tables of section 3 and the grid connection of section 7 hold. Its cells are placed and routed anew, so the figures below are the grade's own. ``make g900-views`` writes and reads back its hand-off views in ``build/g900/views``, and ``make g900-integration-figures`` measures the clock figures.

13.1 Clock and port timing
--------------------------

core_clk runs at 1.111 ns. The stream budgets of section 4 are unchanged, and the scan pins' func budget, half the period, is 555 ps. The chip's obligations of section 4 stand with the shorter period. The clocks meet on a common edge only every 11.11 us, so in func the grade's constraints bound the scan inputs into ring_clk flops, the ring_clk paths to the scan outputs and the lockup latches' paths by one core_clk period, as the crossings are bounded, and check no hold on them. A chip that times the grade flat takes these bounds with the hand-off constraints. The registers behind the stream ports see core_clk at a mean of 234.5 ps (inputs) and 234.4 ps (outputs) at SS, within 0.7 ps of the mean of all flops.

13.2 Clock insertion
--------------------

The insertion delays below were measured on L10 with the extraction of run F15, as section 5.1 describes (rising edge, no derates, 0 ps transition at the pin). Scan shift mode gives the same figures.

+------------------------------------------------------------+----------+----------+----------+
| Figure (ps), 900 MHz grade                                 | SS       | TT       | FF       |
+============================================================+==========+==========+==========+
| core_clk to its 10,832 flops, least early                  | 220.2    | 167.4    | 135.8    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, mean                                | 233.8    | 177.0    | 145.2    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, greatest late                       | 248.7    | 189.0    | 156.8    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the nine SRAM clock pins, mean (estimate)      | 240.8    | 181.8    | 148.9    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 251.0    | 190.3    | 157.3    |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its 164 flops, least early                     | 90.9     | 71.2     | 59.5     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, mean                                | 95.3     | 74.7     | 62.9     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, greatest late                       | 101.4    | 81.0     | 69.4     |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, mean at a 100 ps transition         | 249.6    | 187.9    | 152.7    |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, mean at a 100 ps transition         | 110.4    | 84.9     | 69.9     |
+------------------------------------------------------------+----------+----------+----------+

The core_clk figures are about 9 ps above release 1.1's and the ring_clk figures about 18 ps above, since the grade's tree was built anew. The worst transition in the core_clk tree is 75.2 ps at SS, 52.9 ps at TT and 45.9 ps at FF, and in the ring_clk tree 49.1, 43.9 and 41.9 ps, within the 100 ps limit (own clock tree check of L10). The clock pins load the chip's tree with the capacitances of the grade's timing models, 7.41 fF (core_clk) and 11.59 fF (ring_clk) at SS.

13.3 Scan
---------

The grade's chains were stitched anew on its placement. Each holds 1,374 or 1,375 flops, and chains 0, 2 and 3 pass between the clocks through one lockup latch each (chain 0: 3 ring_clk flops, then core_clk; chain 2: 76 ring_clk flops, then core_clk; chain 3: core_clk, then 85 ring_clk flops). The tester's view of the chains is that of section 8, with the grade's own chain report.

13.4 Power
----------

The figures below are those of sign-off run F15 on the sustained workload at 900 MHz, with 2.5 mW assumed for each SRAM macro, and are estimates.

+------------------------------------+----------------------+----------------------+
| Figure                             | Release 1.1 (F13)    | 900 MHz grade (F15)  |
+====================================+======================+======================+
| Static IR drop, worst rail         | 1.95 mV (0.28%)      | 2.06 mV (0.29%)      |
+------------------------------------+----------------------+----------------------+
| Power on the workload, one copy    | 53.7 mW              | 57.5 mW              |
+------------------------------------+----------------------+----------------------+
| Of which in the SRAM macros        | 43.1 mW              | 45.5 mW              |
+------------------------------------+----------------------+----------------------+
| Leakage at TT, one copy            | 1.24 mW              | 1.25 mW              |
+------------------------------------+----------------------+----------------------+
| Sixteen copies on the workload     | About 859 mW         | About 920 mW         |
+------------------------------------+----------------------+----------------------+

13.5 Open items
---------------

The whole sign-off command on L10 gives SIGNOFF PASS on the bench with the repair of its status-read test (run F19), but the grade is not signed off against every target. The correlation targets are missed on the grade's own global route, with 27.6 ps between its slack and sign-off's, 60.3% of nets within 10% of their extracted capacitance and 80 of sign-off's 100 worst paths within 5% of their extracted delay (F15), and these too are targets of the flow, not of the views. The SRAM items of section 11 hold for the grade as for the releases.

14 Compact variant
==================

The compact variant of release 1.1 is layout L16 (Design Specification, section 18), for the sixteen sites of the chip. Its function, ports, port budgets and clocks are release 1.1's at 800 MHz, and its outline, pin positions, clock tree and power are its own. ``make cmp-views`` writes and reads back its hand-off views in ``build/compact/views``, and ``make cmp-integration-figures`` measures the figures below in ``build/compact/integration``.

14.1 Outline and pins
---------------------

The die is 201.744 x 218.160 um (44,012 um2), with the core 2.16 um inside each edge, against 241.056 x 218.160 um for releases 1.0 and 1.1. The ports keep their edges, layers and order, as the frozen check of run F21 shows against L8. The 114 stream pins keep L8's pattern on M5, 0.024 x 0.240 um at a 1.44 um pitch, moved west as one by 25.92 um: in_valid lies 9.420 um from the die's north-west corner, in_origin[11] at 75.660 um, out_valid at 94.428 um and out_last at 189.468 um, so a stream switch made for release 1.0 abuts the variant with its own pin pattern moved by the same distance. The 26 west pins keep the places of section 3, from ring_in 4.308 um below the north-west corner to scan_out[7]. The supply pins are straps on M9 at the pitch of section 7, 36 for VDD and 37 for VSS on the narrower die.

14.2 Clock and port timing
--------------------------

core_clk runs at 1.25 ns, and the port budgets of section 4 are unchanged. The insertion delays below were measured on L16 with the extraction of run F21, as section 5.1 describes (rising edge, no derates, 0 ps transition at the pin). Scan shift mode gives the same figures.

+------------------------------------------------------------+----------+----------+----------+
| Figure (ps), compact variant                               | SS       | TT       | FF       |
+============================================================+==========+==========+==========+
| core_clk to its 10,832 flops, least early                  | 241.8    | 178.6    | 143.7    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, mean                                | 254.5    | 190.5    | 154.9    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, greatest late                       | 273.9    | 209.7    | 173.8    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the nine SRAM clock pins, mean (estimate)      | 259.6    | 194.8    | 158.4    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 273.7    | 209.1    | 172.7    |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its 164 flops, least early                     | 57.4     | 43.7     | 36.0     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, mean                                | 60.3     | 45.9     | 37.8     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, greatest late                       | 63.3     | 48.0     | 39.5     |
+------------------------------------------------------------+----------+----------+----------+

The core_clk figures lie about 30 ps above release 1.0's at SS, since the variant's tree has more upper levels (runs record of the variant, section 4), and the ring_clk figures about 16 ps below. The worst transition in the core_clk tree is 72.7 ps at SS and in the ring_clk tree 23.5 ps, within the 100 ps limit (own clock tree check of L16). The register skew of core_clk is 21.0 ps at SS, within the 30 ps allowance.

14.3 Scan
---------

The chains were stitched anew on the variant's placement. Each holds 1,374 or 1,375 flops. Chain 0 passes from 1,210 core_clk flops through one lockup latch to the 164 ring_clk flops and ends on one of them, and the other seven chains hold core_clk flops only.

14.4 Power
----------

The figures below are those of sign-off run F21 on the sustained workload at 800 MHz, with 2.5 mW assumed for each SRAM macro, and the leakage at SS of run Q1. All are estimates.

+------------------------------------+----------------------+----------------------+
| Figure                             | Release 1.1 (F13)    | Compact variant      |
+====================================+======================+======================+
| Power on the workload, one copy    | 53.70 mW             | 53.81 mW (F21)       |
+------------------------------------+----------------------+----------------------+
| Of which in the SRAM macros        | 43.09 mW             | 43.09 mW             |
+------------------------------------+----------------------+----------------------+
| Of which in the clock tree         | 2.53 mW              | 2.65 mW              |
+------------------------------------+----------------------+----------------------+
| Leakage at TT, one copy            | 1.24 mW              | 1.23 mW              |
+------------------------------------+----------------------+----------------------+
| Leakage at SS and 100 C, one copy  | 1.63 mW              | 1.59 mW (Q1)         |
+------------------------------------+----------------------+----------------------+
| Sixteen copies, workload power     | 859 mW               | 861 mW               |
+------------------------------------+----------------------+----------------------+
| Sixteen copies, leakage at SS      | 26.1 mW              | 25.5 mW              |
+------------------------------------+----------------------+----------------------+
| Static IR drop, worst rail         | 1.95 mV (0.28%)      | 1.93 mV (0.275%)     |
+------------------------------------+----------------------+----------------------+

14.5 Open items
---------------

The variant is not signed off. The whole sign-off command on L16 passes every check but the power goal, 53.81 mW against release 1.1's 53.70 mW, which stands in the pending list with its cause in the clock tree. Two correlation targets are missed on its own global route (57.5% of nets within 10% of their extracted capacitance, 97 of the 100 worst paths within 5%), and these are targets of the flow, not of the views. The SRAM items of section 11 hold for the variant as for the releases.


15 Low-power variant
====================

The low-power variant is layout L20 (Design Specification, section 19), which the chip integrates in place of release 1.3. Its function, ports, port budgets, clocks, outline and pins are those of release 1.3, and its power, clock insertion and timing models are its own. ``make lp-views`` writes and reads back its hand-off views in ``build/lp/views``, and ``make lp-integration-figures`` measures the figures below in ``build/lp/integration``.

15.1 What does not change
-------------------------

The die is 201.744 x 218.160 um, and every pin keeps the layer, shape and place of release 1.3 (section 14.1). The sign-off configuration's frozen check holds the ports, pin shapes, pin order and outline of L20 against L16's final DEF, so a copy of the variant stands where a copy of release 1.3 stands and abuts the same stream switch and ring. The supply pins are the same straps on M9. The interface, the resets and the scan chains' ports are those of release 1.3.

15.2 Clock and port timing
--------------------------

core_clk runs at 1.25 ns, and the port budgets of section 4 are unchanged. The insertion delays below were measured on L20 with sign-off's extraction of each corner, as section 5.1 describes (rising edge, no derates, 0 ps transition at the pin). Scan shift mode gives the same figures.

+------------------------------------------------------------+----------+----------+----------+
| Figure (ps), low-power variant                             | SS       | TT       | FF       |
+============================================================+==========+==========+==========+
| core_clk to its 10,832 flops, least early                  | 245.8    | 181.3    | 145.6    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, mean                                | 260.5    | 195.0    | 158.6    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, greatest late                       | 280.7    | 209.5    | 170.3    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the nine SRAM clock pins, mean (estimate)      | 234.2    | 175.0    | 141.6    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 253.2    | 189.7    | 154.0    |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its 164 flops, least early                     | 45.9     | 34.4     | 28.1     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, mean                                | 48.7     | 36.5     | 29.7     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, greatest late                       | 51.9     | 38.9     | 31.6     |
+------------------------------------------------------------+----------+----------+----------+

The core_clk flops' mean at SS lies 6 ps above release 1.3's (260.5 against 254.5 ps) and the ring_clk flops' 11.6 ps below it. The nine SRAM clock pins, now behind a clock gate each, arrive about 26 ps before the flops' mean at SS, against 5 ps after it on release 1.3. The timing models of release 1.3 therefore do not serve the variant, and the variant's own Liberty views must be used. The worst transition in the core_clk tree is 85.6 ps at SS and in the ring_clk tree 25.6 ps, within the 100 ps limit.

15.3 Scan
---------

The chains were stitched anew on the variant's placement, 1,374 or 1,375 flops each. Chain 0 passes from 1,230 core_clk flops through a lockup latch to 144 ring_clk flops and ends on one of them, and chain 1 starts on 20 ring_clk flops and passes through a lockup latch to 1,354 core_clk flops. The other six chains hold core_clk flops only. In shift and capture every clock gate is open, the SRAM gates included, since their test enable is scan_mode.

15.4 Power
----------

The figures below are those of sign-off run F32 on the sustained workload at 800 MHz, with 2.5 mW assumed for each SRAM macro, and the leakage at SS and 100 C of F32's own check. All are estimates.

+--------------------------------------+------------------------+--------------------------+
| Figure                               | Release 1.3 (F21)      | Low-power variant (F32)  |
+======================================+========================+==========================+
| Power on the workload, one copy      | 53.81 mW               | 38.50 mW                 |
+--------------------------------------+------------------------+--------------------------+
| Of which in the SRAM macros          | 43.09 mW               | 27.95 mW                 |
+--------------------------------------+------------------------+--------------------------+
| Of which in the clock group          | 2.80 mW                | 2.69 mW                  |
+--------------------------------------+------------------------+--------------------------+
| Leakage at TT, one copy              | 1.23 mW                | 1.22 mW                  |
+--------------------------------------+------------------------+--------------------------+
| Leakage at SS and 100 C, one copy    | 1.59 mW (Q1)           | 1.53 mW                  |
+--------------------------------------+------------------------+--------------------------+
| Sixteen copies, workload power       | 861 mW                 | 616 mW                   |
+--------------------------------------+------------------------+--------------------------+
| Sixteen copies, leakage at SS        | 25.5 mW                | 24.4 mW                  |
+--------------------------------------+------------------------+--------------------------+
| Static IR drop, worst rail           | 1.93 mV (0.275%)       | 1.39 mV (0.198%)         |
+--------------------------------------+------------------------+--------------------------+

Each macro's clock now runs only in the cycles that access it, from 1.5% of the cycles for u_merge to 66.1% for u_table.u_ram on the workload. A stream with more accesses a block, such as the worst-case stream, draws more.

15.5 Open items
---------------

The variant passes the whole sign-off command with every goal of its limits (F32). Two correlation targets of the flow are missed on its own global route (57.7% of nets within 10% of their extracted capacitance, and the global-route slack 34.8 ps from sign-off's), and these are targets of the flow, not of the views. The gates' enables are not tested by scan, since scan_mode opens every gate. The SRAM items of section 11 hold for the variant as for the releases, and the saving of the macro clock gates rests on the macros' typical Liberty, which charges clock energy on every edge.

16 Spare variant
================

The spare variant is layout L23 (Design Specification, section 20), which the chip integrates in place of the low-power variant of section 15. It is that variant with 65 clusters of spare cells in its base layers, so that a functional change after tape-out can be made in the metal layers alone. ``make spare-views`` writes and reads back its hand-off views in ``build/spare/views``, and ``make spare-integration-figures`` measures the figures below in ``build/spare/integration``.

16.1 What does not change
-------------------------

The function, the interface, the resets, the port budgets and the clocks are those of the low-power variant. The die is 201.744 x 218.160 um, and every pin keeps the layer, shape and place of release 1.3. The sign-off configuration's frozen check holds the ports, pin shapes, pin order and outline of L23 against L16's final DEF, and the pin report of L23 equals that of L20 line for line. The eight scan chains have the same ports, lengths and lockup latches as in section 15.3, stitched anew on L23's placement. The spares join no chain and change no function, and the final netlist is proved equal to the RTL.

16.2 What changes
-----------------

Each cluster holds 24 spare cells and four tie cells on about 3.2 um2, fixed in the rows at one point of a 20 um grid wherever the logic stands: two NAND2, one each of NOR2, AND2, OR2, AOI21, OAI21, AOI22 and XNOR2, two OAI22, three inverters, two HB1 and two HB4 hold cells, a BUFx2, an LVT BUFx4 and four SDFHx1 registers, all RVT but the BUFx4. Every signal input of a spare is tied low and every output is open. The spare registers' clock pins are on the core_clk tree, so that sign-off's constraint check finds every register clocked, and they draw clock pin power in every cycle. The spares' names are spare_cNN_KIND_K, and the spare report (``make spare-report``) lists each cluster's place and content and the spares still free.

The tree was built anew with 260 more sinks, and its insertion delays differ from section 15.2 by up to 13 ps. The low-power variant's timing models therefore do not serve this variant, and its own Liberty views must be used. The delays below were measured on L23 with sign-off's extraction of each corner (rising edge, no derates, 0 ps transition at the pin), as section 5.1 describes. Scan shift mode gives the same figures.

+------------------------------------------------------------+----------+----------+----------+
| Figure (ps), spare variant                                 | SS       | TT       | FF       |
+============================================================+==========+==========+==========+
| core_clk to its 11,092 flops, least early                  | 234.8    | 175.8    | 143.4    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, mean                                | 247.2    | 186.5    | 152.7    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to its flops, greatest late                       | 262.2    | 197.6    | 162.6    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the nine SRAM clock pins, mean (estimate)      | 250.8    | 187.0    | 151.0    |
+------------------------------------------------------------+----------+----------+----------+
| core_clk to the SRAM clock pins, greatest late (estimate)  | 262.1    | 195.7    | 158.2    |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its 164 flops, least early                     | 47.9     | 36.5     | 30.1     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, mean                                | 51.1     | 38.8     | 32.1     |
+------------------------------------------------------------+----------+----------+----------+
| ring_clk to its flops, greatest late                       | 54.7     | 41.6     | 34.5     |
+------------------------------------------------------------+----------+----------+----------+

The core_clk flops' mean at SS lies 13.3 ps below the low-power variant's (247.2 against 260.5 ps), and the nine SRAM clock pins now arrive 3.6 ps after that mean, against 26 ps before it. The ring_clk flops' mean lies 2.4 ps above it. The worst transition in the clock trees is 52.8 ps at SS by sign-off's measure.

The figures below are those of sign-off run F35 on the sustained workload at 800 MHz, with 2.5 mW assumed for each SRAM macro, beside run F32 of the low-power variant. All are estimates.

+----------------------------------------------+--------------------------+--------------------------+
| Figure                                       | Low-power variant (F32)  | Spare variant (F35)      |
+==============================================+==========================+==========================+
| Power on the workload, one copy              | 38.50 mW                 | 38.95 mW                 |
+----------------------------------------------+--------------------------+--------------------------+
| Of which in the SRAM macros                  | 27.95 mW                 | 27.95 mW                 |
+----------------------------------------------+--------------------------+--------------------------+
| Of which in the clock group                  | 2.69 mW                  | 2.89 mW                  |
+----------------------------------------------+--------------------------+--------------------------+
| Of which in the spare registers' clock pins  | \-                       | 0.25 mW                  |
+----------------------------------------------+--------------------------+--------------------------+
| Leakage at TT, one copy                      | 1.221 mW                 | 1.221 mW                 |
+----------------------------------------------+--------------------------+--------------------------+
| Sixteen copies, workload power               | 616 mW                   | 623 mW                   |
+----------------------------------------------+--------------------------+--------------------------+
| Static IR drop, worst rail                   | 1.39 mV (0.198%)         | 2.21 mV (0.316%)         |
+----------------------------------------------+--------------------------+--------------------------+

16.3 Metal-only changes
-----------------------

A change after tape-out is made by the procedure of the Design Specification, section 20.4, on the spare layout's final database, and only the metal and via masks change. The change is given as a patch over the RTL and a netlist edit on the spares (``spare/rehearsal/`` holds a rehearsed example), ``make spare-eco`` runs the edit and routes it with every cell, tap and fill cell in place, and the change's own sign-off configuration keeps the base layers, pins, pin order and outline of the spare layout and proves the changed netlist equal to the patched RTL's synthesis. The chip team then takes the changed GDS and the views built from it, and every copy of the block on the chip keeps its base masks. A change that needs more spares of a kind than the clusters near it hold, or more hold delay than the spare hold cells give, or any change of a macro or clock gate, needs new base layers.

16.4 Open items
---------------

The spare registers cost 0.25 mW of clock pin power, and the variant draws 0.45 mW more than the low-power variant, under the limit of 39.5 mW but over the 0.3 mW aimed at. The correlation targets of the flow and the SRAM items of section 11 stand as for the low-power variant. A register added by a metal-only change is not tested by scan.

17 Release 1.6
==============

Release 1.6 is layout K14 (Design Specification, section 21), a change of release 1.5's layout L23 in the metal layers alone, which the chip takes in place of release 1.5 by re-cutting the masks below. ``make spare-eco1`` makes the change on L23's final database, and ``make spare-eco1-views`` writes and reads back its hand-off views in ``build/spare_eco1/views``.

17.1 What changes
-----------------

Status bits 31:27 carry blocks_expanded, and last_beats narrows to bits 26:16 (Interface Specification, section 6.2). Firmware that reads last_beats in bits 31:16, as releases 1.0 to 1.5 allowed, must mask it to bits 26:16 before it reads a release 1.6 encoder, since it otherwise reads 2,048 more beats for each expanded block counted (finding DR-65). The segment holds no release number, so firmware learns the encoders' release from the chip it is built for, and treats bits 31:27 of an earlier release as absent, not as zero (DR-66).

The change re-cuts seven masks and holds the rest, as the table gives. The sign-off configuration's frozen check holds the base layers and each held layer of L23.

+------------------------------------------------------+------------+
| Layers                                               | Release    |
|                                                      | 1.6        |
+======================================================+============+
| Base layers (wells, implants, active, gate,          | Held       |
| contacts)                                            |            |
+------------------------------------------------------+------------+
| M1, V1, M2, V2, M3, V3, M4                           | Re-cut     |
+------------------------------------------------------+------------+
| V4, M5, V5, M6, V6, M7, V7, M8, V8, M9               | Held       |
+------------------------------------------------------+------------+

The change takes 43 of L23's 1,560 spares, in eight clusters of the north-west corner, and leaves 1,517. Those eight clusters have no AOI21xp5 left, and the nearest free ones are about 41 um from the status registers (Design Specification, section 21.7). ``make spare-report`` on the changed layout lists the spares still free by cluster.

17.2 What does not change
-------------------------

The die, the pins (layer, shape, place and order), the power grid, the clock trees and the scan chains are those of release 1.5, and so are the configuration, the output stream and the other status fields. The change adds no register: five registers that the narrowed last_beats frees hold the new counter, in their scan chains as before. The abstract has release 1.5's size and pins, with obstructions that differ on M3 and M4 alone. The clock insertion delays of section 16.2 stand, since no clock net was touched. The Liberty, netlist and parasitic views were written again from K14 and its sign-off extraction and read back, and these views, not release 1.5's, go with the re-cut masks. The table gives the figures of sign-off runs F42 and F45 on the sustained workload, power, leakage and IR drop as estimates.

+--------------------------------------+--------------------+--------------------+
| Figure                               | Release 1.5 (F42)  | Release 1.6 (F45)  |
+======================================+====================+====================+
| Power on the workload, one copy      | 38.95 mW           | 38.95 mW           |
+--------------------------------------+--------------------+--------------------+
| Leakage at TT, one copy              | 1.221 mW           | 1.221 mW           |
+--------------------------------------+--------------------+--------------------+
| Setup slack, func at SS              | +106.0 ps          | +106.0 ps          |
+--------------------------------------+--------------------+--------------------+
| Hold slack, func at FF               | +10.1 ps           | +10.1 ps           |
+--------------------------------------+--------------------+--------------------+
| Clock skew, sign-off                 | 13.0 ps            | 13.0 ps            |
+--------------------------------------+--------------------+--------------------+
| Static IR drop, worst rail           | 0.316%             | 0.316%             |
+--------------------------------------+--------------------+--------------------+
