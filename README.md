# enargite-enc

enargite_enc is the block-sort entropy encoder of an inline storage compression chip. It takes one sorted
4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit
valid/ready stream: move-to-front and zero-run coding, up to six code tables chosen by histogram distance,
package-merge code lengths limited to 15 bits, and canonical codes. The block is one flat level on ASAP7 at
800 MHz with nine SRAM macros. The chip carries sixteen copies.

<img src="doc/images/routed_900.png" alt="Routed layout of the 900 MHz grade, run L10" width="420">

Routed layout of the 900 MHz grade, run L10, drawn by `flow/picture_routed.tcl`: the symbol buffers on the
west and east edges, the histogram memories and the table store below the north band of stream logic, and the
sorter's four memories around the centre channel. `doc/images/routed.png` and `doc/images/placed.png` show
release 1.0's layout L8, and `doc/images/eco_changes.png` marks on K2 the 319 cells that release 1.1's ECO
added and the 499 nets whose wiring it changed (`make eco-picture`).

## Status

Three releases stand. Release 1.1 adds the status field `blocks_folded` (bits 63:50 of the ring segment) by a
functional ECO on release 1.0's routed database: the RTL, model and testbench changes are patches in `eco/`,
and `make eco` applies them to a copy and changes layout L8 by script, keeping every cell of L8 in place.
Release 1.2 is the 900 MHz speed grade of release 1.1 for the DDR5-7200 controller bin: the same RTL,
implemented again with core_clk at 1.111 ns in L8's outline and behind L8's pins (`make g900-NAME`, with
`grade/` holding its settings and patches and `constraints/enargite_enc_900_func.sdc` its period).

| Release | Commit | Layout | Sign-off run | Verdict |
|---|---|---|---|---|
| 1.0 | 4ad2f91 (design and flow equal to 59612d7) | L8 | F10; F12 and F16 from clean checkouts | SIGNOFF PASS; correlation missed, so not signed off |
| 1.1 | f994334 | K2, the ECO of L8 | F13; F17 from a clean checkout | SIGNOFF PASS; correlation (L8's) missed, so not signed off |
| 1.2 | 12cbc53 (layout of 867fcde) | L10, the 900 MHz grade | F19; F15 and F18 (clean checkout of 867fcde) on the locked bench | SIGNOFF PASS; correlation missed, so not signed off |

F16 to F18 are one `make signoff` from a clean checkout of commit 867fcde: it rebuilt L8 and K2 byte for byte
with the same sign-off figures, then built the grade and ran the whole sign-off command on its configuration,
which includes the grade's locked limits and a frozen table on L8's outline, ports, pins and pin order. That
run stayed open on a race in the status-read test of release 1.1's bench at 1.111 ns. The repair of that test
(`grade/bench.patch`) is now locked into the grade's bench, and the whole sign-off command on L10 gives SIGNOFF
PASS with 29 checks (F19, commit 12cbc53).
The project's own checks pass on all three layouts but one: the correlation of the global-route estimate with
the extraction misses its targets (L8: two of three; the grade: all three, the slack by 2.6 ps), listed in
`signoff/pending`. No release is therefore **signed off** against every target. `runs/` records every run
named below; `runs/release.rst` gives each release's run.

The table gives each target against its measured figure for release 1.2, with release 1.1's where it differs.

| Target | Specification | Release 1.2 (900 MHz grade) | Release 1.1 | Run |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.111 ns (900 MHz); 1.25 ns for 1.0 and 1.1 | setup +107.9 ps, hold +10.9 ps, both modes, SS, TT and FF, extracted; zero setup slack at 1.003 ns | +107.2 ps, +10.6 ps at 1.25 ns | F15, T10, F13 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 | 5,370 cycles | same | F15 |
| Every block, worst case | at most 10,240 cycles | 9,809 cycles on the worst-case stream | same | F15 |
| Cells | about 60,000 | 60,874 synthesized (+0.4%); 64,711 logic, 1,205 hold and 263 clock tree cells routed | 60,630 synthesized | S9, L10 |
| SLVT share | at most 35% of cells | 10.9% of the routed cells | 8.9% | L10 |
| Leakage | reported (sixteen copies) | 1.25 mW at TT a copy, 20.1 mW for sixteen (estimate) | 1.24 mW | F15 |
| Outline | L8's: die 241.056 x 218.160 um (at most 52,590 um2), ports, pins, pin order | frozen check on L8 passes | L8's | F15 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | held by the layout check | same | L10 |
| Scan | eight balanced chains | 8 chains of 1,374 or 1,375 flops, 3 lockup latches, stitched anew, shifted in simulation | same counts | L10 |
| Clock skew, core_clk registers | within the 30 ps allowance | 15.4 ps at SS | 22.7 ps | L10 |
| Clock transition | 100 ps on clock paths, set by the constraints | 75.2 ps worst, at SS | 81.8 ps | L10 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | 0.29% (estimate) | 0.28% | F15 |
| DRC, LVS, routing | clean | pass | pass | F15 |
| Power on the workload | reported | 57.5 mW at 900 MHz (estimate) | 53.7 mW at 800 MHz | F15 |
| Hold cells on setup paths | none on a launch segment of the 100 worst setup paths | 3, all at macro address pins | hold6386 on 12 (L8) | L10 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.3% of branches | same | F19 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (survivor 91 as before) | 30 of 30, 19 of 20; a second draw (seed 2) caught 24 of 30, and its ten survivors were neither proved equivalent nor caught by a test, so all stay listed as survivors (runs/b8_survivors.rst) | F19, B8 |
| Net capacitance against extraction | 90% of nets over 20 um within 10% | 60.3%, missed | 61.3% (L8) | F15 |
| Path delay against extraction | the 100 worst paths within 5% | 80 of sign-off's 100 worst, missed | 100 (L8) | F15 |
| Global-route slack against sign-off | within 25 ps | 27.6 ps apart (+80.3 against +107.9 ps), missed | 47.6 ps (L8) | F15 |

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
(`make eco-bench`, `make eco-sim`), and for the 900 MHz grade the sign-off checks (`make g900-bench`) and the
grade's flow through placement with its layout check, equivalence and early checks.

`make signoff` rebuilds the level to GDS, runs the whole sign-off command with `--record` and then the
project's own checks (`own-checks`, `scan-sim`, `reset-xcheck`, `correlation`). It then builds the ECO of
release 1.1 (`make eco`), runs the command on `signoff/enargite_enc_eco1.toml` with `--record` and the own
checks on the ECO layout (`eco-own-checks`, `eco-layout-check`, `eco-scan-sim`, `eco-reset-xcheck`,
`eco-equiv`). Last it builds the 900 MHz grade, runs the command on `signoff/enargite_enc_900.toml` with
`--record`, the same own checks on the grade's layout, the routed layout check, the equivalence of its final
netlist (`g900-equiv-final`) and `g900-hold-cost`. It takes about two hours and up to 36 GB. Commit `runs/signoff.csv` after it.
`make eco-views` and `make g900-views` write and read back the hand-off views of K2 and L10, as `make views` does for L8, and every base target runs on the grade as `make g900-NAME`.
After it, `make views` writes the hand-off views (LEF, Liberty for SS, TT and FF, sign-off's SPEF of each
corner, netlist, SDC by mode and GDS) and reads each back, `make integration-figures` measures the figures of
the integration notes, `make stage-margins` compares each stage's endpoint slack with sign-off's, and `make layer-rc-fit FIT_RUN=NAME` fits the signal layers' RC
to sign-off's extraction and rewrites `flow/layer_rc_fit.tsv`. Other targets: `make synth`, `make place`,
`make layout`, `make layout-check`, `make equiv`, `make sim`, `make early`, `make cell-list`. Build output goes
to `build/`. `doc/integration.rst` holds the integration notes, and `doc/flow.rst` describes the production
flow that the next block takes over: the technology set-up, the cell list (`flow/cell_list.txt`), the layer
RC table and the stage margins.
