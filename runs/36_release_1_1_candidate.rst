Run 36: release 1.1 candidate, recorded
=======================================

Release 1.1 gates the clock of nearly every register bank (181 clock gates, 4,408 of the 4,555 ``clk_dec``
flip-flops and 73 of the 84 ``clk_cfg`` flip-flops behind them). On the same outline, macro plan, pin plan
and grid as release 1.0 it takes 7.00 mW at the workload and 4.29 mW idle, against 31.37 mW and 31.46 mW
for release 1.0 and targets of 18.0 mW and 8.0 mW. Sign-off passed, every project script passed, and the
main figures were recorded into ``runs/signoff.csv``.

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 36" INTEGRATION_RUN="run 36"`` ran in a fresh clone
of commit 9841e69 with an empty build folder, beside the locked files, on 8 threads for the layout. It
rebuilt every stage, the hand-off views and their read-back, and ran every project script before the
sign-off command. ``make idle-power``'s command, ``make power-by-unit`` for both power runs and ``make
leakage-slow`` ran afterwards on the same build.

Run 35, an earlier start of this candidate on commit 9ee47fb, stopped in the floorplan check with
``starting utilization 0.482 of the synthesized area``, which the check then required to be 0.50 within
0.01. The outline was sized at 0.50 of the frozen RTL's area and is fixed, and the gated netlist has fewer
cells, so commit 9841e69 changed the bar to at most 0.50 in the frozen outline and made a missing synthesis
report fail the check. The machine stopped before run 35 reached the sign-off command, so it has no figures
of its own.

Project scripts::

    cells: PASS, 29929 synthesized cells against the planned 31000 (-3.5%, at most 15% either way)
    PASS starting utilization 0.482 of the synthesized area, at most 0.50 in the frozen outline
    check_floorplan: 0 failures
    loop: slow setup slack 0.152 ns, from u_back.u_matcher.g_row[4].u_row.cost_reg[1]$_DFF_PP0_/Q to u_back.u_matcher.g_row[6].u_row.cost_reg[2]$_DFF_PP0_/D
    loop: slow hold slack 0.986 ns
    loop: fast setup slack 4.188 ns
    loop: fast hold slack 0.268 ns, from u_back.u_matcher.g_row[8].u_row.cost_reg[1]$_DFF_PP0_/Q to u_back.u_matcher.g_row[11].u_row.cost_reg[1]$_DFF_PP0_/D
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS
    INTERFACE CHECK PASS
    HANDOFF READBACK PASS
    PIN ACCESS PASS
    equivalence-release: rtl is equivalent to release 1.0's RTL
    test: PASS, the check finds the count_up load that the gate leaves out
    integration: wrote build/integration/figures.rpt

The demonstrations ``test-check-lef``, ``test-handoff-readback``, ``test-handoff-pin-access``,
``test-picture`` and ``test-equivalence-release`` each showed their check failing on its broken input.

Lines of the sign-off report, in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 166 s
    PASS  electrical   19 of 19 items passed, 168 s
    PASS  corners      12 of 12 items passed, 172 s
    PASS  slack        39 of 39 items passed, 175 s
    PASS  clocks       16 of 16 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 361 s
    PASS  sdc          21 of 21 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 1163 s
    PASS  lvs          13 of 13 items passed, 1208 s
    PASS  routing      6 of 6 items passed, 1317 s
    PASS  bench        16 of 16 items passed, 1319 s
    PASS  coverage     3 of 3 items passed, 1352 s
    PASS  power        4 of 4 items passed, 1379 s
    PASS  macros       19 of 19 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 4237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06
      cell_area_um2=6.2518e+05 wire_length_um=3.1616e+06 power_mw=7.0006 period_ns=7.14 setup_slack_ns=0.10516
      hold_slack_ns=0.088786 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The idle window, in its own output folder::

    PASS  power        4 of 4 items passed, 938 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 135100 to 137100 ns of the run's 137759
    figures: power_mw=4.2886

The cell check counts 29,929 cells and sign-off's ``synth_cells`` 29,921 for the same netlist. The cell
check counts every instance of the synthesized netlist, the eight SRAM macros included, and sign-off counts
standard cells only.

Release 1.0 against 1.1
-----------------------

Release 1.0's figures are those of runs 32 and 33 (identical), its idle power and leakage are from run 34.

================================================ ==================== ====================
Figure                                           Release 1.0          Release 1.1, run 36
================================================ ==================== ====================
Power, workload (sign-off, typical)              31.37 mW             7.00 mW
Power, idle window (sign-off, typical)           31.46 mW             4.29 mW
Leakage, typical (sign-off)                      0.0088 mW            0.0084 mW
Leakage, slow corner (1.08 V, 125 C)             0.0401 mW            0.0390 mW
Setup slack, func, slow                          +0.201 ns            +0.105 ns
Setup slack, shift, slow                         +1.438 ns            +1.543 ns
Hold slack, fast / slow                          +0.083 / +0.253 ns   +0.089 / +0.303 ns
Matcher loop, slow setup / hold                  +0.438 / +1.242 ns   +0.152 / +0.986 ns
Matcher loop, fast setup / hold                  +4.413 / +0.482 ns   +4.188 / +0.268 ns
Synthesized cells (standard cells)               34,005               29,921
Cell area                                        656,149 um2          625,184 um2
Clock gates                                      49                   181
``clk_dec`` flip-flops behind a gate             972 of 4,555         4,408 of 4,555
``clk_cfg`` flip-flops behind a gate             0 of 84              73 of 84
Hold cells after the tree                        209                  360
``clk_dec`` insertion, slow, mean                1.715 ns             1.941 ns
``clk_dec`` arrival spread, all flip-flops, slow 0.712 ns             1.106 ns
Port-register skew (sign-off)                    0.126 ns             0.147 ns
Clock slew at register pins, typical (sign-off)  not recorded         88.7 ps
Static IR drop, worse rail                       0.26%                0.125%
Wire length                                      3.392e6 um           3.162e6 um
Global route, tracks over adjusted capacity      4                    5 (11 after repair)
================================================ ==================== ====================

Power by unit
-------------

``make power-by-unit`` splits sign-off's per-instance power of each run (mW). The clock-tree column holds
each unit's gates and the buffers below them, and the shared tree the buffers that feed more than one unit.

=================== ===== ========== ========== ========== ===== ===== ======== =====
Unit                Flops Flip-flops Clock pins Clock tree Logic SRAM  Workload Idle
=================== ===== ========== ========== ========== ===== ===== ======== =====
marker FIFO           839      0.013      0.008      0.527 0.006 0.000    0.545 0.523
commit                525      0.211      0.180      0.164 0.051 0.000    0.426 0.148
matcher               431      0.026      0.016      0.429 0.029 0.000    0.483 0.438
sequencer             275      0.093      0.046      0.066 0.011 0.000    0.169 0.078
queue control         238      0.316      0.273      0.168 0.069 0.000    0.553 0.218
step log               97      0.060      0.055      0.050 0.002 0.000    0.112 0.104
weight fetch          423      0.465      0.387      0.367 0.149 0.000    0.980 0.487
back end glue           2      0.012      0.012      0.008 0.036 0.000    0.057 0.021
pair store            295      0.112      0.104      0.133 0.008 0.000    0.253 0.216
engine                478      0.036      0.024      0.150 0.010 0.000    0.196 0.138
ingress               269      0.103      0.096      0.070 0.005 0.000    0.178 0.155
compactor             135      0.168      0.161      0.127 0.035 0.000    0.329 0.192
register file         182      0.125      0.116      0.133 0.005 0.000    0.263 0.174
register port          82      0.031      0.028      0.055 0.007 0.000    0.093 0.061
reset synchronizers     4      0.017      0.016      0.015 0.000 0.000    0.032 0.032
SRAM wrappers         364      0.171      0.143      0.181 0.015 0.846    1.216 0.190
clock tree (shared)     0      0.000      0.000      1.115 0.000 0.000    1.115 1.115
total                4639      1.957      1.656      3.760 0.436 0.848    7.001 4.289
=================== ===== ========== ========== ========== ===== ===== ======== =====

The flip-flops' clock pins fell from 20.0 mW to 1.66 mW at the workload. What is left is mostly tree: the
shared tree above the gates (1.12 mW), the marker FIFO's 65 gates and the buffers that feed them (0.53 mW),
and the matcher's 33 gates, most of them on cost rows that load at every step (0.43 mW). The residual queue
SRAM's reads and writes (0.65 mW) are now the largest single item at the workload. Over the idle window the
flip-flops take 0.92 mW, mostly the 147 free ``clk_dec`` flip-flops (state machines, handshakes, the SRAMs'
read flags and the reset synchronizers), and the tree 3.37 mW.

``make leakage-slow`` gives 0.0390 mW at 1.08 V and 125 C (SRAMs 0.0042 mW), four times the typical figure
and under 0.5% of either target. The matcher leaks most (0.0057 mW), then the marker FIFO (0.0040 mW).

Timing and the clock tree
-------------------------

``make clock-gates`` reports the tree around the gates::

    gates: clk_dec 179 gates, 4408 registers behind them, 147 free, 8 SRAM clock pins, 295 buffers ahead of gates, 1427 behind
    gates: clk_cfg 2 gates, 73 registers behind them, 11 free, 0 SRAM clock pins, 11 buffers ahead of gates, 38 behind

Each gate heads its own subtree, so 1,427 of the 1,722 ``clk_dec`` buffers stop when their gate closes. The
gates sit behind 2 to 10 buffers from the clock pin, 167 of the 179 behind 5 to 7.

The worst setup paths at the slow corner (``make worst-paths``) end in the matcher's step log and cost rows,
as in release 1.0, and the gates' enable paths are the second class::

    paths: slack   start_unit             end_unit                 endpoint
    paths:  +0.058 u_back.u_matcher       u_back.u_matcher         u_back.u_matcher.log_word_reg[14]$_DFF_PP0_/D
    paths:  +0.070 u_back.u_sequencer     u_back.u_weight_fetch    u_back.u_weight_fetch.u_gate_pc_address.u_cell/GATE
    paths:  +0.125 u_back.u_sequencer     u_back.u_step_log        u_back.u_step_log.u_gate_address.u_cell/GATE
    paths:  +0.171 u_back.u_commit        u_back.u_commit          u_back.u_commit.u_gate_counts.u_cell/GATE
    paths:  +0.275 u_back.u_commit        u_back.u_rqueue_ctrl     u_back.u_rqueue_ctrl.u_gate_address.u_cell/GATE

These are the flow's own figures with its margins. An enable must settle half a cycle earlier than a data
input, because the gate's latch closes at the clock's rising edge, and the worst enables come from the
sequencer's slot state and commit's pointers through the same decode that the loads used before. The worst
hold paths at the fast corner are scan paths inside the matcher (+0.091 ns) and the pair store's write data
into the pair masks. The worst hold path to a gate's enable has +0.300 ns.

Sign-off's setup slack fell from +0.201 ns to +0.105 ns and the matcher loop's from +0.438 ns to +0.152 ns
at the slow corner, and the loop's fast hold slack from +0.482 ns to +0.268 ns. The cause is the tree, not
the logic. The tree builder treats each gate as one sink and balances the gated subtrees only coarsely, so the
300 cost registers now receive the clock between 1.927 and 2.979 ns at the slow corner, a spread of 1.05 ns
against 0.66 ns in release 1.0. On the worst loop path the launching row 4 sits behind a gate that hangs on a
small leaf buffer (0.44 ns) and drives a large buffer itself (0.64 ns), so its registers are clocked at
2.85 ns while row 6, the capturing row, is clocked at 2.54 ns. Those 0.31 ns come off the loop's setup slack,
and the hold slack of the loop falls the same way where the skew runs the other way. Both still pass, and the
loop's slack is no longer the margin of the block's worst path. Balancing the matcher's row gates against one
another, for instance by driving them from one leaf net, would recover it. That is open for the next release.

The port registers are balanced better than before (0.147 ns of skew at sign-off against 0.126 ns, and a
spread of 0.135 ns at the slow corner in the integration figures against 0.206 ns), because each scan chain
now starts and ends on a flip-flop of a free clock. The flow added 360 hold cells against 209, most of them on
the scan paths between gated subtrees whose arrivals now differ more.

What was not checked
--------------------

* Metal density is off in the configuration, and glitch power is left out by sign-off.
* The hand-off views were read only by the open timer, the open router and KLayout.
* The pair-cost SRAM still reads for defects whose reads a forced take later drops (2,678 of 3,467 reads in
  the workload run, about 0.15 mW), because which reads will be dropped is not known when they are issued.
* The mutant check drew one new survivor, bit 6 of marker FIFO entry 46's round count stuck at 0, which the
  twelve runs miss. The interface check's big-round run catches it (``make test-interface-check-sim``).
