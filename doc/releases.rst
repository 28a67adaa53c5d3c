Release history
===============

A release of ``salal`` is a commit that gave ``SIGNOFF PASS`` from a fresh
clone with an empty build folder. Release 1.1 added clock gating to release
1.0, release 1.2 changed only the layout, release 1.3 added spare cells
and one change of the register file made in metal only, and release 1.4 laid
the block out again from the RTL for two speed grades, 140 and 150 MHz. ``runs/releases.csv`` gives each
release's full commit hash, the run that recorded its figures and the run that
signed it off. The list of releases is in *Salal-QEC* (Releases), and how you
build a release and the release procedure are in *Building a release* at the
end of this page. The newest release comes first on this page.

Release 1.4
-----------

Release 1.4 is commit e107dfa (e107dfa0217b176b03241773380eaacd7e2a4dc7). It is the same block in the same outline and
with the same pins, signed off at two speed grades: 140 MHz, as before, and
150 MHz, for a chip that runs its readout and Pauli-frame units faster and
takes the block as a drop-in. One routed layout serves both. The block is
**signed off** at both grades: a plain ``make signoff`` from a fresh clone of
e107dfa with an empty build folder (run 52, *Run 52: plain sign-off of release
1.4*) gave ``SIGNOFF PASS`` for ``signoff/salal.toml`` and for
``signoff/salal_150mhz.toml``, with every project check passing, the hand-off
views rebuilt and read back at both grades, and a routed DEF byte for byte run
51's. Run 51 (*Run 51: release 1.4, recorded*) had recorded both
configurations' figures with ``--record`` from a clean checkout of commit
9513de8. Commit e107dfa adds that record, with every design file unchanged.

What changed from release 1.3, and why:

- The layout is built again from the RTL through every stage, with the spare
  cell plan of release 1.3's base, and closes at the 150 MHz grade's
  constraints. The grade's constraints keep the structure of the 140 MHz
  ones: only the decoder period of mode func (6.666 ns) and the crossings'
  bound of one ``clk_dec`` period follow the grade (*Salal-QEC
  specification*, section *Speed grades*). The configuration of the 140 MHz
  grade no longer freezes a base, since there is no metal-only change on this
  layout. Release 1.3's metal-only stage is still built from its own commit.
- The measurement came first (run 49, *Run 49: release 1.3's RTL and flow laid
  out at 150 MHz*): release 1.3's RTL and flow at 6.666 ns met every timing
  bar of the grade, with setup +0.294 ns, hold +0.100 ns, the loop +0.412 ns
  slow setup and +0.521 ns fast hold, 145 hold cells and a port-register skew
  of 0.087 ns. The worst paths of each class (matcher, step log, commit,
  sequencer, SRAM outputs, ports) ended at +0.26 to +0.49 ns, because synthesis
  and every repair now work to the shorter period. No class missed, so no
  floorplan, clock plan, placement or sizing change was made for the grade.
- One RTL change, in the register file and for function, not timing. The
  register file follows the register port's request through two
  synchronizers, one reset by the decoder reset and one not. The argument for
  the crossing, written case by case (*Salal-QEC specification*, section
  *Register port crossing*), found that release 1.3 replied to a request taken
  before a decoder reset as soon as the fresh synchronizer showed the request,
  which could still be the old level after the register port had already
  taken the reply and dropped its request. That late reply then acknowledged
  the port's next request with data 0. The reply now waits until the domain
  has been out of reset for 15 ``clk_dec`` cycles (a four-bit count behind a
  clock gate of its own). ``make crossing-check`` drives the block with
  random clock phases, synchronizers that settle one edge late and decoder
  resets around the requests' edges. It fails on release 1.3's RTL and passes
  on release 1.4's. ``make equivalence-release`` proves the RTL equal to
  release 1.3's with the count held full and different with it free. The
  locked testbench passes unchanged, and the throughput stays at
  50.58 cycles per round. Run 50 (*Run 50: the register file's settle
  count, laid out at 150 MHz*) laid the new RTL out with run 49's flow.
- The hand-off views carry an SDC for each grade, mode and corner; the
  Liberty models, LEF, netlist and parasitics serve both grades.
  ``make pin-compare`` shows the hand-off LEF's outline and every pin's name,
  layer and rectangles equal to release 1.3's.
- The README was cut to the design, the targets of both grades, the releases,
  the open items and the main commands; the closed items and the full command
  list moved to *Closed items* and *Commands*.

.. list-table:: Release 1.3 (run 47) and release 1.4 (run 51) at each grade
   :header-rows: 1

   * - Figure
     - Bar, 140 / 150 MHz
     - Release 1.3, 140 MHz
     - Release 1.4, 140 MHz
     - Release 1.4, 150 MHz
   * - Setup slack, func, slow corner (sign-off)
     - 0 / 0 (release 1.2's +0.201 ns at 140 MHz)
     - +0.313 ns
     - +0.809 ns
     - +0.335 ns
   * - Hold slack, fast corner (sign-off)
     - +0.089 ns / 0
     - +0.0899 ns
     - +0.1015 ns
     - +0.1015 ns
   * - Matcher loop, slow setup / fast hold
     - +0.438 / +0.482 ns, 0 / 0
     - +0.546 / +0.511 ns
     - +1.021 / +0.534 ns
     - +0.547 / +0.534 ns
   * - Hold cells after the clock tree
     - 209
     - 33
     - 80
     - 80
   * - Port-register skew, slow corner (sign-off)
     - 0.147 ns
     - 0.088 ns
     - 0.103 ns
     - 0.103 ns
   * - Clock slew at the register pins (sign-off)
     - 150 ps
     - 107.5 ps
     - 133.0 ps
     - 133.0 ps
   * - Power at the workload, typical corner
     - 7.20 / 7.70 mW
     - 6.780 mW
     - 6.582 mW
     - 7.089 mW
   * - Power in idle, typical corner (``make idle-power``)
     - 4.50 / 4.80 mW
     - 4.106 mW
     - 3.923 mW
     - 4.193 mW
   * - Static IR drop, worse rail
     - 3%
     - 0.065%
     - 0.051%
     - 0.054%
   * - Synthesized cells, cell area
     -
     - 29,949, 620,839 um2
     - 30,430, 627,625 um2
     - one layout
   * - Spare clusters, all unused, farthest register
     - 150 um
     - 39 (2 used by the change), 145.1 um
     - 36, 145.6 um
     - one layout

Release 1.4 meets every bar of release 1.3 at 140 MHz and every bar of the
150 MHz grade. Its setup slack at 140 MHz grows by 0.5 ns because the layout
closes at the shorter period. Hold cells rose from 33 to 80, the port-register
skew from 0.088 to 0.103 ns and the clock slew from 107.5 to 133.0 ps, all
within their bars. The tree and the hold repair are the flow's, unchanged.
Release 1.3's skew came from its metal-only branch change (run 46), and the
other two rises were not traced further. The fast hold margin over the 140 MHz bar is
0.0125 ns. The workload power at 140 MHz fell by 0.2 mW although the cells
grew, and the cause was not traced.

Release 1.3
-----------

Release 1.3 is commit 3124100 (3124100ca6bfff2a88c1c3c44fee767bcba90a03). It puts spare cells into
the base layers and then makes one functional change of the register file in
metal only, on those spares. The block is **signed off**: a plain
``make signoff`` from a fresh clone of 3124100 with an empty build folder (run
48, *Run 48: plain sign-off of release 1.3*) gave ``SIGNOFF PASS``, with every
project check passing, all 16 recorded figures within their bounds and a routed
DEF byte for byte run 47's. Run 47
(*Run 47: release 1.3, recorded*) had recorded its figures with
``--record`` from a clean checkout of commit ad9ab0c, whose design files are
those of commit a088381. Commit 3124100 adds that record, with every design
file unchanged.

The base layout
~~~~~~~~~~~~~~~

The base is commit c97a062 (with the design files of commit 1e69895,
1e698955cd9c60f78d254b37911f0609c0e23156), recorded by run 42 and **signed
off** by run 43, a plain ``make signoff`` from a fresh clone of c97a062 that
gave ``SIGNOFF PASS`` with every project script passing and a routed DEF byte
for byte run 42's. Idle power is 4.081 mW (bar 4.50) and slow-corner leakage
0.0381 mW. The flow of release 1.3 rebuilds this base from its commit before
it makes the metal-only change. It keeps release 1.2's RTL and adds:

* 39 clusters of spare cells, placed on a hexagonal lattice where the
  registers are, every register within 150 um of one (*Salal-QEC
  specification*, section *Spare cells*). They hold 741 cells and 10,684 um2,
  0.58% of the core, and leak 0.12 uW at the typical corner.
* Equal groups of ``sg13g2_buf_8`` buffers at the matcher tap, because the
  spares' shift of the placement left the loop's fast hold at 0.472 ns, under
  its bar.
* Timing models for scan shift at both corners beside those for mode func.

The base misses one figure of release 1.2 on its own: a free flip-flop of the
weight fetch and seven other port registers hang on one branch of the
``clk_dec`` tree that the tree builder feeds through a chain buffer for
balance, and they arrive 0.164 ns after the mean of the port registers at the
slow corner (bar 0.147 ns, sign-off's own limit 0.5 ns). The record of run 42
gives the variants of the matcher tap that were measured against it, and the
record of run 45 two more trees. The metal-only change closes it (below).

The functional change
~~~~~~~~~~~~~~~~~~~~~

A ``TBL_DATA`` write pending when ``rst_dec_n`` took effect could land twice,
at its entry and at pair-cost entry 0, because ``TBL_ADDR`` was reset. Now a
register request that the ``clk_dec`` side took before a decoder reset is
answered with 0 after it and not carried out again, and ``TBL_DATA`` stores
nothing until ``TBL_ADDR`` is written after a reset (*Salal-QEC interface*,
section *Resets*, gives the outcome of every case). The register file gains
four registers. The testbench checks the new outcomes and fails on release
1.2's RTL (tests ``regs`` and ``reset_dec``), ``make equivalence-release``
shows that the RTL equals release 1.2's with the change's registers held idle
and differs with them free, and the reference model has the register port's
table accesses. The record of run 47 lists the testbench's and the cases'
difference from release 1.2.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` starts from the base's routed database and finds by
query what it changes. It rewires 19 spare cells of clusters 05 and 14 (two
``a21o``, two ``a22oi``, five inverters, two ``mux2``, four ``nor2`` and
four scan flip-flops, whose clocks come from the nearest ``clk_dec`` leaves)
to the logic that synthesis of the new RTL gives for the changed registers'
cones. It also connects the input of the branch buffer
``clkbuf_8_6__f_clk_dec`` to the input net of the chain buffer that fed it, so
that the eight late port registers arrive with the others (run 46). No cell is
added, removed, moved or resized, fill and antenna cells included, and
sign-off's frozen check finds no change of the base layers, pins, pin order,
outline, placement or ports against the base's routed DEF.

.. list-table:: The base (run 42) and release 1.3 (run 47)
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.2
     - Base
     - Release 1.3
   * - Matcher loop, slow setup / fast hold
     - +0.438 / +0.482 ns
     - +0.706 / +0.502 ns
     - +0.546 / +0.511 ns
     - +0.546 / +0.511 ns
   * - Setup slack, func, slow corner (sign-off)
     - +0.201 ns
     - +0.266 ns
     - +0.313 ns
     - +0.313 ns
   * - Hold slack, fast corner (sign-off)
     - +0.089 ns
     - +0.104 ns
     - +0.0899 ns
     - +0.0899 ns
   * - Hold cells after the clock tree
     - 209
     - 50
     - 33
     - 33
   * - Port-register skew, slow corner (sign-off)
     - 0.147 ns
     - 0.135 ns
     - 0.164 ns, missed
     - 0.088 ns
   * - Clock slew at the register pins, typical corner
     - 150 ps
     - 116.9 ps
     - 107.5 ps
     - 107.5 ps
   * - Power at the workload, typical corner
     - 7.20 mW
     - 6.535 mW
     - 6.755 mW
     - 6.780 mW
   * - Power in idle, typical corner
     - 4.50 mW
     - 3.866 mW
     - 4.081 mW
     - 4.106 mW
   * - Static IR drop, worse rail
     - 3%
     - 0.057%
     - 0.065%
     - 0.065%
   * - Cell area
     -
     - 612,567 um2
     - 620,839 um2
     - 620,839 um2

The change makes 19 nets and gives 24 more new pins, and routes nothing else
again (sign-off counts 43 nets rerouted). The project's report of the change
times every mode and corner before and after it and finds each worst setup and
hold slack, and the matcher loop's, unchanged to the picosecond. The patched
netlist is proved equal to the new RTL, as every netlist of the flow is. The
used spares and the unused ones draw 0.027 mW of the 6.780 mW at the
workload.

Release 1.2
-----------

Release 1.2 is commit 4af50c3 (4af50c3c1db52adbc7a239b85abbc80af36cb408). It
rebuilds the clock tree of ``clk_dec`` to a plan and gives the matcher loop back
its margin, with the RTL, function, outline, pin plan, macro plan, power grid
and testbench of release 1.1. The block is **signed off**: a plain
``make signoff`` from a fresh clone of 4af50c3 with an empty build folder (run
41, *Run 41: plain sign-off of the release 1.2 commit*) gave ``SIGNOFF PASS``, with every
project check passing and all 16 recorded figures within their bounds. Run 40
(*Run 40: release 1.2 candidate, recorded*) had recorded those figures with
``--record`` from a clean checkout of commit 1b3fa55. Commit 4af50c3 adds that
record, the documents and a fix to the power split by unit, which sign-off's
run does not call, with every design file unchanged.

.. figure:: salal_clock_tree.png
   :width: 100%
   :alt: Clock tree of salal, run 40

   Clock tree of salal, run 40: the tree builder's buffers ahead of the gates
   in black, each gate as a square, each unit's subtree in its colour

What changed from release 1.1, and why (runs 38 and 39,
*Run 38: release 1.1's clock tree, measured* and *Run 39: a clock plan for the gated block*):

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
  (*Clock plan*). ``make clock-tree`` reports each gate, the arrivals by unit
  and cost row, the loop's worst paths and the hold cells by kind, and
  ``make tree-picture`` draws the tree.

.. list-table:: Releases 1.0 to 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Matcher loop, setup at the slow corner / hold at the fast corner
     - +0.438 / +0.482 ns
     - +0.152 / +0.268 ns
     - +0.706 / +0.502 ns
   * - Setup slack, func, slow corner (sign-off)
     - +0.201 ns
     - +0.105 ns
     - +0.266 ns
   * - Hold slack, fast / slow corner (sign-off)
     - +0.083 / +0.253 ns
     - +0.089 / +0.303 ns
     - +0.104 / +0.298 ns
   * - ``clk_dec`` arrival spread over the flip-flops, slow corner
     - 0.712 ns
     - 1.106 ns
     - 0.564 ns
   * - Arrival spread over the 300 cost registers, slow corner
     - 0.66 ns
     - 1.05 ns
     - 0.23 ns
   * - ``clk_dec`` insertion at the slow corner, mean over the flip-flops
     - 1.715 ns
     - 1.941 ns
     - 1.929 ns
   * - Port-register skew (sign-off)
     - 0.126 ns
     - 0.147 ns
     - 0.135 ns
   * - Hold cells after the clock tree
     - 209
     - 360
     - 50
   * - Clock buffers ahead of / behind the ``clk_dec`` gates
     - 1,127 / 395 (49 gates)
     - 295 / 1,427 (179 gates)
     - 192 / 1,281 (179 gates), SRAM branch included ahead
   * - Power at the workload (sign-off, typical corner), target at most 18.0 mW
     - 31.37 mW
     - 7.00 mW
     - 6.54 mW
   * - Power in the idle window (sign-off, typical corner), target at most
       8.0 mW
     - 31.46 mW
     - 4.29 mW
     - 3.87 mW
   * - Clock tree and gates at the workload / idle (sign-off's clock power)
     - 9.68 mW / not split
     - 3.76 / 3.37 mW
     - 3.33 / 2.95 mW
   * - Leakage, typical corner / slow corner (1.08 V, 125 C)
     - 0.0088 / 0.0401 mW
     - 0.0084 / 0.0390 mW
     - 0.0082 / 0.0380 mW
   * - Synthesized standard cells
     - 34,005
     - 29,921
     - 29,921
   * - Source
     - runs 32 and 33; idle and leakage run 34; buffers run 38
     - runs 36 and 38
     - runs 39 and 40

The spread over the cost rows and the loop's paths come from ``make clock-tree``
and ``make loop-slack``, the other arrival figures from
``make integration-figures``, and the buffer counts from ``make clock-gates``.
The loop's worst setup path still carries 0.2 ns of skew, mostly the timer's
5% derates on the clock path below the matcher tap that two rows do not share.

Release 1.1
-----------

Release 1.1 is commit c303670 (c30367028cc681343f12df5b180737e4b51c2bbf). It
lowers the block's clock power without changing its function, outline,
frequency, pin plan, macro plan or testbench. The block is **signed off**: a
plain ``make signoff`` from a fresh clone of c303670 with an empty build folder
(run 37, *Run 37: plain sign-off of the release 1.1 commit*) gave ``SIGNOFF PASS``, with
every project check passing and all 16 recorded figures within their bounds.
Run 36 (*Run 36: release 1.1 candidate, recorded*) had recorded those figures with
``--record`` from a clean checkout of commit 9841e69. Commit c303670 adds that
record and the documents to 9841e69, with every design file unchanged, and
drops a doubled word from the header line of the hand-off constraints. The
chip team takes the views listed in *Integration notes* (Hand-off views).

What changed from release 1.0, and why:

- Release 1.0 drew 31.37 mW at the workload and 31.46 mW idle, 95% of it in
  the flip-flops' clock pins and the clock tree, because only 972 of the
  4,555 ``clk_dec`` flip-flops sat behind a clock gate (run 34,
  *Run 34: where the clock power of release 1.0 goes*). The RTL now gates each register
  bank that the measurement selected, through the existing clock-gate wrapper,
  with the bank's own load condition as the gate's enable (commit e2d41ca). It
  has 181 gates (132 new), and 4,408 of the 4,555 ``clk_dec`` flip-flops and 73
  of the 84 ``clk_cfg`` flip-flops sit behind them. Every gate opens in scan
  shift. Seven of the eight SRAMs are enabled only for a write or for a read
  whose data are used.
- The RTL is equivalent to release 1.0's at every output and SRAM pin, with
  each clock gate read as the enable of its flip-flops
  (``make equivalence-release``). The locked testbench, the reference model and
  the cases pass unchanged, at 50.58 cycles per round.
- The clock tree builder bounds the slew at the register clock pins, and each
  scan chain starts and ends on a flip-flop of a free clock, which keeps the
  port registers balanced beside the gated subtrees.
- The hand-off LEF clears its obstructions around each edge pin on the pin's
  own layer (commit 040b558), and ``make handoff-pin-access`` routes a top to
  every signal pin of the block from that LEF with no router marker.
- The floorplan check holds the starting utilization to at most 0.50 of the
  frozen outline. The outline was sized at 0.50 of the frozen RTL's area, and
  the gated netlist fills 0.482 of it.

.. list-table:: Releases 1.0 and 1.1
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power at the workload (sign-off, typical corner), target at most 18.0 mW
     - 31.37 mW
     - 7.00 mW
   * - Power in the idle window of the workload run (sign-off, typical corner),
       target at most 8.0 mW
     - 31.46 mW
     - 4.29 mW
   * - Leakage, typical corner / slow corner (1.08 V, 125 C)
     - 0.0088 / 0.0401 mW
     - 0.0084 / 0.0390 mW
   * - Setup slack, func, slow corner
     - +0.201 ns
     - +0.105 ns
   * - Hold slack, fast / slow corner
     - +0.083 / +0.253 ns
     - +0.089 / +0.303 ns
   * - Matcher loop, setup at the slow corner / hold at the fast corner
     - +0.438 / +0.482 ns
     - +0.152 / +0.268 ns
   * - Synthesized standard cells
     - 34,005
     - 29,921
   * - Flip-flops behind clock gates (``clk_dec``, ``clk_cfg``)
     - 972 of 4,555, 0 of 84 (49 gates)
     - 4,408 of 4,555, 73 of 84 (181 gates)
   * - Hold cells after the clock tree
     - 209
     - 360
   * - ``clk_dec`` insertion at the slow corner, mean over the flip-flops
     - 1.715 ns
     - 1.941 ns
   * - Port-register skew (sign-off)
     - 0.126 ns
     - 0.147 ns
   * - Source
     - runs 32 and 33; idle and leakage run 34
     - run 36

The idle figure is sign-off's own power check over a window of the locked
workload run (``make idle-power``, configuration ``signoff/salal_idle.toml``):
280 ``clk_dec`` cycles after the run's last register access and before its
closing reads, in which both clocks run, the block is configured and enabled,
and no beat arrives. Release 1.0's integration notes gave 28.3 mW for idle by
the project's own simulation, scaled to sign-off's workload figure. Run 34
measured 31.46 mW for release 1.0 over the same window as release 1.1.

The matcher loop's slack is lower than release 1.0's, though it still passes
at both corners. The tree builder balances the gated subtrees only coarsely,
so the matcher's 300 cost registers receive the clock over 1.05 ns at the slow
corner, against 0.66 ns in release 1.0, and the loop's worst path launches
0.31 ns later than it captures. The record of run 36 gives the path. The same
spread costs the block's setup slack 0.10 ns.

Release 1.0
-----------

Release 1.0 is commit e788f2b (e788f2b753130971b8cfce8c2615590779f249a0),
and it stays buildable and named. A plain ``make signoff`` from a fresh clone
of that commit with an empty build folder (run 33,
*Run 33: plain sign-off of the release 1.0 commit*) gave ``SIGNOFF PASS``, with every
project check passing and all 16 recorded figures within their bounds. The
design files of e788f2b are those of commit 0385e94, on which run 32 recorded
the main figures with ``--record``, and e788f2b adds that record. Commit
0385e94 by itself does not sign off, because its ``runs/signoff.csv`` still
holds run 18's figures. Release 1.0's figures are given beside those of the
later releases in the tables of *Release 1.1* and *Release 1.2*.

RTL and outline since the freeze
--------------------------------

The RTL was frozen at commit c3f3bd1 with ``SLOTS`` = 5. It has changed five
times since then:

* for the reset and register-port faults that a second review of the plan
  found (*Design review*, rows R13 and R14),
* to write every register with exclusive loads, so that the equivalence
  reference holds no unknown value,
* for the clock gates of release 1.1, on the measurement of run 34,
* for the register-port requests that meet a decoder reset, in release 1.3,
* for the reply to such a request, which waits 15 ``clk_dec`` cycles after the
  reset, in release 1.4.

Release 1.2 changed only the layout. Release 1.3 adds spare cells to the base
layers and makes its RTL change in metal only, on those spares. Release 1.4 is
laid out again from the RTL, in the same outline and with the same pins. The frozen
outline is a core of 2,877.12 by 638.82 um inside a die of 2,886.72 by
646.38 um (1.866 mm2), which the starting utilization of 50% gave. Run 30
changed the macro plan inside it, so that both pair masks of each end face
one open area.

Building a release
------------------

A release is named by its commit. ``runs/releases.csv`` lists every release
with its full commit hash, the run that recorded its figures, the run that
signed it off and the commit whose design files it carries. A clone holds no
tags, so you build a release from a fresh clone with ``git checkout COMMIT``
followed by ``make signoff``.

A candidate is released in four steps:

1. Run ``make signoff SIGNOFF_ARGS=--record`` on the candidate from a clean
   checkout. It writes the main figures into ``runs/signoff.csv``.
2. Commit ``runs/signoff.csv`` and the run's record. This commit is the one
   that will be named, and it changes no design file.
3. Run a plain ``make signoff`` (no ``--record``) from a fresh clone of that
   commit with an empty build folder. Only ``SIGNOFF PASS`` with every project
   script passing releases the commit.
4. Commit the record of that run, a row for the release in
   ``runs/releases.csv``, its line in the release list of *Salal-QEC* and its
   section at the top of this page, which names the commit by its hash. That
   commit changes only ``runs/`` and the documents, so the named commit stays
   the one that was checked.
