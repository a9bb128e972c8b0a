# enargite-enc

enargite_enc is the block-sort entropy encoder of an inline storage compression chip. It takes one sorted
4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit
valid/ready stream: move-to-front and zero-run coding, up to six code tables chosen by histogram distance,
package-merge code lengths limited to 15 bits, and canonical codes. The block is one flat level on ASAP7 at
800 MHz with nine SRAM macros. The chip carries sixteen copies.

<img src="doc/images/routed_spare.png" alt="Routed layout of the spare variant, run L23" width="300"> <img src="doc/images/spares.png" alt="Spare cell clusters of the spare variant, run L23" width="300"> <img src="doc/images/routed.png" alt="Routed layout of release 1.0, run L8" width="356">

Routed layout of the spare variant (run L23, left, 201.7 x 218.2 um), its 65 spare cell clusters alone among
the macros (middle, `flow/picture_spares.tcl`), and release 1.0's routed layout (run L8, right, 241.1 x 218.2
um) at the same scale, drawn by `flow/picture_routed.tcl`: the symbol buffers on the west and east edges, the
histogram memories and the table store below the north band of stream logic, and the sorter's four memories
around the centre channel. `doc/images/routed_lp.png` shows the low-power variant's layout L20,
`doc/images/routed_compact.png` the compact variant's layout L16, `doc/images/routed_900.png` the 900 MHz grade's layout L10, `doc/images/placed.png` release 1.0's
placement, and `doc/images/eco_changes.png` marks on K2 the 319 cells that release 1.1's ECO added and the
499 nets whose wiring it changed (`make eco-picture`).

<img src="doc/images/change_eco1.png" alt="Release 1.6 change in metal on L23, run K14" width="900">

Release 1.6's change in metal (run K14): the north-west corner of L23 (0 to 140 um by 165 to 218 um) with
the macros, the 43 spares that the change took, the cells that its new nets reach, and the wires on M1 to M4
of the 92 nets that it added or routed again, drawn by `flow/picture_change.tcl` (`make spare-eco1-picture`).

## Status

Seven releases stand. Release 1.1 adds the status field `blocks_folded` (bits 63:50 of the ring segment) by a
functional ECO on release 1.0's routed database: the RTL, model and testbench changes are patches in `eco/`,
and `make eco` applies them to a copy and changes layout L8 by script, keeping every cell of L8 in place.
Release 1.2 is the 900 MHz speed grade of release 1.1 for the DDR5-7200 controller bin, implemented again in
L8's outline and behind L8's pins (`make g900-NAME`, `grade/`). Release 1.3 is the compact variant of release
1.1 at 800 MHz that the chip integrates sixteen times: the same RTL on a die of 44,012 um2 instead of 52,589,
with L8's ports on the same edges in the same order (`make cmp-NAME`, `compact/`). Release 1.4 is the
low-power variant that the chip integrates in place of release 1.3: the same function, outline and pins,
with a clock gate in each SRAM wrapper so that each macro is clocked only in the cycles that access it
(`make lp-NAME`, `lp/`). Release 1.5 is the spare variant that the chip tapes out in place of release 1.4:
the same RTL, outline and pins, with 65 clusters of spare cells placed by the flow, so that a later functional
change can be made in the metal layers alone by a scripted stage (`make spare-NAME`, `make spare-eco`,
`spare/`), rehearsed on a change in two units. Release 1.6 adds the status field `blocks_expanded` (bits
31:27) to release 1.5 in the metal layers alone: the patches are in `spare/eco1/`, a script maps the patched
RTL's synthesis onto free spares, and `make spare-eco1` makes the change on L23 with every cell, the pins and
the masks from V4 up kept. The grade and the variants use release 1.1's bench with the locked repair of its
status-read test (`grade/bench.patch`), and release 1.6 that bench with its own patch.

| Release | Commit | Layout | Sign-off run | Verdict |
|---|---|---|---|---|
| 1.0 | 4ad2f91 (design and flow equal to 59612d7) | L8 | F10; F12, F16, F22, F28, F37 and F47 from clean checkouts | SIGNOFF PASS; correlation missed, so not signed off |
| 1.1 | f994334 | K2, the ECO of L8 | F13; F17, F23, F29, F38 and F48 from clean checkouts | SIGNOFF PASS; correlation (L8's) missed, so not signed off |
| 1.2 | 12cbc53 (layout of 867fcde) | L10, the 900 MHz grade | F19; F24, F30, F39 and F49 from clean checkouts | SIGNOFF PASS; correlation missed, so not signed off |
| 1.3 | c3c03c9 | L16, the compact variant | F21; F25, F31, F40 and F50 from clean checkouts | SIGNOFF OPEN: power 53.81 mW against the goal of 53.70 (listed); correlation missed; not signed off |
| 1.4 | 5939021 | L20, the low-power variant | F32, F41 and F51 from clean checkouts | SIGNOFF PASS: 38.50 mW against 48.3, leakage 1.221 against 1.24 mW; correlation missed, so not signed off |
| 1.5 | 9147e82 | L23, the spare variant | F42 and F52 from clean checkouts; rehearsal K3 and F43 | SIGNOFF PASS: 38.95 mW against 39.5, leakage 1.221 against 1.24 mW; correlation and hold-cost missed, so not signed off |
| 1.6 | d4ac984 (design and flow of 8bf9302) | K14, the change in metal on L23 | F45; F53 from a clean checkout, F46 building release 1.6 alone | SIGNOFF PASS: 38.95 mW against 39.5, leakage 1.221 against 1.24 mW, M5 to M9 held; correlation (L23's) and hold-cost missed, so not signed off |

One `make signoff` from a clean checkout of d4ac984 (F47 to F53, 250 minutes) rebuilt all seven layouts, L8,
K2, L10, L16, L20, L23 and K14, byte for byte, with the verdicts of the table and `runs/signoff.csv` unchanged.
The one before it, of 9147e82 (F37 to F43), built the rehearsal change on L23 in release 1.6's place. The spare variant
passes every check and goal of the sign-off command: 38.95 mW on the workload against 39.5 mW, of which 0.25
mW is the clock pin power of its 260 spare registers, and 1.221 mW of leakage against 1.24 mW (runs/spare.rst).
Its rehearsal change, a sticky status flag in two units 140 um apart made of eight spares, kept every cell,
fill cell and tap in place and was proved equal to the patched RTL's synthesis. Release 1.3's power goal, the
correlation targets that the global-route estimate misses on each layout, and the spare layout's hold cells on
six of its 100 worst setup paths stand in `signoff/pending`, and the spare variant misses the aim of staying
within 0.3 mW of release 1.4's power by 0.15 mW. The project's own checks pass otherwise. No release is
therefore **signed off** against every target. All power figures rest on the macros' typical-only views and
are estimates. `runs/` records every run named below, and `runs/release.rst` gives each release's run.

Release 1.6 passed every check and goal of the sign-off command in the working tree (F45): it took 43 spares,
added and rerouted 92 nets on M1 to M4, changed no cell and no wire or via from V4 up, and left the block's
worst slacks and power as they were (runs/spare_eco1.rst). Its own checks pass but the hold-cost check, as on
L23. The clean-checkout run of every release (F53) gave the same verdict and figures. Before routing, the
change's edit is applied to L23's netlist and proved equal to the patched RTL, so that a wrong join of the
mapping fails there (`make spare-eco1-equiv-edit`, runs V1 and V2).

The table gives each target against its measured figure for release 1.6, with releases 1.5 and 1.4 beside it.

| Target | Specification | Release 1.6 (change in metal) | Release 1.5 (spare variant) | Release 1.4 | Run |
|---|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.25 ns (800 MHz) | setup +106.0 ps at SS (+338.7 TT, +402.6 FF), hold +10.1 ps at FF, both modes, extracted | setup +106.0 ps at SS (+337.9 TT, +402.4 FF), hold +10.1 ps at FF, both modes, extracted; zero setup slack at about 1.144 ns | +114.0 ps, +10.3 ps; 1.136 ns | F45, F42, F41, F40 |
| Power on the workload | at most 39.5 mW at TT | 38.95 mW (estimate), 0.002 mW above release 1.5 | 38.95 mW (estimate): macros 27.95, clock group 2.89, spare registers' clock pins 0.25 mW; aim of release 1.4's plus 0.3 mW missed by 0.15 mW | 38.50 mW | F45, F42, F41, F40 |
| Leakage | at most 1.24 mW at TT | 1.221 mW at TT, 1.531 mW at SS and 100 C (estimates) | 1.221 mW at TT, 1.531 mW at SS and 100 C (estimates); the spares 0.3 uW | 1.221, 1.525 mW | F45, F42 |
| Sixteen copies | reported | 623 mW on the workload, 24.5 mW leakage at SS | 623 mW on the workload, 24.5 mW leakage at SS | 616, 24.4 mW | F45, F42 |
| Spare cells | a few percent of the cell area, every region | 43 taken from eight clusters, 1,517 left; no AOI21 left in the north-west corner's eight clusters | 65 clusters of 24 spares and 4 tie cells on a 20 um grid: 1,560 spares, 260 of them registers, 207.5 um2 (2.4%); every unit's registers within 12.7 um of a cluster, every cell within 32.3 um | none | F45, F42 |
| Metal-only change | rehearsed, base layers kept | blocks_expanded: 43 spares, 43 nets added and 49 rerouted; M1 to M4 and V1 to V3 re-cut, V4 to M9 held; no cell moved, added or removed; equal to the patched synthesis and RTL | 8 spares in two units, no cell moved, added or removed; base layers, pins, outline kept; equal to the patched synthesis | \- | F45, K14; K3, F43 |
| Macro clock duty | each macro clocked only when accessed | same as release 1.5 | 1.5% (u_merge) to 66.1% (u_table.u_ram) of the cycles, each within its bound | same | D2, F45 |
| Die area | at most 44,100 um2 | same | 44,012 um2: die 201.744 x 218.160 um, L16's outline | same | F45, F42 |
| Utilization, aspect ratio | 65% of the core; 1.0 to 1.3 | 66.1% of the core, 1.081 | 66.1% of the core, 1.081 | 65.5%, 1.081 | F45, F42 |
| Ports, pins and pin order | release 1.3's | frozen check on L23's ports, pin shapes, pin order and outline passes | frozen check on L16's ports, pin shapes, pin order and outline passes | same | F45, F42 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | same as release 1.5 | held by the layout check | same | K14, L23 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 | 5,370 cycles | 5,370 cycles | same | F45, F42 |
| Every block, worst case | at most 10,240 cycles | 9,809 cycles on the worst-case stream | 9,809 cycles on the worst-case stream | same | F45, F42 |
| Cells | about 60,000 | 60,580 synthesized; 68,215 placed, none added, moved or removed | 60,453 synthesized; 68,215 placed, 8,928 um2; 14 clock gates, 1,629 hold and 283 clock tree cells | 60,453; 66,092, 8,679 um2; 14, 1,202, 410 | F45, F42, L23 |
| SLVT share | at most 35% of cells | 6.6% of the routed cells | 6.6% of the routed cells | 6.8% | F45, F42 |
| Wire length, overflow | no global-route overflow | 520,504 um (1,473 um more, on M2 to M4); no overflow | 519,031 um; no overflow | 515,433 um | F45, F42 |
| Scan | eight balanced chains | same chains: the five registers taken over keep their place in them, shifted in simulation | 8 chains of 1,374 or 1,375 flops, 2 lockup latches, no spare in any, shifted in simulation | same | F45, F42 |
| Clock skew, core_clk registers | within the 30 ps allowance | 13.7 ps at SS | 13.7 ps at SS | 21.8 ps | F45, F42 |
| Clock transition | 100 ps on clock paths, set by the constraints | 83.9 ps worst, at SS | 83.9 ps worst, at SS | 85.6 ps | F45, F42 |
| Clock insertion at SS, core_clk flops' mean | reported | same: no clock net touched | 247.2 ps; SRAM clock pins 250.8 ps | 260.5, 234.2 ps | K14, L23 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | 0.316% (estimate) | 0.316% (estimate) | 0.198% | F45, F42 |
| DRC, LVS, routing | clean | pass | pass | pass | F45, F42 |
| Hold cells on setup paths | none on a launch segment of the 100 worst setup paths | the same two hold cells as L23's, missed (listed) | 132.2 ps on 6 of the 100 worst, missed (listed) | none | F45, F42 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.3% of branches on the patched RTL | 98.6% of lines, 98.3% of branches | same | F45, F42 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; the duty check passes on the patched RTL | 30 of 30, 19 of 20 in control; the project's own duty check catches six mutants that hold a macro clock on, which the bench passes | same | F45, F42, D2 |
| Net capacitance against extraction | 90% of nets over 20 um within 10% | L23's (the change runs no global route) | 58.3%, missed | 57.7% | F45, F42 |
| Path delay against extraction | the 100 worst paths within 5% | L23's | 100 of sign-off's 100 worst | 100 | F45, F42 |
| Global-route slack against sign-off | within 25 ps | L23's | 33.1 ps apart (+72.9 against +106.0 ps), missed | 34.8 ps | F45, F42 |

The 900 MHz grade (release 1.2, F19) meets 1.111 ns with +107.9 ps of setup and +10.9 ps of hold slack and
draws 57.5 mW at 900 MHz; runs/release.rst gives its figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macros' behavioural models |
| `model/` | bit-exact reference model of the encoder and its decoder |
| `tests/` | case generator and the generated cases that the bench reads |
| `tb/` | self-checking top-level testbench and the gate-level scan and reset benches |
| `constraints/` | func and shift constraints |
| `flow/` | technology set-up, stage settings and the layout stages |
| `eco/` | release 1.1: the RTL, model and test patches, and the ECO's scripts |
| `grade/` | release 1.2: the 900 MHz grade's settings, make targets and the repair of the bench's status-read test |
| `compact/` | release 1.3: the compact variant's outline, channel, pin and placement settings and make targets |
| `lp/` | release 1.4: the low-power variant's RTL patch (a clock gate in each SRAM wrapper), settings, make targets and macro clock duty check |
| `spare/` | release 1.5: the spare variant's cluster settings and make targets, and the rehearsal change of the metal-only ECO stage; release 1.6: the change folder `spare/eco1` |
| `tools/` | everything that names the team's tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and reports |
| `verif/` | checks of the mutant survivors, and the macro clock duty monitor with its mutants |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface specification, review table, integration notes and the production flow |
| `runs/` | runs table and run records |

## Building and testing

The flow needs the ASAP7 kit and OpenROAD flow scripts as installed on the build machine, Python 3
(with NumPy for the layer RC fit), Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The team's synthesis,
place-and-route, simulation and equivalence tools are listed with their versions in `tools/README.rst`.

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the check of
the committed cell list against a fresh technology set-up, the bench in the team's
four-state simulator, synthesis and the flow through placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies), the layout check of the
floorplan and scan targets, the equivalence of the placed netlist with the RTL, and the sign-off command's
early constraint checks on the placed layout.

`make ci` also runs the same sign-off checks and the simulator's runs on the patched copy of release 1.1
(`make eco-bench`, `make eco-sim`), the sign-off checks for the 900 MHz grade (`make g900-bench`), and for
the low-power variant the sign-off checks, the simulator's runs and the macro clock duty check with its
mutants (`make lp-bench`, `make lp-sim`, `make lp-clock-duty`, `make lp-clock-duty-mutant`), and for
release 1.6 the sign-off checks and the simulator's runs on its patched copy (`make spare-eco1-bench`, `make
spare-eco1-sim`); the spare variant has the low-power variant's RTL. It places two layouts, release 1.0 and the spare variant, each through
placement with its layout check, equivalence and early checks (`make place`, `make spare-place` and the checks
of each). The RTL checks, in two groups, and the two placements run side by side, each group one target at a time,
once the sources and set-ups that they share are built. The placements of the 900 MHz grade and of the compact variant left CI
with release 1.4, and that of the low-power variant with release 1.5, to keep it near 20 minutes; they still run in `make signoff`, and
`make g900-place`, `make cmp-place` and `make lp-place` run them alone. The compact variant's RTL and
bench are the grade's, and CI runs them at the grade's period only; the variant's own bench run at 1.25 ns
is part of `make signoff`.

`make signoff` rebuilds every level to GDS, runs the whole sign-off command on each with `--record` and then
the project's own checks. Release 1.0 gets `own-checks`, `scan-sim`, `reset-xcheck` and `correlation`; the ECO
of release 1.1 (`make eco`, `signoff/enargite_enc_eco1.toml`) its own checks on the ECO layout; the 900 MHz
grade (`signoff/enargite_enc_900.toml`), the compact variant (`signoff/enargite_enc_compact.toml`), the
low-power variant (`signoff/enargite_enc_lp.toml`) and the spare variant (`signoff/enargite_enc_spare.toml`)
the same own checks with the routed layout check, the equivalence of the final netlist, `hold-cost` and
`leakage`, the low-power variant the macro clock duty check and its mutants, and the spare variant the duty
check and `spare-report`. Last it runs release 1.6, the change in metal on the spare layout (`make
spare-eco1-signoff`, `signoff/enargite_enc_spare_eco1.toml`), with the same own checks on the changed layout
and the spare report that lists the spares taken and left. The rehearsal change keeps its own target, `make
spare-eco-signoff` (`signoff/enargite_enc_spare_eco.toml`, without `--record`). Each level's layout is built
beside the sign-off run of the level before, and one whole run goes at a time, since each needs most of the
memory: the last clean run, with release 1.6 in the last place, took 250 minutes and up to 36
GB, since the seven whole runs of 27 to 37 minutes follow one another once the layouts are done. Each step's
log and exit code stand in `build/signoff-status`. Commit `runs/signoff.csv` after it.
`make eco-views`, `make g900-views`, `make cmp-views`, `make lp-views` and `make spare-views` write and read
back the hand-off views of K2, L10, L16, L20 and L23, as `make views` does for L8, and every base target runs
on the grade as `make g900-NAME`, on the compact variant as `make cmp-NAME`, on the low-power variant as
`make lp-NAME` and on the spare variant as `make spare-NAME`. `make spare-eco` runs the metal-only change of
the folder `SPARE_ECO_CHANGE` (by default `spare/rehearsal`) on the spare layout, and `make spare-report` and
`make spare-picture` report and draw the spare clusters. `make spare-eco1` makes release 1.6's change:
`make spare-eco1-map` maps the patched synthesis onto free spares and writes the stage's edit, and `make
spare-eco1-views` and `make spare-eco1-picture` write its hand-off views and its picture.
`make lp-power-table` splits release 1.3's power by group and register bank from its last sign-off run.
After it, `make views` writes the hand-off views (LEF, Liberty for SS, TT and FF, sign-off's SPEF of each
corner, netlist, SDC by mode and GDS) and reads each back, `make integration-figures` measures the figures of
the integration notes, `make stage-margins` compares each stage's endpoint slack with sign-off's, and `make layer-rc-fit FIT_RUN=NAME` fits the signal layers' RC
to sign-off's extraction and rewrites `flow/layer_rc_fit.tsv`. Other targets: `make synth`, `make place`,
`make layout`, `make layout-check`, `make equiv`, `make sim`, `make early`, `make cell-list`. Build output goes
to `build/`. `doc/integration.rst` holds the integration notes, and `doc/flow.rst` describes the production
flow that the next block takes over: the technology set-up, the cell list (`flow/cell_list.txt`), the layer
RC table and the stage margins.
