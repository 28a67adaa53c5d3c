# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch: it takes one round
of 112 detector outcomes per beat, cancels isolated defect pairs in a local rule
engine, matches the remaining defects exactly over five open slots, and emits
32-bit correction records in round order. The block is one flat level, `salal`,
in IHP SG13G2 at 140 MHz, with about 30,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip.

![Layout of salal, run 40: SRAMs labelled by role, standard cells coloured by unit, the matcher region framed](doc/salal_layout.png)

## Release 1.2

Release 1.2 is commit 4af50c3 (4af50c3c1db52adbc7a239b85abbc80af36cb408). It
rebuilds the clock tree of `clk_dec` to a plan and gives the matcher loop back
its margin, with the RTL, function, outline, pin plan, macro plan, power grid
and testbench of release 1.1. The block is **signed off**: a plain
`make signoff` from a fresh clone of 4af50c3 with an empty build folder (run
41, `runs/41_release_1_2_plain_signoff.rst`) gave `SIGNOFF PASS`, with every
project check passing and all 16 recorded figures within their bounds. Run 40
(`runs/40_release_1_2_candidate.rst`) had recorded those figures with
`--record` from a clean checkout of commit 1b3fa55. Commit 4af50c3 adds that
record, the documents and a fix to the power split by unit, which sign-off's
run does not call, with every design file unchanged.

![Clock tree of salal, run 40: the tree builder's buffers ahead of the gates in black, each gate as a square, each unit's subtree in its colour](doc/salal_clock_tree.png)

What changed from release 1.1, and why (runs 38 and 39,
`runs/38_release_1_1_clock_tree.rst` and `runs/39_clock_plan.rst`):

- Release 1.1's tree set the loop's slack by chance. The tree builder took
  each gate as one sink where the placer had left it, so the cost rows were
  clocked over 1.05 ns, and a row whose gate hung on a weak leaf buffer
  launched 0.3 to 0.9 ns after the rows it fed. The clock tree stage now moves
  every gate to the centre of its registers, builds the leaves of the small
  compact banks and of every matcher bank by hand, and hangs the matcher's 33
  gates on one balanced level of buffers, so that the 300 cost registers are
  clocked within 0.23 ns. The tree builder joins that tap, the other gates and
  the free flip-flops to the port.
- The SRAMs' inputs have long hold times (0.94 ns at the slow corner). The
  SRAMs' clock pins now have a branch of their own from the port, two buffers
  a side and one at each pin, which clocks them about 1.1 ns ahead of the
  registers. Almost no hold cell is left at the SRAM inputs.
- 222 of release 1.1's 360 hold cells sat on scan shift paths between two
  gated subtrees. The chains are now stitched bank by bank, which cut the
  neighbouring flip-flops behind different gates from 3,395 to 296.
- The routed ECO repairs setup to 0.25 ns instead of 0.05 ns. The block's
  worst paths, in the commit unit and from the sequencer into the step log,
  end at +0.266 ns at sign-off.
- The derivation of the plan is in the specification's clocking section
  (*Clock plan*). `make clock-tree` reports each gate, the arrivals by unit
  and cost row, the loop's worst paths and the hold cells by kind, and
  `make tree-picture` draws the tree.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Matcher loop, setup at the slow corner / hold at the fast corner | +0.438 / +0.482 ns | +0.152 / +0.268 ns | +0.706 / +0.502 ns |
| Setup slack, func, slow corner (sign-off) | +0.201 ns | +0.105 ns | +0.266 ns |
| Hold slack, fast / slow corner (sign-off) | +0.083 / +0.253 ns | +0.089 / +0.303 ns | +0.104 / +0.298 ns |
| `clk_dec` arrival spread over the flip-flops, slow corner | 0.712 ns | 1.106 ns | 0.564 ns |
| Arrival spread over the 300 cost registers, slow corner | 0.66 ns | 1.05 ns | 0.23 ns |
| `clk_dec` insertion at the slow corner, mean over the flip-flops | 1.715 ns | 1.941 ns | 1.929 ns |
| Port-register skew (sign-off) | 0.126 ns | 0.147 ns | 0.135 ns |
| Hold cells after the clock tree | 209 | 360 | 50 |
| Clock buffers ahead of / behind the `clk_dec` gates | 1,127 / 395 (49 gates) | 295 / 1,427 (179 gates) | 192 / 1,281 (179 gates), SRAM branch included ahead |
| Power at the workload (sign-off, typical corner), target at most 18.0 mW | 31.37 mW | 7.00 mW | 6.54 mW |
| Power in the idle window (sign-off, typical corner), target at most 8.0 mW | 31.46 mW | 4.29 mW | 3.87 mW |
| Clock tree and gates at the workload / idle (sign-off's clock power) | 9.68 mW / not split | 3.76 / 3.37 mW | 3.33 / 2.95 mW |
| Leakage, typical corner / slow corner (1.08 V, 125 C) | 0.0088 / 0.0401 mW | 0.0084 / 0.0390 mW | 0.0082 / 0.0380 mW |
| Synthesized standard cells | 34,005 | 29,921 | 29,921 |
| Source | runs 32 and 33; idle and leakage run 34; buffers run 38 | runs 36 and 38 | runs 39 and 40 |

The spread over the cost rows and the loop's paths come from `make clock-tree`
and `make loop-slack`, the other arrival figures from
`make integration-figures`, and the buffer counts from `make clock-gates`.
The loop's worst setup path still carries 0.2 ns of skew, mostly the timer's
5% derates on the clock path below the matcher tap that two rows do not share.

## Release 1.1

Release 1.1 is commit c303670 (c30367028cc681343f12df5b180737e4b51c2bbf). It lowers the block's clock
power without changing its function, outline, frequency, pin plan, macro plan
or testbench. The block is **signed off**: a plain `make signoff` from a fresh
clone of c303670 with an empty build folder (run 37,
`runs/37_release_1_1_plain_signoff.rst`) gave `SIGNOFF PASS`, with every
project check passing and all 16 recorded figures within their bounds. Run 36
(`runs/36_release_1_1_candidate.rst`) had recorded those figures with
`--record` from a clean checkout of commit 9841e69. Commit c303670 adds that
record and the documents to 9841e69, with every design file unchanged, and
drops a doubled word from the header line of the hand-off constraints. The
chip team takes the views listed in *Integration notes* (Hand-off views).

What changed from release 1.0, and why:

- Release 1.0 drew 31.37 mW at the workload and 31.46 mW idle, 95% of it in
  the flip-flops' clock pins and the clock tree, because only 972 of the
  4,555 `clk_dec` flip-flops sat behind a clock gate (run 34,
  `runs/34_clock_power_measurement.rst`). The RTL now gates each register bank
  that the measurement selected, through the existing clock-gate wrapper, with
  the bank's own load condition as the gate's enable (commit e2d41ca). It has
  181 gates (132 new), and 4,408 of the 4,555 `clk_dec` flip-flops and 73 of
  the 84 `clk_cfg` flip-flops sit behind them. Every gate opens in scan shift.
  Seven of the eight SRAMs are enabled only for a write or for a read whose
  data are used.
- The RTL is equivalent to release 1.0's at every output and SRAM pin, with
  each clock gate read as the enable of its flip-flops
  (`make equivalence-release`). The locked testbench, the reference model and
  the cases pass unchanged, at 50.58 cycles per round.
- The clock tree builder bounds the slew at the register clock pins, and each
  scan chain starts and ends on a flip-flop of a free clock, which keeps the
  port registers balanced beside the gated subtrees.
- The hand-off LEF clears its obstructions around each edge pin on the pin's
  own layer (commit 040b558), and `make handoff-pin-access` routes a top to
  every signal pin of the block from that LEF with no router marker.
- The floorplan check holds the starting utilization to at most 0.50 of the
  frozen outline. The outline was sized at 0.50 of the frozen RTL's area, and
  the gated netlist fills 0.482 of it.

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Power at the workload (sign-off, typical corner), target at most 18.0 mW | 31.37 mW | 7.00 mW |
| Power in the idle window of the workload run (sign-off, typical corner), target at most 8.0 mW | 31.46 mW | 4.29 mW |
| Leakage, typical corner / slow corner (1.08 V, 125 C) | 0.0088 / 0.0401 mW | 0.0084 / 0.0390 mW |
| Setup slack, func, slow corner | +0.201 ns | +0.105 ns |
| Hold slack, fast / slow corner | +0.083 / +0.253 ns | +0.089 / +0.303 ns |
| Matcher loop, setup at the slow corner / hold at the fast corner | +0.438 / +0.482 ns | +0.152 / +0.268 ns |
| Synthesized standard cells | 34,005 | 29,921 |
| Flip-flops behind clock gates (`clk_dec`, `clk_cfg`) | 972 of 4,555, 0 of 84 (49 gates) | 4,408 of 4,555, 73 of 84 (181 gates) |
| Hold cells after the clock tree | 209 | 360 |
| `clk_dec` insertion at the slow corner, mean over the flip-flops | 1.715 ns | 1.941 ns |
| Port-register skew (sign-off) | 0.126 ns | 0.147 ns |
| Source | runs 32 and 33; idle and leakage run 34 | run 36 |

The idle figure is sign-off's own power check over a window of the locked
workload run (`make idle-power`, configuration `signoff/salal_idle.toml`): 280
`clk_dec` cycles after the run's last register access and before its closing
reads, in which both clocks run, the block is configured and enabled, and no
beat arrives. Release 1.0's integration notes gave 28.3 mW for idle by the
project's own simulation, scaled to sign-off's workload figure. Run 34
measured 31.46 mW for release 1.0 over the same window as release 1.1.

The matcher loop's slack is lower than release 1.0's, though it still passes
at both corners. The tree builder balances the gated subtrees only coarsely,
so the matcher's 300 cost registers receive the clock over 1.05 ns at the slow
corner, against 0.66 ns in release 1.0, and the loop's worst path launches
0.31 ns later than it captures. The record of run 36 gives the path. The same
spread costs the block's setup slack 0.10 ns.

## Release 1.0

Release 1.0 is commit e788f2b (e788f2b753130971b8cfce8c2615590779f249a0),
and it stays buildable and named. A plain `make signoff` from a fresh clone of that commit with an empty
build folder (run 33, `runs/33_release_1_0_plain_signoff.rst`) gave
`SIGNOFF PASS`, with every project check passing and all 16 recorded figures
within their bounds. The design files of e788f2b are those of commit 0385e94,
on which run 32 recorded the main figures with `--record`, and e788f2b adds
that record. Commit 0385e94 by itself does not sign off, because its
`runs/signoff.csv` still holds run 18's figures.

### Releases

A release is named by its commit. `runs/releases.csv` lists every release with
its full commit hash, the run that recorded its figures, the run that signed it
off and the commit whose design files it carries. A clone holds no tags, so
you build a release from a fresh clone with `git checkout COMMIT` followed by
`make signoff`.

### Release procedure

1. Run `make signoff SIGNOFF_ARGS=--record` on the candidate from a clean
   checkout. It writes the main figures into `runs/signoff.csv`.
2. Commit `runs/signoff.csv` and the run's record. This commit is the one that
   will be named, and it changes no design file.
3. Run a plain `make signoff` (no `--record`) from a fresh clone of that commit
   with an empty build folder. Only `SIGNOFF PASS` with every project script
   passing releases the commit.
4. Commit the record of that run, a row for the release in
   `runs/releases.csv` and the release's section in this README, which names the
   commit by its hash. That commit changes only `runs/` and the documents, so
   the named commit stays the one that was checked.

## Targets and results

The RTL was frozen at commit c3f3bd1 (`SLOTS` = 5) and changed three times
after: for the reset and register-port faults that a second review of the
plan found (design review rows R13 and R14), to write every register with
exclusive loads so that the equivalence reference holds no unknown value, and
for the clock gates of release 1.1, on the measurement of run 34. Release 1.2
changed only the layout. The frozen
outline is a core of 2,877.12 by 638.82 um inside a die of 2,886.72 by
646.38 um (1.866 mm2), the outline that the 50% starting utilization gave.
Run 30 changed the macro plan inside it, so that both pair masks of each end
face one open area.

The table gives release 1.2. Figures come from run 40 unless the row names
another source, and run 41 rebuilt the same routed database, byte for byte.

| Target of the requirements | Measured | Source |
| --- | --- | --- |
| `clk_dec` 140 MHz (7.14 ns), setup at the slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.266 ns in func, +1.893 ns in shift | run 40 |
| Hold at the fast corner too, 50 ps uncertainty | +0.104 ns fast, +0.298 ns slow | run 40 |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes; crossings bounded by 7.14 ns | run 40 |
| Syndrome port budget 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | constrained from the mean clock arrival and met; port-register skew 0.135 ns | run 40 |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items | run 40 |
| Full scan | 4,639 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), stitched bank by bank, all shift their stitched length | `make scan-sim` in run 40 |
| Clock gating | 181 gates, with 4,408 of 4,555 `clk_dec` and 73 of 84 `clk_cfg` flip-flops behind them | `make clock-gates` in run 40 |
| Outline 4.5 to 1, long axis east to west, die area at most 1,865,920 um2 | core 2,877.12 x 638.82 um (4.50), die 2,886.72 x 646.38 um (1,865,918 um2) | run 40 |
| Starting utilization 50%, fixed at RTL freeze | outline from 50% of the frozen RTL; the netlist fills 48.2% of it, 56.3% routed | run 40 |
| Pin edges: syndrome north, corrections and escalation south, register port and scan west, none east | held | `make check-floorplan` in run 40 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above | run 40 |
| Static IR drop 3% per rail | 0.057% (0.69 mV) on the worse rail | run 40 |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round | run 40 (testbench workload) |
| About 31,000 cells and eight SRAM macros | 29,921 synthesized standard cells, 8 macros | run 40 |
| Matcher loop slack at both corners | slow: setup +0.706 ns, hold +1.346 ns; fast: setup +4.494 ns, hold +0.502 ns | `make loop-slack` in run 40 |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean | run 40 |
| Power (typical corner, workload) | 6.54 mW | run 40 |
| Power in idle (typical corner) | 3.87 mW | `make idle-power` in run 40 |

## Closed and open

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| Release 1.2 clock structure | closed, release commit 4af50c3: `clk_dec` built to the clock plan of the specification (gates at their registers, hand-built leaves for compact banks and the matcher, the matcher's gates on one balanced tap, the SRAMs on an early branch of their own), chains stitched bank by bank | loop +0.706 / +0.502 ns, setup +0.266 ns, 50 hold cells, 6.54 mW, `SIGNOFF PASS` | runs 38 to 41 |
| Matcher loop slack | closed: the cost rows are clocked within 0.23 ns at the slow corner (release 1.1: 1.05 ns), with no skew on purpose | slow setup +0.706 ns (1.0: +0.438), fast hold +0.502 ns (1.0: +0.482) | `make loop-slack` and `make clock-tree` in run 40; run 39 |
| Hold cells | closed: the SRAMs are clocked about 1.1 ns ahead of the registers, and shift paths cross between subtrees only between banks | 50 after the clock tree (1.0: 209, 1.1: 360) | run 40; runs 38 and 39 for the causes |
| Block setup slack | closed: the routed ECO repairs setup to 0.25 ns | +0.266 ns (1.0: +0.201, 1.1: +0.105) | run 40 |
| Release names | closed: releases are named by commit in `runs/releases.csv`, and the release procedure uses no tag | three releases listed | commit c7addab |
| Release 1.1 clock power | closed: 181 clock gates on the banks' own load conditions, equivalent to release 1.0's RTL; release commit c303670 | 7.00 mW at the workload (at most 18.0), 4.29 mW idle (at most 8.0), `SIGNOFF PASS` | runs 36 and 37; run 34 for the measurement |
| Idle power | closed: taken from sign-off's own power check over an idle window of the locked workload run, no longer by the project's scaled method | 3.87 mW (release 1.1: 4.29 mW, release 1.0: 31.46 mW in the same window) | `make idle-power` in run 40; runs 34 and 36 |
| Leakage at the slow corner | closed: measured beside the typical figure | 0.0380 mW at 125 C, 0.0082 mW typical | `make leakage-slow` in run 40 |
| Pair-cost SRAM enable | open: the memory still reads for defects whose reads a forced take then drops, since which reads will be dropped is not known when they are issued | 2,678 of 3,467 reads unused, about 0.15 mW | run 34; `doc/specification.rst` |
| Edge pins in the hand-off LEF | closed: the obstructions are cleared around each pin on its own layer, and a top routes to every pin from the LEF | 254 of 254 pins reached, 0 router markers | `make handoff-pin-access` in run 40, commit 040b558 |
| Starting utilization of the frozen outline | closed: the check holds the netlist to at most 0.50 of the outline sized at RTL freeze, in place of 0.50 within 0.01 | 0.482 | `make check-floorplan` in run 40, commit 9841e69 |
| Global route crowding | closed: pair masks 1 and 2 moved over the south macros, so that no unit straddles a macro | 1 track over the adjusted capacity at the end of global routing (release 1.1: 5), none over the real capacity | run 40; run 30, commit 0f74311; runs 22 to 29 for the cause and the trials |
| Unknown values in the equivalence reference | closed: twelve x constants traced, none reached a register or output; the RTL now leaves none, and equivalence compares every value as defined | 0 x findings | commit 80a2c32 |
| Release 1.0 signs off from its own checkout | closed: the release is commit e788f2b, which carries run 32's record; the release procedure above is written down | `SIGNOFF PASS`, 16 of 16 recorded figures within bounds | run 33 |
| Die area goal of the locked limits | closed | 1,865,918 um2 against at most 1,865,920 um2 | run 40 |
| Hand-off views usable off this machine | closed: self-contained SDC per mode and corner, LEF with open supply straps and cleared edge pins, Liberty with the die area written one corner to a session, each read back | the top with the models within 0.09 ns of the block at each port group | run 40 |
| Surviving mutants | open in sign-off's count, caught by the project's interface check | 27 of 30 and 17 of 20 caught by sign-off; all six survivors fail the interface check | run 40; `doc/verification.rst` |
| Metal density | unchecked: the configuration leaves sign-off's density deck off | none | configuration in `signoff/salal.toml` |
| Glitch power | left out: sign-off's activity comes from a run without cell delays | none | run 40 |
| Views read by other tools | unchecked: the LEF, Liberty and GDS were read only by the open timer, the open router and KLayout, and the models cover mode func only | none | run 40 |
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
- `runs/`: the table of flow runs and a record of each run that decided
  something
