# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch: it takes one round
of 112 detector outcomes per beat, cancels isolated defect pairs in a local rule
engine, matches the remaining defects exactly over five open slots, and emits
32-bit correction records in round order. The block is one flat level, `salal`,
in IHP SG13G2 at 140 MHz, with about 34,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip.

![Layout of salal, run 32: SRAMs labelled by role, standard cells coloured by unit, the matcher region framed](doc/salal_layout.png)

## Release 1.0

Release 1.0 is commit e788f2b (tag `v1.0`). The block is **signed off**: a
plain `make signoff` from a fresh clone of that commit with an empty build
folder (run 33, `runs/33_release_1_0_plain_signoff.rst`) gave `SIGNOFF PASS`,
with every project check passing and all 16 recorded figures within their
bounds. The design files of e788f2b are those of commit 0385e94, on which run
32 recorded the main figures with `--record`; e788f2b adds that record. Commit
0385e94 by itself does not sign off, because its `runs/signoff.csv` still holds
run 18's figures. The chip team takes the views listed in *Integration notes*
(Hand-off views).

### Release procedure

1. Run `make signoff SIGNOFF_ARGS=--record` on the candidate from a clean
   checkout. It writes the main figures into `runs/signoff.csv`.
2. Commit `runs/signoff.csv` and the run's record. This commit is the one that
   will be named, and it changes no design file.
3. Run a plain `make signoff` (no `--record`) from a fresh clone of that commit
   with an empty build folder. Only `SIGNOFF PASS` with every project script
   passing releases the commit. Tag it, and cite this run in this README.
4. Commit the record of that run. That commit changes only `runs/` and the
   documents, so the named commit stays the one that was checked.

The RTL was frozen at commit c3f3bd1 (`SLOTS` = 5) and changed twice after:
for the reset and register-port faults that a second review of the plan found
(design review rows R13 and R14), and to write every register with exclusive
loads so that the equivalence reference holds no unknown value. The frozen
outline is a core of 2,877.12 by 638.82 um inside a die of 2,886.72 by
646.38 um (1.866 mm2), the outline that the 50% starting utilization gave. Run
30 changed the macro plan inside it, so that both pair masks of each end face
one open area.

Figures come from run 32 unless the row names another source. Run 33 gave
the same figures to the last printed digit. Run 32's database is the same,
byte for byte, as those of runs 30 and 31
(`runs/30_pair_masks_over_south_macros.rst`).

| Target of the requirements | Measured | Source |
| --- | --- | --- |
| `clk_dec` 140 MHz (7.14 ns), setup at the slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.201 ns in func, +1.438 ns in shift | run 32 |
| Hold at the fast corner too, 50 ps uncertainty | +0.083 ns fast, +0.253 ns slow | run 32 |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes; crossings bounded by 7.14 ns | run 32 |
| Syndrome port budget 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | constrained from the mean clock arrival and met; port-register skew 0.126 ns | run 32 |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items | run 32 |
| Full scan | 4,639 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), all shift their stitched length | `make scan-sim` in run 32 |
| Clock gating | 49 gates: engine rows, previous-round register, ingress beat register, 31 cost rows | synthesis in run 32 |
| Outline 4.5 to 1, long axis east to west, die area at most 1,865,920 um2 | core 2,877.12 x 638.82 um (4.50), die 2,886.72 x 646.38 um (1,865,918 um2) | run 32 |
| Starting utilization 50%, fixed at RTL freeze | 50.0% at the floorplan, 58.7% routed | run 32 |
| Pin edges: syndrome north, corrections and escalation south, register port and scan west, none east | held | `make check-floorplan` in run 32 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above | run 32 |
| Static IR drop 3% per rail | 0.26% (3.15 mV) on the worse rail | run 32 |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round | run 32 (testbench workload) |
| About 31,000 cells and eight SRAM macros | 34,005 synthesized cells (32,731 without buffers and ties), 8 macros | run 32 |
| Matcher loop slack at both corners | slow: setup +0.438 ns, hold +1.242 ns; fast: setup +4.413 ns, hold +0.482 ns | `make loop-slack` in run 32 |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean | run 32 |
| Power (typical corner, workload) | 31.37 mW | run 32 |

## Closed and open

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| Global route crowding | closed: pair masks 1 and 2 moved over the south macros, so that no unit straddles a macro | 4 tracks over the adjusted capacity at the first global route (run 18: 4,858), none over the real capacity; setup +0.462 ns at global route | run 30, commit 0f74311; runs 22 to 29 for the cause and the trials |
| Unknown values in the equivalence reference | closed: twelve x constants traced, none reached a register or output; the RTL now leaves none, and equivalence compares every value as defined | 0 x findings | commit 80a2c32 |
| Release 1.0 signs off from its own checkout | closed: the release is commit e788f2b, which carries run 32's record; the release procedure above is written down | `SIGNOFF PASS`, 16 of 16 recorded figures within bounds | run 33 |
| Die area goal of the locked limits | closed | 1,865,918 um2 against at most 1,865,920 um2 | run 32 |
| Hand-off views usable off this machine | closed: self-contained SDC per mode and corner, LEF with open supply straps, Liberty with the die area, each read back | the top with the models within 0.10 ns of the block at each port group | run 32 |
| Surviving mutants | open in sign-off's count, caught by the project's interface check | 27 of 30 and 17 of 20 caught by sign-off; all six survivors fail the interface check | run 32; `doc/verification.rst` |
| Metal density | unchecked: the configuration leaves sign-off's density deck off | none | configuration in `signoff/salal.toml` |
| Glitch power | left out: sign-off's activity comes from a run without cell delays | none | run 32 |
| Idle power | measured by the project's own method, scaled to sign-off's workload figure | 28.3 mW | run 32, `doc/integration.rst` |
| Views read by other tools | unchecked: the LEF, Liberty and GDS were read only by the open timer and KLayout, and the models cover mode func only | none | run 32 |
| Marker FIFO size | open: three 64-way read multiplexers, unchanged | about 4,000 cells | synthesis in run 32 |
| Via stacks of the core grid in detailed routing | unchecked: measured at global route only | about 3% of run 18's crowding | run 22 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Model tests, a check that the committed cases match their generator, lock, design, testbench, coverage and mutants in the sign-off command, the four-state reset simulation, the reset and interface assertions, the flow through stitched global placement with its floorplan and cell-count checks, equivalence of that netlist with the RTL, the early sign-off checks, and the scan shift test, each project check also shown failing on a broken input |
| `make synth`, `make place`, `make final`, `make gds` | Synthesis and the layout stages, each rerun when its inputs' content changes |
| `make signoff` | Every stage from a clean checkout to GDS and the hand-off views, the project's own checks with their read-back and failure demonstrations, then the sign-off command. `HANDOFF_RUN` and `INTEGRATION_RUN` name the run in the views and the integration figures |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC for each mode and corner under `build/handoff/` |
| `make handoff-readback` | Reads every hand-off view back in the program that takes it, as *Integration notes* (Hand-off views) lists |
| `make handoff-pin-access` | Routes a top with the block from the hand-off LEF, one net from the top's edge to each signal pin, and fails on any router marker or open net |
| `make scan-sim`, `make xprop-sim`, `make reset-check-sim`, `make interface-check-sim`, `make loop-slack`, `make cell-count`, `make check-floorplan` | The project's own checks one at a time |
| `make equivalence-release`, `make test-equivalence-release` | Equivalence of the RTL with release 1.0's RTL at the outputs and SRAM pins, with each clock gate taken as the enable of its registers, and the same check shown failing on a gate that misses a load |
| `make integration-figures` | The figures of the integration notes from the routed database, into `build/integration/figures.rpt` |
| `make congestion`, `make worst-paths`, `make clock-gates` | The global route's crowded gcell edges as a map and by unit; the ten worst setup and hold paths of the final database by unit and cause, to every endpoint and to the clock gates' enables; the registers behind the clock gates and the tree's buffers ahead of and behind them |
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
