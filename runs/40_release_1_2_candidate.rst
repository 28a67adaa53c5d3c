Run 40: release 1.2 candidate, recorded
=======================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 40" INTEGRATION_RUN="run 40"`` ran from a clean clone of
commit 1b3fa55 (the clock plan of run 39, with its records), in an empty build folder. Every stage ran from
synthesis, and the routed DEF is byte for byte the one that run 39 measured. The release commit adds this
record, the recorded figures, the documents and a fix to the power split by unit, which sign-off's run does
not call.

::

    PASS  slack        39 of 39 items passed, 157 s
    PASS  clocks       16 of 16 items passed, 982 s
    PASS  power        4 of 4 items passed, 1738 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 4065 s
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.1257e+05 wire_length_um=2.8444e+06 power_mw=6.5353 period_ns=7.14 setup_slack_ns=0.26623 hold_slack_ns=0.10433 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed: the cell count (29,929 cells with the eight macros against the planned 31,000),
the floorplan check, the loop slack, the scan shift of all eight chains, the four-state reset, the reset and
interface assertions, the worst paths, the clock gates, the hand-off views with their read-back and pin access,
the failure demonstrations of the LEF check, the read-back, the pin access and the picture, the integration
figures, and the equivalence of the RTL with release 1.0's (and its failure demonstration)::

    loop: slow setup slack 0.706 ns, from ...g_row[2].u_row.cost_reg[1]/Q to ...g_row[14].u_row.cost_reg[9]/D
    loop: slow hold slack 1.346 ns
    loop: fast setup slack 4.494 ns
    loop: fast hold slack 0.502 ns, from ...g_row[8].u_row.cost_reg[0]/Q to ...g_row[28].u_row.cost_reg[0]/D
    gates: clk_dec 179 gates, 4408 registers behind them, 147 free, 8 SRAM clock pins, 192 buffers ahead of gates, 1281 behind
    equivalence-release: rtl is equivalent to release 1.0's RTL

.. list-table:: Release 1.1 (run 36) and the candidate (run 40)
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 40
   * - Setup slack, func, slow corner (sign-off)
     - +0.105 ns
     - +0.266 ns
   * - Setup slack, shift, slow corner (sign-off)
     - +1.543 ns
     - +1.893 ns
   * - Hold slack, fast / slow corner (sign-off)
     - +0.089 / +0.303 ns
     - +0.104 / +0.298 ns
   * - Matcher loop, slow setup / fast hold
     - +0.152 / +0.268 ns
     - +0.706 / +0.502 ns
   * - Arrival spread over the cost registers, slow corner (``make clock-tree``)
     - 1.052 ns
     - 0.231 ns
   * - ``clk_dec`` insertion, slow corner (sign-off / integration figures)
     - 1.940 / 1.941 ns
     - 1.922 / 1.929 ns
   * - ``clk_dec`` arrival spread over the flip-flops, slow corner (integration figures)
     - 1.106 ns
     - 0.564 ns
   * - Port-register skew (sign-off)
     - 0.147 ns
     - 0.135 ns
   * - Clock slew at the register pins, typical corner (sign-off, limit 150 ps)
     - 88.7 ps
     - 116.9 ps
   * - Hold cells after the clock tree
     - 360
     - 50
   * - Power at the workload / of it the clock tree (sign-off, typical)
     - 7.001 / 3.760 mW
     - 6.535 / 3.326 mW
   * - Static IR drop, worse rail
     - 0.125%
     - 0.057% (0.69 mV)
   * - Cell area
     - 625,184 um2
     - 612,567 um2
   * - Wire length
     - 3,161,590 um
     - 2,844,443 um

The clock slew at the register pins rose from 88.7 to 116.9 ps, within the 150 ps limit: the hand-built
leaves drive up to eight registers from one sg13g2_buf_4 across their bank, where the tree builder had used
smaller clusters. The setup slack of sign-off's full run (+0.266 ns) is lower than the +0.287 ns that its slack
check alone read in run 39 on a database that differed only in the spacing rule of the SRAM branch's nets.
The worst setup paths run inside the commit unit, to its head registers, and from the sequencer into the step
log's address and the weight fetch's gate enable. The worst hold paths end in the weight fetch and at input
ports.

``make idle-power`` on the same database read 3.866 mW over the idle window (release 1.1: 4.29 mW), of which
the clock tree and gates take 2.946 mW (3.369 mW) and the free flip-flops' clock pins most of the 0.915 mW of
the flip-flops. ``make power-by-unit`` splits the workload's 3.326 mW of clock power into 0.818 mW for the
shared tree above the gates and the rest for the gates and their subtrees; before its fix in this release, the
split had put the hand-built buffers into the logic column. ``make leakage-slow`` gives 0.0380 mW at the slow
corner (SRAMs 0.0042 mW), and sign-off 0.0082 mW at the typical corner.

What was not checked: metal density (the configuration leaves sign-off's deck off), glitch power (sign-off's
activity comes from a run without cell delays), and the hand-off views in programs other than the open timer,
the open router and KLayout.
