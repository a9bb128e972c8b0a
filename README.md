# enargite-enc

enargite_enc is the block-sort entropy encoder of an inline storage compression chip. It takes one sorted
4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit
valid/ready stream: move-to-front and zero-run coding, up to six code tables chosen by histogram distance,
package-merge code lengths limited to 15 bits, and canonical codes. The block is one flat level on ASAP7 at
800 MHz with nine SRAM macros. The chip carries sixteen copies.

<img src="doc/images/routed.png" alt="Routed layout of enargite_enc, run L8" width="420">

Routed layout of run L8, drawn by `flow/picture_routed.tcl`: the symbol buffers on the west and east edges,
the histogram memories and the table store below the north band of stream logic, and the sorter's four
memories around the centre channel. `doc/images/placed.png` shows the placement of the same run.

## Status

Two releases stand. Release 1.1 adds the status field `blocks_folded` (bits 63:50 of the ring segment) by a
functional ECO on release 1.0's routed database: the RTL, model and testbench changes are patches in `eco/`,
and `make eco` applies them to a copy and changes layout L8 by script, keeping every cell of L8 in place.

| Release | Commit | Layout | Sign-off run | Verdict |
|---|---|---|---|---|
| 1.0 | 4ad2f91 (design and flow equal to 59612d7) | L8 | F10, and F12 from a clean checkout of f994334 | SIGNOFF PASS; correlation missed, so not signed off |
| 1.1 | f994334 (later commits add documents, run records and a CI package) | K2, the ECO of L8 | F13, in the same run as F12 | SIGNOFF PASS; correlation (L8's) missed, so not signed off |

F12 and F13 are one `make signoff` from a clean checkout of commit f994334: it rebuilt L8 byte for byte, ran the
whole sign-off command on it, then built the ECO and ran the command on its own configuration, which includes
the same locked limits, a frozen table on L8 and the ECO's targets. The project's own checks pass on both layouts
but one: the correlation of the global-route estimate with the extraction misses two of its three targets,
which stand in `signoff/pending` after four RC models and a calibrated global route were tried (runs R1 to R7).
The ECO runs no global route, so its correlation figures are L8's. Neither release is therefore **signed off**
against every target of the specification. The RTL and the outline (241.056 x 218.160 um) of release 1.0 are
frozen. `runs/` records every run named below.

The table gives each target against its measured figure for release 1.1, with release 1.0's where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.25 ns (800 MHz) | setup slack +107.2 ps, hold slack +10.6 ps, both modes, SS, TT and FF, extracted (release 1.0: +107.0 ps, +10.7 ps) | F13, F12 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 | 5,370 cycles | B7, F13 |
| Every block, worst case | at most 10,240 cycles | 9,809 cycles (longest single block 9,811; random blocks 9,629; mixed stream 9,819 at most) | B5, F13 |
| Cells | about 50,000 planned, corrected to about 60,000 | 60,630 synthesized from the release 1.1 RTL; 64,790 logic, 1,417 hold and 253 clock tree cells routed | S8, K2 |
| ECO targets | cells added at most 360, removed at most 19, none moved, nets rerouted at most 600 | 319 cells added, 19 removed, none moved, 518 nets rerouted; ports, pins, pin order, outline and placement kept | F13 |
| SLVT share | at most 35% of cells | 8.9% of the routed cells | K2 |
| Outline | rectangle, aspect 1.0 to 1.3, 52% at the start; die area at most 52,590 um2 | die 241.056 x 218.160 um (52,589 um2), aspect 1.105, 51.7% at the floorplan | F13 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | held by the layout check | K2 |
| Scan | eight balanced chains | 8 chains of 1,374 or 1,375 flops, 3 lockup latches, shifted in simulation | K2, F13 |
| Clock skew, core_clk registers | within the 30 ps allowance | 22.7 ps at SS | K2 |
| Clock transition | 100 ps on clock paths, set by the constraints | 81.8 ps worst, at SS | K2 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | 0.28% (an estimate, since macro power is assumed) | F13 |
| DRC, LVS, routing | clean | pass | F13 |
| Power on the workload | reported | 53.7 mW (estimate) | F13 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.3% of branches | F13 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; a second draw (seed 2) 24 of 30, survivors unobservable | F13, B8 |
| Net capacitance against extraction | 90% of nets over 20 um within 10% | 61.3%, missed | F10 |
| Path delay against extraction | the 100 worst paths within 5% | 100 of sign-off's 100 worst | F10 |
| Global-route slack against sign-off | within 25 ps | 47.6 ps apart (+59.4 against +107.0 ps), missed | F10 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macros' behavioural models |
| `model/` | bit-exact reference model of the encoder and its decoder |
| `tests/` | case generator and the generated cases that the bench reads |
| `tb/` | self-checking top-level testbench and the gate-level scan and reset benches |
| `constraints/` | func and shift constraints |
| `flow/` | technology set-up, stage settings and the layout stages |
| `tools/` | everything that names the team's tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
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
(`make eco-bench`, `make eco-sim`).

`make signoff` rebuilds the level to GDS, runs the whole sign-off command with `--record` and then the
project's own checks (`own-checks`, `scan-sim`, `reset-xcheck`, `correlation`). It then builds the ECO of
release 1.1 (`make eco`), runs the command on `signoff/enargite_enc_eco1.toml` with `--record` and the own
checks on the ECO layout (`eco-own-checks`, `eco-layout-check`, `eco-scan-sim`, `eco-reset-xcheck`,
`eco-equiv`). It takes about 60 minutes and up to 36 GB. Commit `runs/signoff.csv` after it.
`make eco-views` writes and reads back the hand-off views of the ECO layout, as `make views` does for L8.
After it, `make views` writes the hand-off views (LEF, Liberty for SS, TT and FF, sign-off's SPEF of each
corner, netlist, SDC by mode and GDS) and reads each back, `make integration-figures` measures the figures of
the integration notes, `make stage-margins` compares each stage's endpoint slack with sign-off's, and `make layer-rc-fit FIT_RUN=NAME` fits the signal layers' RC
to sign-off's extraction and rewrites `flow/layer_rc_fit.tsv`. Other targets: `make synth`, `make place`,
`make layout`, `make layout-check`, `make equiv`, `make sim`, `make early`, `make cell-list`. Build output goes
to `build/`. `doc/integration.rst` holds the integration notes, and `doc/flow.rst` describes the production
flow that the next block takes over: the technology set-up, the cell list (`flow/cell_list.txt`), the layer
RC table and the stage margins.
