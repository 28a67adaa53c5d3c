# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch: it takes one round
of 112 detector outcomes per beat, cancels isolated defect pairs in a local rule
engine, matches the remaining defects exactly over five open slots, and emits
32-bit correction records in round order. The block is one flat level, `salal`,
in IHP SG13G2 at 140 MHz, with about 30,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip.

![Layout of salal, run 47: SRAMs labelled by role, standard cells coloured by unit, the matcher region framed](doc/salal_layout.png)

## Targets and results

The RTL was frozen at commit c3f3bd1 (`SLOTS` = 5) and changed four times
after: for the reset and register-port faults that a second review of the
plan found (design review rows R13 and R14), to write every register with
exclusive loads so that the equivalence reference holds no unknown value, for
the clock gates of release 1.1, on the measurement of run 34, and for release
1.3's register-port requests across a decoder reset. Release 1.2 changed only
the layout. Release 1.3 adds spare cells to the base layers and makes its RTL
change in metal only, on those spares. The frozen outline is a core of
2,877.12 by 638.82 um inside a die of 2,886.72 by 646.38 um (1.866 mm2), the
outline that the 50% starting utilization gave. Run 30 changed the macro plan
inside it, so that both pair masks of each end face one open area.

The table gives release 1.3. Figures come from run 47, its recorded
candidate, unless the row names another source, and run 48 rebuilt the same
routed database, byte for byte, from a fresh clone of the release commit.

| Target of the requirements | Measured | Source |
| --- | --- | --- |
| `clk_dec` 140 MHz (7.14 ns), setup at the slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.313 ns in func, +1.042 ns in shift | run 47 |
| Hold at the fast corner too, 50 ps uncertainty | +0.0899 ns fast, +0.236 ns slow | run 47 |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes; crossings bounded by 7.14 ns | run 47 |
| Syndrome port budget 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | constrained from the mean clock arrival and met; port-register skew 0.088 ns | run 47 |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items | run 47 |
| Full scan | 4,639 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), stitched bank by bank, all shift their stitched length; the four spare flip-flops that the metal-only change uses are on no chain | `make scan-sim` in run 47 |
| Clock gating | 181 gates, with 4,409 of 4,559 `clk_dec` and 73 of 84 `clk_cfg` flip-flops behind them | `make clock-gates` in run 47 |
| Outline 4.5 to 1, long axis east to west, die area at most 1,865,920 um2 | core 2,877.12 x 638.82 um (4.50), die 2,886.72 x 646.38 um (1,865,918 um2) | run 47 |
| Starting utilization 50%, fixed at RTL freeze | outline from 50% of the frozen RTL; the netlist fills 48.2% of it, 56.8% routed | run 47 |
| Pin edges: syndrome north, corrections and escalation south, register port and scan west, none east | held | `make check-floorplan` in run 47 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above | run 47 |
| Static IR drop 3% per rail | 0.065% (0.78 mV) on the worse rail | run 47 |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round | run 47 (testbench workload) |
| About 31,000 cells and eight SRAM macros | 29,949 synthesized standard cells, 8 macros; the layout holds release 1.2's cells and 741 spare cells | run 47 |
| Matcher loop slack at both corners | slow: setup +0.546 ns, hold +1.383 ns; fast: setup +4.452 ns, hold +0.511 ns | `make loop-slack` in run 47 |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean | run 47 |
| Power (typical corner, workload) | 6.78 mW | run 47 |
| Power in idle (typical corner) | 4.11 mW | `make idle-power` in run 47 |

## Releases

| Release | Commit | Signed off by |
| --- | --- | --- |
| 1.3 | 3124100 | run 48 |
| 1.3 base (not a release) | c97a062 | run 43 |
| 1.2 | 4af50c3 | run 41 |
| 1.1 | c303670 | run 37 |
| 1.0 | e788f2b | run 33 |

A release is named by its commit. `runs/releases.csv` lists every release with
its full commit hash, the run that recorded its figures, the run that signed it
off and the commit whose design files it carries. A clone holds no tags, so
you build a release from a fresh clone with `git checkout COMMIT` followed by
`make signoff`. *Release history* gives what each release changed, why, and
its figures beside those of the releases before it.

### Release procedure

1. Run `make signoff SIGNOFF_ARGS=--record` on the candidate from a clean
   checkout. It writes the main figures into `runs/signoff.csv`.
2. Commit `runs/signoff.csv` and the run's record. This commit is the one that
   will be named, and it changes no design file.
3. Run a plain `make signoff` (no `--record`) from a fresh clone of that commit
   with an empty build folder. Only `SIGNOFF PASS` with every project script
   passing releases the commit.
4. Commit the record of that run, a row for the release in
   `runs/releases.csv`, its line in the table above and its section at the top
   of *Release history*, which names the commit by its hash. That commit
   changes only `runs/` and the documents, so the named commit stays the one
   that was checked.

## Closed and open

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| Release 1.3 | closed, release commit 3124100: the spare-cell base of commit 1e69895 rebuilt and the register file's change made on it in metal only, hand-off views rebuilt and read back | loop +0.546 / +0.511 ns, setup +0.313 ns, hold +0.0899 ns, 33 hold cells, port skew 0.088 ns, 6.78 mW, `SIGNOFF PASS` | runs 47 and 48 |
| Spare cells in the base layers | closed: 39 clusters of 14 cells and their ties on a lattice that follows the registers, every register within 150 um of one; base commit 1e69895 recorded in c97a062 and signed off | 741 cells, 10,684 um2 (0.58% of the core), 0.12 uW; `SIGNOFF PASS` | runs 42 and 43 |
| Port-register skew | closed in release 1.3: the base hung eight port registers on a branch that the tree builder delayed through a chain buffer for balance, and the metal-only change feeds that branch from the chain buffer's input | 0.088 ns against the bar of 0.147 (release 1.2: 0.135, the base alone: 0.164; sign-off's limit 0.5) | runs 46 and 47; runs 42 and 45 for the base |
| Decoder reset meeting a register request | closed: a request taken before the reset is answered with 0 and not carried out again, and `TBL_DATA` stores nothing until `TBL_ADDR` is written; the testbench fails on release 1.2's RTL | all 12 testbench runs pass; `make equivalence-release` confines the difference to the change's registers | commits 1888459 to a494e4d; run 47 |
| Metal-only change of the register file | closed: 19 spares of clusters 05 and 14 rewired and one clock branch fed from its chain buffer's input, no cell of the base added, removed, moved or resized, the patched netlist proved equal to the new RTL, sign-off's frozen check passing on the base's routed database | 19 nets new and 24 with new pins (43 rerouted in sign-off's count), slack of every scene and of the loop unchanged | runs 44, 46 and 47 |
| Timing models for scan shift | closed: one model per mode and corner, each read back under a top | 506 arcs a model | run 42 |
| Release 1.2 clock structure | closed, release commit 4af50c3: `clk_dec` built to the clock plan of the specification (gates at their registers, hand-built leaves for compact banks and the matcher, the matcher's gates on one balanced tap, the SRAMs on an early branch of their own), chains stitched bank by bank | loop +0.706 / +0.502 ns, setup +0.266 ns, 50 hold cells, 6.54 mW, `SIGNOFF PASS` | runs 38 to 41 |
| Matcher loop slack | closed: the cost rows are clocked within 0.23 ns at the slow corner (release 1.1: 1.05 ns), with no skew on purpose | slow setup +0.706 ns (1.0: +0.438), fast hold +0.502 ns (1.0: +0.482) | `make loop-slack` and `make clock-tree` in run 40; run 39 |
| Hold cells | closed: the SRAMs are clocked about 1.1 ns ahead of the registers, and shift paths cross between subtrees only between banks | 33 after the clock tree (1.0: 209, 1.1: 360, 1.2: 50) | run 47; runs 38 and 39 for the causes |
| Block setup slack | closed: the routed ECO repairs setup to 0.25 ns | +0.313 ns (1.0: +0.201, 1.1: +0.105, 1.2: +0.266) | run 47 |
| Release names | closed: releases are named by commit in `runs/releases.csv`, and the release procedure uses no tag | four releases and the base of release 1.3 listed | commit c7addab; `runs/releases.csv` |
| Release 1.1 clock power | closed: 181 clock gates on the banks' own load conditions, equivalent to release 1.0's RTL; release commit c303670 | 7.00 mW at the workload (at most 18.0), 4.29 mW idle (at most 8.0), `SIGNOFF PASS` | runs 36 and 37; run 34 for the measurement |
| Idle power | closed: taken from sign-off's own power check over an idle window of the locked workload run, no longer by the project's scaled method | 3.87 mW (release 1.1: 4.29 mW, release 1.0: 31.46 mW in the same window) | `make idle-power` in run 40; runs 34 and 36 |
| Leakage at the slow corner | closed: measured beside the typical figure | 0.0381 mW at 125 C, 0.0083 mW typical | `make leakage-slow` in run 47 |
| Pair-cost SRAM enable | open: the memory still reads for defects whose reads a forced take then drops, since which reads will be dropped is not known when they are issued | 2,678 of 3,467 reads unused, about 0.15 mW | run 34; `doc/specification.rst` |
| Edge pins in the hand-off LEF | closed: the obstructions are cleared around each pin on its own layer, and a top routes to every pin from the LEF | 254 of 254 pins reached, 0 router markers | `make handoff-pin-access` in run 47, commit 040b558 |
| Starting utilization of the frozen outline | closed: the check holds the netlist to at most 0.50 of the outline sized at RTL freeze, in place of 0.50 within 0.01 | 0.482 | `make check-floorplan` in run 40, commit 9841e69 |
| Global route crowding | closed: pair masks 1 and 2 moved over the south macros, so that no unit straddles a macro | 1 track over the adjusted capacity at the end of global routing (release 1.1: 5), none over the real capacity | run 40; run 30, commit 0f74311; runs 22 to 29 for the cause and the trials |
| Unknown values in the equivalence reference | closed: twelve x constants traced, none reached a register or output; the RTL now leaves none, and equivalence compares every value as defined | 0 x findings | commit 80a2c32 |
| Release 1.0 signs off from its own checkout | closed: the release is commit e788f2b, which carries run 32's record; the release procedure above is written down | `SIGNOFF PASS`, 16 of 16 recorded figures within bounds | run 33 |
| Die area goal of the locked limits | closed | 1,865,918 um2 against at most 1,865,920 um2 | run 40 |
| Hand-off views usable off this machine | closed: self-contained SDC per mode and corner, LEF with open supply straps and cleared edge pins, Liberty for modes func and shift with the die area, written one corner to a session, each read back | the top with the models within 0.091 ns of the block at each port group | run 47 |
| Surviving mutants | open in sign-off's count, caught by the project's interface check | 27 of 30 and 17 of 20 caught by sign-off; all six survivors fail the interface check | run 47; `doc/verification.rst` |
| Metal density | unchecked: the configuration leaves sign-off's density deck off | none | configuration in `signoff/salal.toml` |
| Glitch power | left out: sign-off's activity comes from a run without cell delays | none | run 40 |
| Views read by other tools | unchecked: the LEF, Liberty and GDS were read only by the open timer, the open router and KLayout | none | run 40 |
| Spares for a second change near the register file | open: release 1.3 used clusters 05 and 14, the two nearest the register file | 290 registers of the east end more than 150 um from an unused cluster, the farthest 227 um | `make spare-check SPARE_CHECK_ARGS=--unused` in run 47 |
| Marker FIFO size | open: three 64-way read multiplexers, unchanged | about 4,000 cells | synthesis in run 32 |
| Via stacks of the core grid in detailed routing | unchecked: measured at global route only | about 3% of run 18's crowding | run 22 |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command. Model tests, a check that the committed cases match their generator, lock, design, testbench, coverage and mutants in the sign-off command, the testbench's failure and the RTL's equivalence against release 1.2, the four-state reset simulation, the reset and interface assertions, the flow through stitched global placement with its floorplan and cell-count checks, equivalence of that netlist with the RTL, the early sign-off checks, and the scan shift test, each project check also shown failing on a broken input |
| `make synth`, `make place`, `make final`, `make gds` | Synthesis and the layout stages, each rerun when its inputs' content changes |
| `make signoff` | Every stage from a clean checkout to GDS and the hand-off views, the project's own checks with their read-back and failure demonstrations, then the sign-off command. `HANDOFF_RUN` and `INTEGRATION_RUN` name the run in the views and the integration figures |
| `make handoff` | GDS, LEF, Liberty, SDC for each mode (func and scan shift) and corner, netlist and SPEF under `build/handoff/` |
| `make handoff-readback` | Reads every hand-off view back in the program that takes it, as *Integration notes* (Hand-off views) lists |
| `make handoff-pin-access` | Routes a top with the block from the hand-off LEF, one net from the top's edge to each signal pin, and fails on any router marker or open net |
| `make scan-sim`, `make xprop-sim`, `make reset-check-sim`, `make interface-check-sim`, `make loop-slack`, `make cell-count`, `make check-floorplan` | The project's own checks one at a time |
| `make equivalence-release`, `make test-equivalence-release` | Equivalence of the RTL with release 1.2's: equal with the change's own registers held at their idle values, different with them free; and the check shown failing on a change elsewhere and on RTL without the change |
| `make final`, `make base` | The final database is the metal-only change of `flow/metal_eco.tcl` on the base layout, which `make base` rebuilds from its commit under `build/base`; `METAL_ECO_BASE_COMMIT=` gives the full flow from the RTL instead |
| `make spare-check`, `make eco-cones`, `make eco-report`, `make equivalence-final` | Every register within 150 um of a complete spare cluster (`SPARE_CHECK_ARGS=--unused` for unused ones); the registers that the new RTL's registers reach; spares used, nets rerouted, base cells untouched and slack before and after the change; the final netlist proved equal to the RTL. `test-spare-check` and `test-eco-report` show the checks failing |
| `make integration-figures` | The figures of the integration notes from the routed database, into `build/integration/figures.rpt` |
| `make clock-tree`, `make clock-tree-cts`, `make tree-picture` | The clock tree report of the final database or of the clock tree stage: each gate against its registers, arrivals by unit and cost row at both corners, the loop's worst paths with the point where their clock paths part, and the hold cells by kind; and a picture of the tree over the outline |
| `make congestion`, `make worst-paths`, `make clock-gates` | The global route's crowded gcell edges as a map and by unit; the ten worst setup and hold paths of the final database by unit and cause, to every endpoint and to the clock gates' enables; the registers behind the clock gates and the tree's buffers ahead of and behind them |
| `make idle-power` | Sign-off's power check over the idle window of the workload run, into `build/signoff/idle` |
| `make power-by-unit`, `make leakage-slow`, `make bank-activity`, `make gate-savings` | Sign-off's per-instance power split by unit and by kind of cell (`POWER_DIR` names the power run), leakage at the slow corner by unit, the load fraction of every register bank in the workload run and its idle window, and the saving that a clock gate on each bank would bring; each has a `test-` target that shows it failing on a broken input |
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
- `doc/releases.rst`: the release history, newest first, with what each
  release changed and why, its figures and the clock tree picture
- `runs/`: the table of flow runs and a record of each run that decided
  something
