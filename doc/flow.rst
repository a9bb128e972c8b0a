..
   ==================================================================
   flow.rst : production flow on ASAP7 for the next block
   ==================================================================

=============================
enargite_enc Production Flow
=============================

1 Flow
======

The flow takes a block from RTL to GDS on ASAP7, with the kit and the OpenROAD flow scripts' asap7 platform as installed on the build machine. A set-up step generates the technology files from the kit at build time, synthesis maps the RTL to LVT and SLVT cells at SS, and the layout stages run in the place-and-route tool with OpenROAD's commands. Make stamps the content of each stage's inputs and runs a stage again only when that content changes. The production flow that the next block takes over consists of the set-up script, the cell list, the layer RC table and the stage margins.

The stages, their scripts and their make targets are listed below.

+---------------------------+-------------------------------------------------+-------------+
| Stage                     | Scripts                                         | Make target |
+===========================+=================================================+=============+
| Technology set-up         | flow/tech_setup.py, flow/settings.mk            | setup       |
+---------------------------+-------------------------------------------------+-------------+
| Synthesis                 | tools/synth.tcl                                 | synth       |
+---------------------------+-------------------------------------------------+-------------+
| Floorplan                 | flow/floorplan.tcl, flow/floorplan_settings.tcl | floorplan   |
+---------------------------+-------------------------------------------------+-------------+
| Scan swap and power grid  | flow/scan_swap.tcl, flow/pdn.tcl                | pdn         |
+---------------------------+-------------------------------------------------+-------------+
| Placement and scan stitch | flow/place.tcl, flow/scan_stitch.tcl            | place       |
+---------------------------+-------------------------------------------------+-------------+
| Clock tree                | flow/cts.tcl, flow/hold_repair.tcl              | cts         |
+---------------------------+-------------------------------------------------+-------------+
| Global and detailed route | flow/route.tcl, flow/route_settings.tcl         | route       |
+---------------------------+-------------------------------------------------+-------------+
| Post-route ECO            | flow/eco.tcl, flow/extract.tcl                  | eco         |
+---------------------------+-------------------------------------------------+-------------+
| Fill and extraction       | flow/finish.tcl, flow/extract.tcl               | finish      |
+---------------------------+-------------------------------------------------+-------------+
| Stream out                | flow/gds.py                                     | gds         |
+---------------------------+-------------------------------------------------+-------------+

The ECO and fill stages time on parasitics that OpenROAD's extractor, the one that sign-off runs, takes from the stage's DEF with the platform's extraction rules and the via resistances of the layer table. The router's own extraction read 9.3% more capacitance than sign-off's on layout L4 (run L5), which left the flow's final setup slack 21.7 ps below sign-off's.

The post-route ECO runs between routing and fill on the routed database. It repairs the design rules, then setup without margin, since the parasitics are sign-off's, and hold to 10 ps, or 25 ps at the SRAM macro inputs. The cells and nets that it changed are then routed incrementally, and the parasitics are extracted again. ``eco.rpt`` lists the changes, or none, with the timing before and after. The stage fails when routing leaves a violation or an antenna, or when a slack ends below zero and below its earlier value.

The flow's timer and sign-off's differ in one setting. The flow's timer by default times the inputs of a gate that carry the same signal as switching together and adds delay for them on late paths, which sign-off's timer does not. On L8 that left the flow's final setup slack 15.3 ps below sign-off's, and 30.3 ps on the flow's own worst path, while hold agreed within 0.1 ps (runs T1 to T8). The difference errs on the safe side for setup, so the frozen stages keep the default. The setting that removes it is given in the tools' notes. The 900 MHz grade's settings (``TIMER_JOINT_INPUTS = 0``) time such inputs one by one from placement on, in every stage and check session.

Two weaknesses of the hold repair are left for the next layout of a block. The clock tree stage's repair also pads ends that meet its margin, since only the global-route and ECO repairs are held to the ends that miss. It also places its buffer at the first driver of a hold path, on a segment that setup-critical paths share. On L8, hold6386 behind u_counter.update_lane[16] pads four write-data pins of u_hist0 that would meet hold by 26.4 ps without it, and costs 24.0 ps of the block's setup slack in sign-off's timer (runs T5 and T8).

The 900 MHz grade removes the second weakness. With ``HOLD_SETUP_GUARD_PS`` set, each hold repair runs twice. The first pass marks every net whose driver has less setup slack than the guard in functional mode at SS as untouchable, so that its buffers pad a hold end on its own branch or at its load pins. The second pass, with every net free again, repairs what the first left, such as an end whose whole path is setup-critical. ``make hold-cost`` reports the hold cells on the 100 worst setup paths of the routed layout and their delay on each path, timed on sign-off's extraction. On the grade's layout L9, built with the plain repair, hold cells stood on 14 of those paths and took 104.4 ps of the worst; on L10, with a guard of 150 ps, they stand on 3, all at macro address pins, and on none of the worst 20.

2 Technology set-up
===================

2.1 Generation
--------------

``flow/tech_setup.py`` runs under ``make setup``, and under every target that needs ``build/tech``. It reads the technology settings of ``flow/settings.mk``, finds the platform in ``$FLOW_HOME/platforms/asap7`` and the kit in ``$PDK_ROOT/asap7``, and writes its files to ``build/tech``. No kit file is copied. The generated files name the kit's files by path, and the cell list names them by file name only.

The settings that the set-up reads are given below.

+------------------------+-----------------------------+-----------------------------------------------+
| Setting                | Value                       | Use                                           |
+========================+=============================+===============================================+
| PLATFORM               | asap7                       | Platform and kit folder                       |
+------------------------+-----------------------------+-----------------------------------------------+
| CORNERS                | SS TT FF                    | Liberty corners. The cells are read at the    |
|                        |                             | first one.                                    |
+------------------------+-----------------------------+-----------------------------------------------+
| VT_ORDER               | LVT SLVT RVT                | Flavours of the production list, in the order |
|                        |                             | in which they are read                        |
+------------------------+-----------------------------+-----------------------------------------------+
| SYNTH_VTS              | LVT SLVT                    | Flavours that synthesis maps to               |
+------------------------+-----------------------------+-----------------------------------------------+
| SLVT_MAX_SHARE         | 0.35                        | SLVT limit of the specification               |
+------------------------+-----------------------------+-----------------------------------------------+
| DROPPED_DRIVES         | xp33                        | Drive strengths left out of the list          |
+------------------------+-----------------------------+-----------------------------------------------+
| CELL_GROUPS            | INVBUF SIMPLE AO OA SEQ     | Liberty files of each flavour and corner      |
+------------------------+-----------------------------+-----------------------------------------------+
| MACROS                 | fakeram7_2048x39,           | Macro LEF and Liberty                         |
|                        | fakeram7_256x256,           |                                               |
|                        | fakeram_256x128,            |                                               |
|                        | fakeram7_64x256,            |                                               |
|                        | fakeram7_128x64             |                                               |
+------------------------+-----------------------------+-----------------------------------------------+
| MIN_SIGNAL_LAYER,      | M2, M7                      | Signal routing layers                         |
| MAX_SIGNAL_LAYER       |                             |                                               |
+------------------------+-----------------------------+-----------------------------------------------+
| RC_LAYERS              | M1 to M9                    | Layers of the RC table                        |
+------------------------+-----------------------------+-----------------------------------------------+
| LAYER_RC_FIT           | flow/layer_rc_fit.tsv       | Fitted RC of the signal layers (section 4)    |
+------------------------+-----------------------------+-----------------------------------------------+
| SYNTH_MARGIN_PS to     | 150, 100, 60, 30            | Stage margins (section 5)                     |
| GRT_MARGIN_PS          |                             |                                               |
+------------------------+-----------------------------+-----------------------------------------------+

The set-up writes the files below.

+-------------------------+---------------------------------------------------+---------------------------+
| File                    | Contents                                          | Read by                   |
+=========================+===================================================+===========================+
| tech.tcl                | Technology, cell and macro LEF, macro Liberty,    | Synthesis, every layout   |
|                         | cell GDS and CDL, cell Liberty by corner for the  | stage and check           |
|                         | layout and for synthesis                          |                           |
+-------------------------+---------------------------------------------------+---------------------------+
| tech.mk                 | The same lists for make and Python                | Stream out, equivalence   |
+-------------------------+---------------------------------------------------+---------------------------+
| layer_rc.tcl            | Resistance and capacitance of each layer and via  | Synthesis, every layout   |
|                         |                                                   | stage                     |
+-------------------------+---------------------------------------------------+---------------------------+
| settings.tcl,           | Stage margins, SLVT limit, flavour order,         | Synthesis, layout stages, |
| settings.json           | synthesis flavours, signal layers                 | checks, layout check      |
+-------------------------+---------------------------------------------------+---------------------------+
| dont_use_synthesis.txt, | Cells barred from each stage's optimization       | Synthesis, layout stages  |
| dont_use_layout.txt     |                                                   |                           |
+-------------------------+---------------------------------------------------+---------------------------+
| cells.tsv               | Every production cell with its Liberty group,     | The reader                |
|                         | role, area and use in each stage                  |                           |
+-------------------------+---------------------------------------------------+---------------------------+
| cell_list.txt           | The production cell list (section 3)              | make cell-list            |
+-------------------------+---------------------------------------------------+---------------------------+

2.2 Checks
----------

The set-up stops with a message when the kit or the settings do not give what it expects. Each kit file is found by a pattern, and exactly one file must match, so that a second release of a library in the kit stops the set-up instead of being mixed in. Every flavour must list the same cells at every corner, every cell with timing must have a LEF macro, and every LEF macro must carry its own flavour's suffix. Each macro's Liberty must hold that macro and no other. VT_ORDER must begin with LVT, every synthesis flavour must be in it, and the stage margins must not grow from synthesis to global route.

2.3 Rebuild
-----------

Make stamps the content of the set-up script, ``flow/settings.mk``, ``flow/layer_rc_fit.tsv`` and every Liberty, LEF, GDS and CDL file of the kit, the platform's RC table and extraction rules, and the two kit paths. A change to any of them runs the set-up again, and then synthesis, whose stamp holds the set-up's. The later stages run again only where the synthesized netlist or the technology files change in content.

3 Production cell list
======================

3.1 Threshold voltages
----------------------

The production list holds three flavours, read in the order LVT, SLVT, RVT, and the scan stitch gives the latches and buffers that it adds the first of them. Synthesis maps to LVT and SLVT only, because given RVT as well it moves most cells to RVT on the strength of its layout estimate. The layout stages use all three, and their repairs move cells off the critical paths to RVT (78.7% of the placed cells of run P2 were RVT).

SLVT is limited to 35% of the cells by the specification. The limit is a check and not a dont-use rule, since no stage is given it while it optimizes. Synthesis reports the share of its netlist (5.9% in run S6), and the SLVT check of ``make own-checks`` fails a final layout above the limit (7.3% in layout L4).

3.2 Roles and dont-use cells
----------------------------

The set-up gives every cell a role by its name, and the role decides whether synthesis and the layout stages may use it. All 30 xp33 cells of each flavour are dropped, so they stand on both dont-use lists. The roles are given below.

+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Role                      | Cells                     | Synthesis | Layout | Reason                                  |
+===========================+===========================+===========+========+=========================================+
| Logic, buffer, inverter,  | All others but the xp33   | Yes       | Yes    |                                         |
| tie                       | drive strengths           |           |        |                                         |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Flop                      | DFFHQNx1 to x3            | Yes       | Yes    | Each has a scan twin                    |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Clock gate                | ICG*                      | Yes       | Yes    |                                         |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Scan flop                 | SDFHx1 to x4              | No        | Yes    | Swapped in after the floorplan          |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Delay cell                | HB1xp67 to HB4xp67        | No        | Yes    | Hold repair adds them                   |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Clock inverter            | CKINVDC*                  | No        | Yes    | Left to the layout stages               |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Flop without scan twin    | DFFHQx4, DFFASRHQNx1      | No        | No     | Could not be swapped for a scan flop    |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Falling-edge flop         | DFFL*, SDFL*              | No        | No     | The scan swap takes rising-edge flops   |
|                           |                           |           |        | only                                    |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Latch                     | DHLx*, DLLx*              | No        | No     | Lockup latches are placed by name       |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+
| Physical                  | DECAP*, FILLER*, TAPCELL* | No        | No     | Taps and fill are placed by name        |
+---------------------------+---------------------------+-----------+--------+-----------------------------------------+

The counts for each flavour follow from these roles and are given below.

+---------+--------+-------------------+----------------+---------+
| Flavour | Listed | Synthesis may use | Layout may use | Dropped |
+=========+========+===================+================+=========+
| LVT     | 212    | 138               | 156            | 30      |
+---------+--------+-------------------+----------------+---------+
| SLVT    | 212    | 138               | 156            | 30      |
+---------+--------+-------------------+----------------+---------+
| RVT     | 212    | 0                 | 156            | 30      |
+---------+--------+-------------------+----------------+---------+

The synthesis dont-use list holds 128 cells and the layout list 138. Synthesis reads no RVT Liberty, so RVT cells need no entry on its list.

3.3 Cells placed by name
------------------------

A dont-use list binds only the commands that choose cells. The flow creates the cells below by name, whatever their role.

+------------------------------------+-----------------------------+--------------------------------+
| Cells                              | Placed by                   | Flavour                        |
+====================================+=============================+================================+
| TAPCELL                            | Floorplan, every 25 um      | LVT                            |
+------------------------------------+-----------------------------+--------------------------------+
| SDFHx1 to x3                       | Scan swap                   | That of the flop replaced      |
+------------------------------------+-----------------------------+--------------------------------+
| DLLx1 lockup latch                 | Scan stitch                 | First of VT_ORDER              |
+------------------------------------+-----------------------------+--------------------------------+
| BUFx4, BUFx8, BUFx12f              | Scan enable tree            | First of VT_ORDER              |
+------------------------------------+-----------------------------+--------------------------------+
| BUFx4, BUFx6f, BUFx8, BUFx12f      | Clock tree, and a clock net | LVT                            |
|                                    | left without a tree (BUFx4) |                                |
+------------------------------------+-----------------------------+--------------------------------+
| FILLER, FILLERxp5                  | Fill                        | Each flavour, after its        |
|                                    |                             | neighbours                     |
+------------------------------------+-----------------------------+--------------------------------+

3.4 Committed list
------------------

The set-up writes the list to ``build/tech/cell_list.txt``, and a copy is committed as ``flow/cell_list.txt``, so that it can be read without running the flow. Its first line says that it is generated and by what. It holds the settings, the kit files by name, the counts for each flavour, every cell's use in each flavour and the dont-use cells of each stage with their role. ``make cell-list`` generates the list and fails when the committed copy differs from it, and ``make cell-list-update`` replaces the committed copy. Continuous integration runs ``make cell-list``.

4 Layer RC table
================

4.1 Values
----------

The signal layers take resistance and capacitance fitted to the sign-off extraction of this block. M1 takes the platform's values, and M8 and M9, which the platform leaves out, take the first row of the kit's extraction rules with both neighbours at minimum spacing. The vias take the platform's values. The table that every stage reads is given below, with the platform's values of the signal layers for comparison.

+-------+--------------+----------------+----------+--------------------------------+
| Layer | R (ohm/um)   | C (fF/um)      | Source   | Platform R (ohm/um), C (fF/um) |
+=======+==============+================+==========+================================+
| M1    | 70.4         | 1E-10          | Platform |                                |
+-------+--------------+----------------+----------+--------------------------------+
| M2    | 26.5         | 0.1498         | Fitted   | 46.2, 0.1845                   |
+-------+--------------+----------------+----------+--------------------------------+
| M3    | 26.9         | 0.1506         | Fitted   | 36.3, 0.1540                   |
+-------+--------------+----------------+----------+--------------------------------+
| M4    | 20.9         | 0.1598         | Fitted   | 20.3, 0.1894                   |
+-------+--------------+----------------+----------+--------------------------------+
| M5    | 19.5         | 0.1618         | Fitted   | 19.3, 0.1716                   |
+-------+--------------+----------------+----------+--------------------------------+
| M6    | 13.3         | 0.1505         | Fitted   | 11.9, 0.1761                   |
+-------+--------------+----------------+----------+--------------------------------+
| M7    | 16.8         | 0.1559         | Fitted   | 12.5, 0.1470                   |
+-------+--------------+----------------+----------+--------------------------------+
| M8    | 8.4          | 0.2622         | Rules    |                                |
+-------+--------------+----------------+----------+--------------------------------+
| M9    | 8.9          | 0.2493         | Rules    |                                |
+-------+--------------+----------------+----------+--------------------------------+

The vias are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8).

4.2 Fit
-------

The table was fitted on layout L2 (run R2) against sign-off's extraction at SS. The global-route estimate was taken once for each layer with 1 kilohm and 1 fF per um on that layer alone, which gives each net's length on each layer as the estimator sees it, and once with the vias alone. A least-squares fit of the relative error over the 7,560 nets routed over 20 um then gave each signal layer's capacitance, and the same fit on the wire resistance, with the vias at the platform's values, gave its resistance. ``make layer-rc-fit FIT_RUN=NAME`` repeats the fit on the last layout with a whole sign-off run and rewrites ``flow/layer_rc_fit.tsv``.

The results of the table on the layouts are given below, from the record Runs R1 to R6: layer RC fit and correlation. R2 applies the table to L2's own global routes, and R4 and R5 check layouts L3 and L4, which were built with it.

+------------------------------------+--------------+--------------+--------------+
| Figure                             | R2, L2       | R4, L3       | R5, L4       |
+====================================+==============+==============+==============+
| Nets over 20 um within 10% of      | 57.1%        | 59.5%        | 59.8%        |
| their extracted capacitance        |              |              |              |
+------------------------------------+--------------+--------------+--------------+
| Capacitance ratio, median          | 0.968        | 0.967        | 0.962        |
+------------------------------------+--------------+--------------+--------------+
| Ratio, 5th and 95th percentile     | 0.806, 1.210 | 0.815, 1.196 | 0.809, 1.189 |
+------------------------------------+--------------+--------------+--------------+
| Sign-off's 100 worst paths within  | 96           | 93           | 95           |
| 5% of their extracted delay        |              |              |              |
+------------------------------------+--------------+--------------+--------------+

4.3 Residuals by layer
----------------------

Run R8 took the same probe estimates on layout L4 and compared the table with sign-off run F6's extraction, layer by layer. Each of the 7,111 nets routed over 20 um is counted under the layer that carries the largest part of its estimated length, which is about half of it for the median net. The ratio is the estimate over the extraction.

+-------+-------+---------------+-------------+--------------+---------------+-------------+
| Layer | Nets  | Capacitance   | 5th, 95th   | Within 10%   | Resistance    | Within 10%  |
|       |       | ratio, median | percentile  |              | ratio, median |             |
+=======+=======+===============+=============+==============+===============+=============+
| M2    | 380   | 0.974         | 0.807, 1.217| 58.2%        | 0.958         | 44.2%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+
| M3    | 2,018 | 0.984         | 0.811, 1.193| 63.8%        | 0.900         | 33.4%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+
| M4    | 1,508 | 0.967         | 0.837, 1.165| 67.2%        | 0.948         | 43.1%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+
| M5    | 1,023 | 0.946         | 0.815, 1.215| 52.3%        | 0.962         | 45.2%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+
| M6    | 1,225 | 0.954         | 0.791, 1.182| 57.8%        | 0.953         | 45.1%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+
| M7    | 957   | 0.929         | 0.794, 1.181| 50.8%        | 0.950         | 52.8%       |
+-------+-------+---------------+-------------+--------------+---------------+-------------+

A fit on L4 in the same run would move the capacitance of M2 by -5.1% and of M7 by +5.2%, and of M3 to M6 by less than 2.5%, and would place 61.8% of the nets within 10% instead of 59.8%. It was not adopted, because the layout of this block is signed off with the present table.

4.4 Use
-------

The table serves the wire estimates of synthesis, placement and global route. Synthesis takes the mean of M2 to M5 for signal wires, placement takes M2 and M3 for signals and M5 for clocks, and global route takes each net's layers. The clock tree stage estimates from the kit's extraction rules instead, and the ECO and fill stages extract with them. On the fitted table the worst paths come within 5% of their extracted delay (93 to 96 of sign-off's 100 worst). It does not bring 90% of the nets within 10% of their extracted capacitance, which no per-layer table can do at global route on this block. The global routes' lengths agree with the detailed routes', but the estimate scales each wire's capacitance by the global routes around it, and that factor follows the extraction's only loosely (correlation runs R6 and R7). It also leaves the global-route slack 29 to 36 ps below sign-off's on layouts L3 and L4, against the 25 ps of the specification. These misses stand in the pending list.

The next block starts from this table and fits its own after its first whole sign-off run.

5 Stage margins
===============

Each stage closes setup against a margin that tightens toward sign-off. Synthesis takes its margin off every clock period, placement adds it to the setup uncertainty, and the clock tree and global-route stages repair setup to it. The margins are derived in the enargite_enc Design Specification, section 7, from the slack that paths lost between each stage and sign-off on layouts L2 to L4. Each margin is the largest loss at its stage over the three layouts, taken per endpoint over the core_clk endpoints with less than 300 ps of slack at the stage, and rounded up to 10 ps. Synthesis reports its worst paths only, so its margin is the placement margin plus the largest drop of the worst slack from synthesis to placement.

The worst slack of each stage and of sign-off at SS in functional mode is summarized below (ps). Each stage figure is taken without the stage's margin, and the synthesis figure is its estimate on the shortened period with the margin added back.

+--------+-----------+-----------+------------+--------------+-----------------+
| Layout | Synthesis | Placement | Clock tree | Global route | Sign-off (run)  |
+========+===========+===========+============+==============+=================+
| L2     | +156.9    | +156.2    | +25.4      | +53.1        | +107.0 (F3)     |
+--------+-----------+-----------+------------+--------------+-----------------+
| L3     | +151.9    | +108.0    | +28.2      | +61.8        | +91.2 (F4)      |
+--------+-----------+-----------+------------+--------------+-----------------+
| L4     | +151.9    | +139.5    | +75.5      | +86.5        | +122.0 (F6)     |
+--------+-----------+-----------+------------+--------------+-----------------+

The margins of this block and those that the next block starts from are given below.

+------------------+--------------------+-------------------------------------+-----------------+
| Stage            | This block (ps)    | Largest loss per endpoint (ps, run) | Next block (ps) |
+==================+====================+=====================================+=================+
| Synthesis        | 150                | Placement margin + 43.9 (M2)        | 170             |
+------------------+--------------------+-------------------------------------+-----------------+
| Placement        | 100                | +116.8 (M2)                         | 120             |
+------------------+--------------------+-------------------------------------+-----------------+
| Clock tree       | 60                 | +90.6 (M1), +66.1 (M2)              | 100             |
+------------------+--------------------+-------------------------------------+-----------------+
| Global route     | 30                 | +50.4 (M3)                          | 60              |
+------------------+--------------------+-------------------------------------+-----------------+
| Sign-off         | 0                  |                                     | 0               |
+------------------+--------------------+-------------------------------------+-----------------+

The clock tree figure of M1 comes from L2's tree settings, which have since changed, and with L3 and L4 alone the tree margin would be 70 ps. This block keeps the margins it was signed off with. The next block sets the derived values in ``flow/settings.mk`` and measures its own losses with ``make stage-margins`` after its first sign-off run.

``make stage-margins`` makes the per-endpoint comparison for the layout in ``build/layout`` against the last whole sign-off run of the same layout. Every endpoint is timed again on the placement, clock tree, global-route and final databases, each as its stage timed it (``flow/endpoint_slack.tcl``). ``scripts/stage_margins.py`` then sets each endpoint's slack against sign-off's and writes the 99th percentile and the largest loss of each stage, with the margin that the loss calls for, to ``build/checks/stage_margins.rpt``. The target fails when the sign-off run is of another layout, or when an input is missing or cannot be read. Run M4 repeated the comparison with this target on L2 to L4 and gave the placement, clock tree and global-route figures of runs M1 to M3 exactly. Its final figures differ from theirs by 0.6 to 5.3 ps, because the target reads the constraints again after the extraction, as the final stage does, so that the port budgets follow the extracted clock arrival. A layout built with an earlier flow is timed with that flow's hook file and constraints, given on the make command line (``LAYOUT_HOOKS``, ``FUNC_SDC`` and ``SHIFT_SDC``), as L2 was.

6 Files of this block and files of any block
============================================

Most of the flow finds its objects by query and serves any block on this kit. The files below hold what is specific to enargite_enc and must be rewritten for the next block. The split was read from the scripts, and no second design was built with them.

+-----------------------------------+------------------------------------------------------------------+
| File                              | Specific to enargite_enc                                         |
+===================================+==================================================================+
| flow/floorplan_settings.tcl       | Macro slots (instance, master, orientation), channel widths,     |
|                                   | the north and west pin lists in the stream switch's order        |
+-----------------------------------+------------------------------------------------------------------+
| flow/floorplan.tcl                | The top name and the macro arrangement by instance (u_symbuf0,   |
|                                   | u_hist0, u_leaf and the others)                                  |
+-----------------------------------+------------------------------------------------------------------+
| flow/report_place.tcl             | The design's loops that cannot be pipelined                      |
+-----------------------------------+------------------------------------------------------------------+
| flow/settings.mk                  | MACROS and MERGE_WIDTH                                           |
+-----------------------------------+------------------------------------------------------------------+
| constraints/                      | Clocks, port budgets and the crossings by instance (u_ring)      |
+-----------------------------------+------------------------------------------------------------------+
| signoff/enargite_enc.toml         | Modes, macro models, scan insertion, the crossing entries        |
|                                   | (u_ring.*) and the frozen outline                                |
+-----------------------------------+------------------------------------------------------------------+
| scripts/check_layout.py           | The macro map and the pin order. Its checks serve any block.     |
+-----------------------------------+------------------------------------------------------------------+
| tools/tools.mk                    | The reset synchronizer instances and the scan outputs left out   |
|                                   | of equivalence                                                   |
+-----------------------------------+------------------------------------------------------------------+
| design.json, tb/                  | The design's files, clocks, bench and gate-level benches         |
+-----------------------------------+------------------------------------------------------------------+

The other files serve any block on ASAP7 with this kit's SRAM macros. They are the set-up script and its settings apart from the two above, the cell list, the power grid, placement, scan swap and stitch, clock tree, hold repair, routing, post-route ECO, extraction, fill, stream out, views and pictures, and the checks of the final layout. Scan stitching expects the ports scan_en, scan_in[i] and scan_out[i]. The targets of the checks in ``flow/check_settings.tcl`` and the outline and tap values in ``flow/floorplan_settings.tcl`` are this specification's, and the next block sets them from its own. The layer RC table is fitted to this block and is the next block's starting table (section 4).

7 Layout variants
=================

A variant of a block, such as another outline or clock, is built by the same flow in a folder of its own, with its differences in two files: flow settings read after ``flow/settings.mk`` (``SETTINGS_FILES``) and floorplan settings read after ``flow/floorplan_settings.tcl`` (``LAYOUT_VARIANT_SETTINGS``, which every layout script and the layout check read). A file of make variables maps each base target onto the variant's folder, as ``compact/compact.mk`` and ``grade/grade.mk`` do. Values that a variant may change are settings, not code: the outline, channels, pin positions, the placement density (0.60 by default) and the sites of room kept beside every register during placement (none by default). A variant sized on its placed area gives its target utilization to the layout checks (``LAYOUT_UTILIZATION``) and sets ``core_utilization_of placed``, and a variant that keeps another layout's pins names that layout's floorplan as ``LAYOUT_PIN_REFERENCE``. The release's layouts do not change with these settings, as the rebuilds of L8, K2 and L10 from a clean checkout show (runs/release.rst).

Denser outlines need room beside the registers. At 65% utilization the rows beside the register clusters filled, and the tree builder drove its leaves with small buffers of fewer loads, twice as many as on the release. One site of room beside each register restored full-size leaves, and a density of 0.70 then kept the placed wire short (runs record of the compact variant, sections 3 and 4). ``make leakage`` gives the leakage at each corner of the kit, in a session of its own for each.

A variant of a variant reads the other's floorplan settings first, from its own file, and lists both files in ``FLOORPLAN_SETTINGS`` so that a change in either rebuilds the layout, as ``lp/lp.mk`` does over the compact variant. The low-power variant's first build read only its own file and was placed on the release outline, which the layout check caught (runs record of the low-power variant, section 2).

A clock gate in front of a macro's clock pin is handled by three settings, all off by default: ``macro_gate_at_pin`` moves each such gate onto its macro's clock pin after global placement, ``macro_gate_master`` sizes it, and ``macro_gate_tree_level`` hangs its clock input, taken off before the tree is built, on a copy of the tree buffer that many levels above its nearest register leaf. One level up, the gate's delay takes the place of the leaf buffer's. The synthesized ICGx1 cannot drive a macro clock pin within the slew limit, and ICGx4 can. A variant whose synthesis maps to RVT as well (``SYNTH_VTS``) leaks less, since the placement and later repairs then only move cells to LVT or SLVT where timing needs them.

Spare cells come from the placement stage, after the first global placement and the scan stitch, where ``spare_cluster_pitch`` is set (0 by default, which leaves every release's layout unchanged). The cluster list, tie cell, reach and keep-out are settings (``flow/floorplan_settings.tcl``), and the cells are fixed before legalization, so every later stage places around them. Three traps were met on the spare variant. The legality check wants the room beside every register beside a spare register too. Sign-off's constraint check fails a register whose clock pin is tied or gated off by a test signal, so spare registers hang on the tree. A tie cell and its net must not share a name, which the database allows and the netlist readers of sign-off do not (runs record of the spare variant, section 2). A metal-only change runs as its own stage on the final database (``flow/spare_eco.tcl``), which takes its edit from a change folder and fails on any cell added, removed, resized or moved. The edit can be written by ``scripts/spare_map.py``, which cuts the changed registers' cones from the patched synthesis, has synthesis map them again onto the spare kinds alone, and gives each cell the nearest free spare of its kind, with a spare buffer on far-spread nets. Before the stage routes, ``scripts/spare_edit_netlist.py`` applies the edit to the base layout's netlist, and that netlist must be proved equal to the patched RTL, so a wrong join fails before routing. A change folder's settings can hold layers above a top layer. The router then does not keep to the global guides' layers, and its top-layer option reroutes every net above it, so the stage sets a layer range on the change's nets and their neighbours, fixes the neighbours with wire on a held layer, and fails on any change of a held layer (runs record of release 1.6, section 3).
