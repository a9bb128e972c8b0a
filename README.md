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

Release 1.0 is commit 4ad2f91. Its RTL, constraints and flow equal those of commit 59612d7, on which
run F10, `make signoff` from a clean checkout, rebuilt layout L8 to GDS, and the whole sign-off command gave **SIGNOFF PASS** (28 checks, both modes, SS, TT and
FF) with its figures recorded in `runs/signoff.csv`. The project's own checks pass but one: the
correlation of the global-route estimate with the extraction misses two of its three targets, which stand
in `signoff/pending` after four RC models and a calibrated global route were tried (runs R1 to R7). The
block is therefore **not signed off** against every target of the specification. The RTL and the outline
(241.056 x 218.160 um) are frozen; the RTL was changed once after the freeze, for the worst-case block.
`runs/` records every run named below.

The table gives each target against its measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.25 ns (800 MHz) | setup slack +107.0 ps, hold slack +10.7 ps, both modes, SS, TT and FF, extracted | F10 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 | 5,370 cycles | B5, F10 |
| Every block, worst case | at most 10,240 cycles | 9,809 cycles (longest single block 9,811; random blocks 9,629; mixed stream 9,819 at most) | B5, F10 |
| Cells | about 50,000 planned, corrected to about 60,000 | 60,328 synthesized; 64,498 logic, 1,413 hold and 253 clock tree cells routed | S7, L8 |
| SLVT share | at most 35% of cells | 9.0% of the routed cells | F10 |
| Outline | rectangle, aspect 1.0 to 1.3, 52% at the start; die area at most 52,590 um2 | die 241.056 x 218.160 um (52,589 um2), aspect 1.105, 51.7% at the floorplan | F10 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | held by the layout check | L8 |
| Scan | eight balanced chains | 8 chains of 1,368 or 1,369 flops, 3 lockup latches, shifted in simulation | F10 |
| Clock skew, core_clk registers | within the 30 ps allowance | 21.6 ps at SS, 18.4 ps at FF | F10 |
| Clock transition | 100 ps on clock paths, set by the constraints | 81.8 ps worst, at SS | F10 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | 0.28% (an estimate, since macro power is assumed) | F10 |
| DRC, LVS, routing | clean | pass | F10 |
| Power on the workload | reported | 53.7 mW (estimate) | F10 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.2% of branches | F10 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | F10 |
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

`make signoff` rebuilds the level to GDS, runs the whole sign-off command with `--record` and then the
project's own checks (`own-checks`, `scan-sim`, `reset-xcheck`, `correlation`); it takes about 30 minutes
and up to 36 GB. Commit `runs/signoff.csv` after it.
After it, `make views` writes the hand-off views (LEF, Liberty for SS, TT and FF, sign-off's SPEF of each
corner, netlist, SDC by mode and GDS) and reads each back, `make integration-figures` measures the figures of
the integration notes, `make stage-margins` compares each stage's endpoint slack with sign-off's, and `make layer-rc-fit FIT_RUN=NAME` fits the signal layers' RC
to sign-off's extraction and rewrites `flow/layer_rc_fit.tsv`. Other targets: `make synth`, `make place`,
`make layout`, `make layout-check`, `make equiv`, `make sim`, `make early`, `make cell-list`. Build output goes
to `build/`. `doc/integration.rst` holds the integration notes, and `doc/flow.rst` describes the production
flow that the next block takes over: the technology set-up, the cell list (`flow/cell_list.txt`), the layer
RC table and the stage margins.
