# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch: it takes one round
of 112 detector outcomes per beat, cancels isolated defect pairs in a local rule
engine, matches the remaining defects exactly over five open slots, and emits
32-bit correction records in round order. The block is one flat level, `salal`,
in IHP SG13G2 at 140 MHz, with about 34,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip.

![Layout of salal, run 18](doc/salal_layout.png)

The block is **signed off**: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 2d1a0c3 (run 18) gave `SIGNOFF PASS` with every project
check passing, and recorded its main figures in `runs/signoff.csv`.

The RTL was frozen at commit c3f3bd1 (`SLOTS` = 5) and changed once after,
for the reset and register-port faults that a second review of the plan
found (design review rows R13 and R14). The frozen outline is a core of
2,877.12 by 638.82 um inside a die of 2,886.72 by 646.38 um (1.866 mm2), the
outline that the 50% starting utilization gave.

Figures come from run 18, the whole sign-off run on the database that commit
2d1a0c3 builds (`runs/18_reset_sync_signoff.rst`), unless the row names
another source.

| Target of the requirements | Measured | Source |
| --- | --- | --- |
| `clk_dec` 140 MHz (7.14 ns), setup at the slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.085 ns in func, +1.355 ns in shift | run 18 |
| Hold at the fast corner too, 50 ps uncertainty | +0.088 ns fast, +0.242 ns slow | run 18 |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes; crossings bounded by 7.14 ns | run 18 |
| Syndrome port budget 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | constrained from the mean clock arrival and met; port-register skew 0.209 ns | run 18 |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items | run 18 |
| Full scan | 4,639 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), all shift their stitched length | `make scan-sim` in run 18 |
| Clock gating | 49 gates: engine rows, previous-round register, ingress beat register, 31 cost rows | synthesis in run 18 |
| Outline 4.5 to 1, long axis east to west | core 2,877.12 x 638.82 um (4.50), die 2,886.72 x 646.38 um | run 18 |
| Starting utilization 50%, fixed at RTL freeze | 50.0% at the floorplan, 58.0% routed | run 15, run 18 |
| Pin edges: syndrome north, corrections and escalation south, register port and scan west, none east | held | `make check-floorplan` in run 18 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above | run 18 |
| Static IR drop 3% per rail | 0.25% (2.97 mV) on the worse rail | run 18 |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round | run 18 (testbench workload) |
| About 31,000 cells and eight SRAM macros | 34,401 synthesized cells (32,991 without buffers and ties), 8 macros | run 18 |
| Matcher loop slack at both corners | slow: setup +0.200 ns, hold +1.015 ns; fast: setup +4.268 ns, hold +0.392 ns | `make loop-slack` in run 18 |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean | run 18 |
| Power (typical corner, workload) | 31.16 mW | run 18 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Model tests, a check that the committed cases match their generator, lock, design, testbench, coverage and mutants in the sign-off command, the four-state reset simulation, the reset and interface assertions, the flow through stitched global placement with its floorplan and cell-count checks, equivalence of that netlist with the RTL, the early sign-off checks, and the scan shift test, each project check also shown failing on a broken input |
| `make synth`, `make place`, `make final`, `make gds` | Synthesis and the layout stages, each rerun when its inputs' content changes |
| `make signoff` | Every stage from a clean checkout to GDS, the project's own checks, then the sign-off command |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each mode and corner under `build/handoff/` |
| `make handoff-readback` | Reads every hand-off view back in the program that takes it, as *Integration notes* (Hand-off views) lists |
| `make scan-sim`, `make xprop-sim`, `make reset-check-sim`, `make interface-check-sim`, `make loop-slack`, `make cell-count`, `make check-floorplan` | The project's own checks one at a time |
| `make integration-figures` | The figures of the integration notes from the routed database, into `build/integration/figures.rpt` |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` holds every result. Make it a link to a folder outside the checkout
if you want results to outlive a fresh clone.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD-flow-scripts
platform files (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, Python 3,
and the sign-off command `signoff`, which judges the block: only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence programs that the flow calls are named only in `tools/`, whose
`README.rst` gives their versions and the step that each one runs.

## Documents

- `doc/specification.rst`: the plan, with units, memories, clocks, resets,
  modes, floorplan and the derivation of the main sizes
- `doc/interface.rst`: ports, correction records, registers, flush and resets
- `doc/decoding.rst`: the rules that fix every record
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/verification.rst`, `doc/scan.rst`: the testbench, the model, known
  weaknesses, and the scan check
- `doc/integration.rst`: notes for the chip team
- `runs/`: the table of flow runs and a record of each run that decided
  something
