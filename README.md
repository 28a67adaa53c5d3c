# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch. Each beat it takes
one round of 112 detector outcomes, cancels isolated defect pairs in a local
rule engine, matches the remaining defects exactly over five open slots and
emits 32-bit correction records in round order. The block is one flat level,
`salal`, in IHP SG13G2, with about 30,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip. Release 1.3 runs at
140 MHz, and release 1.4, which adds a 150 MHz grade, is in progress.

![Layout of salal in run 47, SRAMs labelled by role, standard cells coloured by unit](doc/salal_layout.png)

## Targets and results

The 140 MHz figures are those of release 1.3, from run 47 on commit ad9ab0c,
whose design files are those of the release commit 3124100. Run 48 rebuilt
the same routed database, byte for byte, from a fresh clone of 3124100.

| Target | 140 MHz, release 1.3 | 150 MHz |
| --- | --- | --- |
| `clk_dec` setup at the grade's period, slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.313 ns func, +1.042 ns shift at 7.14 ns (run 47, commit ad9ab0c) | pending |
| Hold at the fast corner too, 50 ps uncertainty | +0.0899 ns fast, +0.236 ns slow (run 47, commit ad9ab0c) | pending |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes, crossings bounded by 7.14 ns (run 47, commit ad9ab0c) | pending |
| Port budgets: syndrome 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | constrained from the mean clock arrival and met, port-register skew 0.088 ns (run 47, commit ad9ab0c) | pending |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items (run 47, commit ad9ab0c) | pending |
| Full scan | 4,639 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), stitched bank by bank, all shift their stitched length, and the four spare flip-flops that the metal-only change uses are on no chain (`make scan-sim`, run 47, commit ad9ab0c) | pending |
| Clock gating | 181 gates, 4,409 of 4,559 `clk_dec` and 73 of 84 `clk_cfg` flip-flops behind them (`make clock-gates`, run 47, commit ad9ab0c) | pending |
| Outline 4.5 to 1, long axis east to west, die at most 1,865,920 um2 | core 2,877.12 x 638.82 um (4.50), die 2,886.72 x 646.38 um, 1,865,918 um2 (run 47, commit ad9ab0c) | pending |
| Starting utilization 50%, fixed at RTL freeze | outline from 50% of the frozen RTL, the netlist fills 48.2% of it, 56.8% routed (run 47, commit ad9ab0c) | pending |
| Pins: syndrome north, corrections and escalation south, register port and scan west, none east | held (`make check-floorplan`, run 47, commit ad9ab0c) | pending |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above (run 47, commit ad9ab0c) | pending |
| Static IR drop 3% per rail | 0.065% (0.78 mV) on the worse rail (run 47, commit ad9ab0c) | pending |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round, testbench workload (run 47, commit ad9ab0c) | pending |
| About 31,000 cells and eight SRAM macros | 29,949 synthesized standard cells, 8 macros, the layout holds release 1.2's cells and 741 spare cells (run 47, commit ad9ab0c) | pending |
| Matcher loop slack at both corners | setup +0.546 ns and hold +1.383 ns slow, setup +4.452 ns and hold +0.511 ns fast (`make loop-slack`, run 47, commit ad9ab0c) | pending |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean (run 47, commit ad9ab0c) | pending |
| Power at the workload, typical corner | 6.78 mW (run 47, commit ad9ab0c) | pending |
| Power in idle, typical corner | 4.11 mW (`make idle-power`, run 47, commit ad9ab0c) | pending |

## Releases

| Release | Commit | Signed off by |
| --- | --- | --- |
| 1.4 (150 MHz grade and 140 MHz) | pending | pending |
| 1.3 | 3124100 | run 48 |
| 1.3 base (not a release) | c97a062 | run 43 |
| 1.2 | 4af50c3 | run 41 |
| 1.1 | c303670 | run 37 |
| 1.0 | e788f2b | run 33 |

A release is named by its commit, and `runs/releases.csv` gives the full
hashes. *Release history* ([doc/releases.rst](doc/releases.rst)) gives what
each release changed and how you build and release one. Every closed item is
listed in *Closed items* ([doc/closed_items.rst](doc/closed_items.rst)).

## Open items

- Pair-cost SRAM enable is open. The memory still reads for defects whose reads
  a forced take drops, because which reads will be dropped is not known when
  they are issued (2,678 of 3,467 reads unused, about 0.15 mW, run 34,
  *Salal-QEC specification*, Clocks).
- Surviving mutants are open in sign-off's count (27 of 30 and 17 of 20
  caught, run 47). All six survivors fail the project's interface check
  (*Salal-QEC verification*, Known weaknesses).
- Spares for a second change near the register file are open, because
  release 1.3 used clusters 05 and 14, the two nearest. 290 east-end
  registers are over 150 um from an unused cluster, the farthest 227 um
  (`make spare-check SPARE_CHECK_ARGS=--unused`, run 47).
- Marker FIFO size is open. Its three 64-way read multiplexers are unchanged
  and take about 4,000 cells (synthesis in run 32).
- Metal density is unchecked, because the configuration leaves sign-off's
  density deck off (`signoff/salal.toml`).
- Glitch power is left out, because sign-off's activity comes from a run
  without cell delays (run 40).
- Views read by other tools are unchecked. The LEF, Liberty and GDS were read
  only by the open timer, the open router and KLayout (run 40).
- Via stacks of the core grid are unchecked in detailed routing, since they
  were measured at global route only, at about 3% of run 18's crowding
  (run 22).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model, testbench, equivalence, reset and interface checks, the flow to stitched placement, scan shift |
| `make final` | The layout, as the metal-only change on the base layout |
| `make signoff` | Every stage from a clean checkout, the project's checks, then the sign-off command |
| `make handoff` | GDS, LEF, Liberty, SDC, netlist and SPEF under `build/handoff/` |
| `make cases` | Regenerates `tests/cases/` from the reference model |

*Commands* ([doc/commands.rst](doc/commands.rst)) lists every target.
Results go under `build/`.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), the
OpenROAD-flow-scripts platform files (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator, KLayout, Python 3 and the sign-off command `signoff`. Only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence programs are named only in `tools/`, and
[tools/README.rst](tools/README.rst) gives their versions and the step that
each one runs.

The other documents are under `doc/`. *Salal-QEC specification* is the plan,
with the units, memories, clocks, resets, modes, floorplan and the derivation
of the main sizes. *Salal-QEC interface* gives the ports, correction records,
registers, flush and resets, and *Decoding rules* the rules that fix every
record. *Design review* reviews the plan and names what covers each finding.
*Salal-QEC verification* and *Scan* cover the testbench, the model, the known
weaknesses and the scan check, and *Integration notes* are for the chip team.
*Layout runs* under `runs/` holds the table of flow runs and a record of each
run that decided something.
