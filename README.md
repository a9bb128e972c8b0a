# enargite-enc

enargite_enc is the block-sort entropy encoder of an inline storage compression chip. It takes one sorted
4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit
valid/ready stream: move-to-front and zero-run coding, up to six code tables chosen by histogram distance,
package-merge code lengths limited to 15 bits, and canonical codes. The block is one flat level on ASAP7 at
800 MHz with nine SRAM macros. The chip carries sixteen copies.

<img src="doc/images/routed_lp.png" alt="Routed layout of the low-power variant, run L20" width="300"> <img src="doc/images/routed.png" alt="Routed layout of release 1.0, run L8" width="356">

Routed layouts of the low-power variant (run L20, left, 201.7 x 218.2 um) and of release 1.0 (run L8, right,
241.1 x 218.2 um) at the same scale, drawn by `flow/picture_routed.tcl`: the symbol buffers on the west and
east edges, the histogram memories and the table store below the north band of stream logic, and the
sorter's four memories around the centre channel. `doc/images/routed_compact.png` shows the compact variant's
layout L16, `doc/images/routed_900.png` the 900 MHz grade's layout L10, `doc/images/placed.png` release 1.0's
placement, and `doc/images/eco_changes.png` marks on K2 the 319 cells that release 1.1's ECO added and the
499 nets whose wiring it changed (`make eco-picture`).

## Status

Five releases stand. Release 1.1 adds the status field `blocks_folded` (bits 63:50 of the ring segment) by a
functional ECO on release 1.0's routed database: the RTL, model and testbench changes are patches in `eco/`,
and `make eco` applies them to a copy and changes layout L8 by script, keeping every cell of L8 in place.
Release 1.2 is the 900 MHz speed grade of release 1.1 for the DDR5-7200 controller bin, implemented again in
L8's outline and behind L8's pins (`make g900-NAME`, `grade/`). Release 1.3 is the compact variant of release
1.1 at 800 MHz that the chip integrates sixteen times: the same RTL on a die of 44,012 um2 instead of 52,589,
with L8's ports on the same edges in the same order (`make cmp-NAME`, `compact/`). Release 1.4 is the
low-power variant that the chip integrates in place of release 1.3: the same function, outline and pins,
with a clock gate in each SRAM wrapper so that each macro is clocked only in the cycles that access it
(`make lp-NAME`, `lp/`). The grade and both variants use release 1.1's bench with the locked repair of its
status-read test (`grade/bench.patch`).

| Release | Commit | Layout | Sign-off run | Verdict |
|---|---|---|---|---|
| 1.0 | 4ad2f91 (design and flow equal to 59612d7) | L8 | F10; F12, F16, F22 and F28 from clean checkouts | SIGNOFF PASS; correlation missed, so not signed off |
| 1.1 | f994334 | K2, the ECO of L8 | F13; F17, F23 and F29 from clean checkouts | SIGNOFF PASS; correlation (L8's) missed, so not signed off |
| 1.2 | 12cbc53 (layout of 867fcde) | L10, the 900 MHz grade | F19; F24 and F30 from clean checkouts | SIGNOFF PASS; correlation missed, so not signed off |
| 1.3 | c3c03c9 | L16, the compact variant | F21; F25 and F31 from clean checkouts | SIGNOFF OPEN: power 53.81 mW against the goal of 53.70 (listed); correlation missed; not signed off |
| 1.4 | 5939021 | L20, the low-power variant | F32 from a clean checkout | SIGNOFF PASS: 38.50 mW against 48.3, leakage 1.221 against 1.24 mW; correlation missed, so not signed off |

One `make signoff` from a clean checkout of 5939021 (F28 to F32, 185 minutes) rebuilt L8, K2, L10 and L16
byte for byte and built L20, with the verdicts of the table. The low-power variant passes every check and
goal of the sign-off command: its workload power is 28% below release 1.1's, nearly all of it from the macro
clocks, and its leakage is 0.019 mW under release 1.1's (runs/lp.rst). Release 1.3's power goal and the
correlation targets that the global-route estimate misses on each layout stand in `signoff/pending`. The
project's own checks pass otherwise. No release is therefore **signed off** against every target. All power
figures rest on the macros' typical-only views and are estimates. `runs/` records every run named below,
and `runs/release.rst` gives each release's run.

The table gives each target against its measured figure for release 1.4, with releases 1.3 and 1.1 beside it.

| Target | Specification | Release 1.4 (low-power variant) | Release 1.3 | Release 1.1 | Run |
|---|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.25 ns (800 MHz); 1.111 ns for the grade | setup +114.0 ps at SS (+331.0 TT, +396.2 FF), hold +10.3 ps at FF, both modes, extracted; zero setup slack at 1.136 ns | +120.9 ps, +10.2 ps; 1.129 ns | +107.2 ps, +10.6 ps | F32, T17, F31, F29 |
| Power on the workload | at most 48.3 mW at TT (release 1.1's less a tenth) | 38.50 mW (estimate): macros 27.95, clock group 2.69 mW | 53.81 mW | 53.70 mW | F32, F31, F29 |
| Leakage | at most 1.24 mW at TT | 1.221 mW at TT, 1.525 mW at SS and 100 C (estimates) | 1.234, 1.592 mW | 1.240, 1.628 mW | F32, Q1 |
| Sixteen copies | reported | 616 mW on the workload, 24.4 mW leakage at SS | 861, 25.5 mW | 859, 26.1 mW | F32 |
| Macro clock duty | each macro clocked only when accessed | 1.5% (u_merge) to 66.1% (u_table.u_ram) of the cycles, each within its bound | every cycle | every cycle | D2 |
| Die area | at most 44,100 um2 | 44,012 um2: die 201.744 x 218.160 um, L16's outline | same | 52,589 um2 | F32 |
| Utilization, aspect ratio | 65% of the core; 1.0 to 1.3 | 65.5% of the core, 1.081 | 65.6%, 1.081 | 54.7%, 1.105 | F32 |
| Ports, pins and pin order | release 1.3's | frozen check on L16's ports, pin shapes, pin order and outline passes | L8's order | L8's | F32 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | held by the layout check | same | same | L20 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 | 5,370 cycles | same | same | F32 |
| Every block, worst case | at most 10,240 cycles | 9,809 cycles on the worst-case stream | same | same | F32 |
| Cells | about 60,000 | 60,453 synthesized; 66,092 placed, 8,679 um2; 14 clock gates, 1,202 hold and 410 clock tree cells | 60,630; 66,943, 8,730 um2; 5, 1,852, 291 | 60,630; 66,530, 8,705 um2; 5, 1,417, 253 | F32, L20 |
| SLVT share | at most 35% of cells | 6.8% of the routed cells | 8.1% | 8.9% | F32 |
| Wire length, overflow | no global-route overflow | 515,433 um; no overflow | 526,770 um | 571,881 um | F32 |
| Scan | eight balanced chains | 8 chains of 1,374 or 1,375 flops, 2 lockup latches, stitched anew, shifted in simulation | 1 lockup latch | 3 lockup latches | F32 |
| Clock skew, core_clk registers | within the 30 ps allowance | 21.8 ps at SS | 21.0 ps | 22.7 ps | F32 |
| Clock transition | 100 ps on clock paths, set by the constraints | 85.6 ps worst, at SS | 72.7 ps | 81.8 ps | F32 |
| Clock insertion at SS, core_clk flops' mean | reported | 260.5 ps; SRAM clock pins 234.2 ps | 254.5, 259.6 ps | 224.8 ps (L8) | L20 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | 0.198% (estimate) | 0.275% | 0.28% | F32 |
| DRC, LVS, routing | clean | pass | pass | pass | F32 |
| Hold cells on setup paths | none on a launch segment of the 100 worst setup paths | none on the 100 worst | none | hold6386 on 12 (L8) | F32 |
| Coverage | 90% of lines and branches | 98.6% of lines, 98.3% of branches | same | same | F32 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control; the project's own duty check catches six mutants that hold a macro clock on, which the bench passes | 30 of 30, 19 of 20 | same; a second draw (seed 2) caught 24 of 30, and its ten survivors were neither proved equivalent nor caught by a test, so all stay listed as survivors (runs/b8_survivors.rst) | F32, D2, B8 |
| Net capacitance against extraction | 90% of nets over 20 um within 10% | 57.7%, missed | 57.5% | 61.3% (L8) | F32 |
| Path delay against extraction | the 100 worst paths within 5% | 100 of sign-off's 100 worst | 97 | 100 (L8) | F32 |
| Global-route slack against sign-off | within 25 ps | 34.8 ps apart (+79.2 against +114.0 ps), missed | 13.8 ps | 47.6 ps (L8) | F32 |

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
mutants (`make lp-bench`, `make lp-sim`, `make lp-clock-duty`, `make lp-clock-duty-mutant`). It places two
layouts, release 1.0 and the low-power variant, each through placement with its layout check, equivalence
and early checks (`make place`, `make lp-place` and the checks of each). The placements of the 900 MHz grade
and of the compact variant left CI with release 1.4 to keep it near 20 minutes; they still run in
`make signoff`, and `make g900-place` and `make cmp-place` run them alone. The compact variant's RTL and
bench are the grade's, and CI runs them at the grade's period only; the variant's own bench run at 1.25 ns
is part of `make signoff`.

`make signoff` rebuilds the level to GDS, runs the whole sign-off command with `--record` and then the
project's own checks (`own-checks`, `scan-sim`, `reset-xcheck`, `correlation`). It then builds the ECO of
release 1.1 (`make eco`), runs the command on `signoff/enargite_enc_eco1.toml` with `--record` and the own
checks on the ECO layout (`eco-own-checks`, `eco-layout-check`, `eco-scan-sim`, `eco-reset-xcheck`,
`eco-equiv`). Then it builds the 900 MHz grade, runs the command on `signoff/enargite_enc_900.toml` with
`--record`, the same own checks on the grade's layout, the routed layout check, the equivalence of its final
netlist (`g900-equiv-final`) and `g900-hold-cost`. Last it does the same for the compact variant on
`signoff/enargite_enc_compact.toml` (`cmp-signoff`, with `cmp-leakage` among its own checks), and for the
low-power variant on `signoff/enargite_enc_lp.toml` (`lp-signoff`, with `lp-leakage`, `lp-clock-duty` and
`lp-clock-duty-mutant` among its own checks). It takes about three hours and up to 36 GB. Commit `runs/signoff.csv` after it.
`make eco-views`, `make g900-views`, `make cmp-views` and `make lp-views` write and read back the hand-off
views of K2, L10, L16 and L20, as `make views` does for L8, and every base target runs on the grade as
`make g900-NAME`, on the compact variant as `make cmp-NAME` and on the low-power variant as `make lp-NAME`.
`make lp-power-table` splits release 1.3's power by group and register bank from its last sign-off run.
After it, `make views` writes the hand-off views (LEF, Liberty for SS, TT and FF, sign-off's SPEF of each
corner, netlist, SDC by mode and GDS) and reads each back, `make integration-figures` measures the figures of
the integration notes, `make stage-margins` compares each stage's endpoint slack with sign-off's, and `make layer-rc-fit FIT_RUN=NAME` fits the signal layers' RC
to sign-off's extraction and rewrites `flow/layer_rc_fit.tsv`. Other targets: `make synth`, `make place`,
`make layout`, `make layout-check`, `make equiv`, `make sim`, `make early`, `make cell-list`. Build output goes
to `build/`. `doc/integration.rst` holds the integration notes, and `doc/flow.rst` describes the production
flow that the next block takes over: the technology set-up, the cell list (`flow/cell_list.txt`), the layer
RC table and the stage margins.
