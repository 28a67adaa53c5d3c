# Salal-QEC

Salal-QEC is the surface-code decoder block of a superconducting-qubit control
ASIC. It decodes one stabilizer type of a distance-15 patch. Each beat it takes
one round of 112 detector outcomes, cancels isolated defect pairs in a local
rule engine, matches the remaining defects exactly over five open slots and
emits 32-bit correction records in round order. The block is one flat level,
`salal`, in IHP SG13G2, with about 30,000 standard cells and eight SRAM
macros. It is hardened once and placed twice on the chip. One layout is
signed off at two speed grades, 140 MHz and 150 MHz (release 1.4).

![Layout of salal in run 51, SRAMs labelled by role, standard cells coloured by unit](doc/salal_layout.png)

## Targets and results

Both columns are release 1.4, one routed layout, from run 51 on commit
9513de8, whose design files are those of the release commit e107dfa. Each
grade has its own sign-off configuration (`signoff/salal.toml`,
`signoff/salal_150mhz.toml`). Release 1.3's figures are in *Release history*.

| Target | 140 MHz (run 51) | 150 MHz (run 51) |
| --- | --- | --- |
| `clk_dec` setup at the grade's period, slow corner (1.08 V, 125 C), 0.2 ns uncertainty, 5% OCV | +0.809 ns func, +2.010 ns shift at 7.14 ns | +0.335 ns func, +1.536 ns shift at 6.666 ns |
| Hold at the fast corner too, 50 ps uncertainty | +0.1015 ns fast (bar +0.089), +0.296 ns slow | +0.1015 ns fast, +0.296 ns slow |
| `clk_cfg` 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes, crossings bounded by 7.14 ns | met, crossings bounded by 6.666 ns |
| Port budgets: syndrome 2.6 ns, correction and escalation 2.9 ns, register port 10 ns | met from the mean clock arrival, port-register skew 0.103 ns | met, the same skew |
| Modes func and scan shift at 25 MHz | both timed at three corners, 39 of 39 slack items | the same |
| Full scan | 4,647 flip-flops in 8 chains (7 on `clk_dec`, 1 on `clk_cfg`), all shift their stitched length (`make scan-sim`) | one layout |
| Clock gating | 182 gates, 4,413 of 4,563 `clk_dec` and 73 of 84 `clk_cfg` flip-flops behind them (`make clock-gates`) | one layout |
| Outline 4.5 to 1, die at most 1,865,920 um2, pins as release 1.3 | die 2,886.72 x 646.38 um, 1,865,918 um2; outline and 256 pins equal release 1.3's (`make pin-compare`) | one layout |
| Starting utilization 50%, fixed at RTL freeze | outline from 50% of the frozen RTL, 57.1% routed | one layout |
| Pins: syndrome north, corrections and escalation south, register port and scan west, none east | held (`make check-floorplan`) | one layout |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signal wire on Metal2 to Metal5, none above | one layout |
| Static IR drop 3% per rail | 0.051% (0.61 mV) | 0.054% (0.65 mV) |
| One round per 100 cycles with 12 residual defects | 50.58 cycles per round | 50.58 cycles per round |
| About 31,000 cells and eight SRAM macros | 30,430 synthesized cells, 8 macros, 684 spare cells in 36 clusters | one layout |
| Matcher loop slack at both corners | setup +1.021 ns, hold +0.534 ns fast (bar +0.482) | setup +0.547 ns, hold +0.534 ns fast |
| Hold cells, clock slew at register pins | 80 (bar 209), 133.0 ps (bar 150) | the same |
| DRC and LVS | 0 DRC markers with the extra rules, LVS clean | the same |
| Power at the workload, typical corner | 6.58 mW (bar 7.20) | 7.09 mW (bar 7.70) |
| Power in idle, typical corner (`make idle-power`) | 3.92 mW (bar 4.50) | 4.19 mW (bar 4.80) |

## Releases

| Release | Commit | Signed off by |
| --- | --- | --- |
| 1.4 (140 and 150 MHz) | e107dfa | run 52 |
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
  caught, run 51). All six survivors of release 1.1 fail the project's
  interface check (*Salal-QEC verification*, Known weaknesses).
- Fast hold is thin. The worst fast-corner hold slack is +0.1015 ns at both
  grades, 0.0125 ns over the 140 MHz grade's bar of +0.089 ns (run 51).
- The settle count's margin after a decoder reset assumes `clk_cfg` at its
  specified 50 MHz, since the port may drop its request up to 40 ns after the
  reset (*Salal-QEC specification*, Register port crossing).
- The integration figures report takes its workload power from the committed
  `runs/signoff.csv`, so in a `--record` run it shows the previous record's
  figure. The integration notes take that figure from sign-off's report.
- Marker FIFO size is open. Its three 64-way read multiplexers are unchanged
  and take about 4,000 cells (synthesis in run 32).
- Metal density is unchecked, because the configuration leaves sign-off's
  density deck off (both grades' configurations).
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
| `make final` | The final database, from the RTL through every stage |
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
