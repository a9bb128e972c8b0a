# enargite-enc

enargite_enc is the block-sort entropy encoder of an inline storage compression chip. It takes one sorted
4 KB block from the block-sort engine on a 32-bit valid/ready stream and returns it compressed on a 64-bit
valid/ready stream: move-to-front and zero-run coding, up to six code tables chosen by histogram distance,
package-merge code lengths limited to 15 bits, and canonical codes. The block is one flat level on ASAP7 at
800 MHz with nine SRAM macros. The chip carries sixteen copies.

<img src="doc/images/routed.png" alt="Routed layout of enargite_enc, run L2" width="420">

Routed layout of run L2, drawn by `flow/picture_routed.tcl`: the symbol buffers on the west and east edges,
the histogram memories and the table store below the north band of stream logic, and the sorter's four
memories around the centre channel. `doc/images/placed.png` shows the placement of run P3.

## Status

The layout is routed, filled and streamed to GDS (run L2), and the whole sign-off command gives
SIGNOFF PASS on it in both modes (run F3, 29 checks passed). The design is **not signed off**: the project's own checks still miss one
target, and two correlation targets have no script yet. Both stand in `signoff/pending`. The RTL is not
frozen. The figures below come from commit 27890ed and name their runs, which `runs/` records.

The table gives each target against its measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.25 ns (800 MHz) | setup slack +107.0 ps, hold slack +6.4 ps, both modes, SS and FF, extracted | F2 |
| Throughput, sustained workload | at most 10,240 cycles a block at MERGE_WIDTH 8 (7,168 at 16) | 5,220 cycles | B2, F2 |
| Worst-case block | published and tracked | 14,780 cycles, over the target | B2 |
| Cells | about 50,000 planned, corrected to about 60,000 | 59,993 synthesized; 64,721 logic, 3,362 hold and 536 clock tree cells routed | S5, L2 |
| SLVT share | at most 35% of cells | 7.4% of the routed cells | L2 |
| Outline | rectangle, aspect 1.0 to 1.3, 52% at the start | die 241.1 x 218.2 um, aspect 1.11, 51.6% at the floorplan | P3 |
| Pins, macro orientation, layers | streams north; ring, scan, clocks, resets west; N or FN; M2 to M7 | held by the layout check | P3 |
| Scan | eight balanced chains | 8 chains of 1,366 or 1,367 flops, shifted in simulation | L2 |
| Static IR drop | within 2% per rail, 2.5 mW a macro | passes sign-off (an estimate, since macro power is assumed) | F2 |
| DRC, LVS, routing | clean | pass | F2 |
| Power on the workload | reported | 54.4 mW (estimate) | F2 |
| Mutants | 85% of 30, 70% of 20 in control | one survivor of 50, in control logic | F2 |
| Clock skew, core_clk registers | within the 30 ps allowance | 32.9 ps at SS, missed | L2 |
| Global-route slack against sign-off | within 25 ps | 54 ps apart, missed | L2, F2 |
| Net and path correlation with extraction | 90% of nets within 10%, worst paths within 5% | not yet measured | |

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
| `doc/` | specification, interface specification and review table |
| `runs/` | runs table and run records |

## Building and testing

The flow needs the ASAP7 kit and OpenROAD flow scripts as installed on the build machine, Python 3,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The team's synthesis,
place-and-route, simulation and equivalence tools are listed with their versions in `tools/README.rst`.

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the RTL, the bench in the team's
four-state simulator, synthesis and the flow through placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies), the layout check of the
floorplan and scan targets, the equivalence of the placed netlist with the RTL, and the sign-off command's
early constraint checks on the placed layout.

`make signoff` rebuilds the level to GDS, runs the whole sign-off command and then the project's own
checks (`own-checks`, `scan-sim`, `reset-xcheck`); it takes about 40 minutes and up to 36 GB. Other
targets: `make synth`, `make place`, `make layout`, `make views` (hand-off LEF, Liberty, SPEF, netlist,
SDC and GDS), `make layout-check`, `make equiv`, `make sim`,
`make early`. Build output goes to `build/`.
