Run 47: release 1.3, recorded
=============================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 47" INTEGRATION_RUN="run 47"`` ran from a clean clone of
commit ad9ab0c, in an empty build folder, in 108 minutes. Its design files are those of commit a088381
(a08838164fe29a1c4925dc2ab1a2a6f1fdc1a99a); the commits after it change only the run records, the documents and
the CI steps. The flow rebuilt the base layout from its commit, 1e69895, under ``build/base`` (synthesis to the
routed database, as in runs 42 and 43), then ran the metal-only stage of ``flow/metal_eco.tcl`` on it with the
RTL of release 1.3: the register file's change on 19 spare cells, and the rewire of the late ``clk_dec`` branch
of run 46.

A first attempt of this run, on the same commit, was stopped when its machine shut down during sign-off's DRC
check. It had reached no verdict, and its build folder was lost; every figure below is from the run that
completed.

::

    PASS  frozen       6 of 6 items passed, 348 s
    PASS  slack        39 of 39 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 1152 s
    PASS  lvs          13 of 13 items passed, 1392 s
    PASS  power        4 of 4 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2400 s
    PASS  drc          3 of 3 items passed, 4180 s
    figures: bench_cycles_per_round=50.58 synth_cells=29949 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.2084e+05 wire_length_um=2.8701e+06 power_mw=6.7799 period_ns=7.14 setup_slack_ns=0.31254 hold_slack_ns=0.089912 timed_endpoints=25286 exceptions=10 excepted_endpoints=5816 max_delays_ns=7.14
    SIGNOFF PASS salal: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's frozen check compared the routed database with the base's (``base_layers``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``ports``: 0 changes each), and its own figures count 0 cells added, removed, resized
or moved and 43 nets rerouted.

Every project script passed. From the log::

    cells: PASS, 29957 synthesized cells against the planned 31000 (-3.4%, at most 15% either way)
    PASS starting utilization 0.482 of the synthesized area, at most 0.50 in the frozen outline
    spares: 39 clusters, 39 complete, 37 unused
    spares: 4639 registers, farthest 145.1 um from a complete cluster (u_engine.cells[87].u_cell.newer_bit$_DFF_PP0_)
    SPARES PASS: every register within 150 um of a complete cluster
    eco: clkbuf_8_6__f_clk_dec/A from clknet_7_5_0_clk_dec to clknet_6_0_0_clk_dec
    eco: 0 router markers, 0 antenna violations
    eco: 101301 cells in the base, 0 changed or removed, 0 added
    eco: nets 19 new, 0 gone, 24 with new pins, 0 rerouted with the same pins
    eco: 19 spare cells used from spare_05, spare_14: 2 a21o_1, 2 a22oi_1, 5 inv_1, 2 mux2_1, 4 nor2_1, 4 sdfrbpq_1
    eco: scene setup before, after; hold before, after (ns)
    eco: func_fast setup +2.679 +2.679 hold +0.094 +0.094
    eco: func_slow setup +0.256 +0.256 hold +0.247 +0.247
    eco: shift_fast setup +4.629 +4.629 hold +0.094 +0.094
    eco: shift_slow setup +0.996 +0.996 hold +0.247 +0.247
    eco: loop fast hold +0.511 +0.511
    eco: loop fast setup +4.452 +4.452
    eco: loop slow hold +1.383 +1.383
    eco: loop slow setup +0.546 +0.546
    ECO REPORT PASS
    loop: slow setup slack 0.546 ns, from ...g_row[10].u_row.cost_reg[0]/Q to ...g_row[11].u_row.cost_reg[6]/D
    loop: fast hold slack 0.511 ns, from ...g_row[4].u_row.cost_reg[0]/Q to ...g_row[20].u_row.cost_reg[0]/D
    gates: clk_dec 179 gates, 4409 registers behind them, 150 free, 8 SRAM clock pins, 205 buffers ahead of gates, 1172 behind
    equivalence-release: rtl equals release 1.2's RTL but for u_regs.request_taken=0 u_regs.tbl_addr_set=1 and the logic they drive
    BENCH FAIL [3343300] regs: pair-cost entry 0 reads 604b77ff, as returned to the TBL_DATA write after the power-up reset
    BENCH FAIL [91443300] reset_dec: pair entry 0 keeps its old data (00000169, old a5c30e01)
    test: PASS, the testbench refuses release 1.2's unselected write and its write that lands twice
    HANDOFF READBACK PASS

The equivalence check of the final netlist (``build/flow/final.v``) against the RTL found the two equivalent and
exited with status 0. The two ``BENCH FAIL`` lines are the release testbench run on release 1.2's RTL (commit
4af50c3), as its failure case expects. The project's ECO report times the database with the flow's own parasitics and
constraints, which is why its func setup (+0.256 ns) differs from sign-off's (+0.313 ns); both are unchanged by
the change. The spare check, the ECO report, the release equivalence, the spare-cell, moved-cell and
release-testbench failure cases and the hand-off read-back all ran in this run.

Against the bars
----------------

.. list-table:: Release 1.2 (run 40), the base (run 42) and release 1.3 (run 47)
   :header-rows: 1

   * - Figure
     - Bar
     - Run 40
     - Run 42
     - Run 47
   * - Matcher loop, slow setup / fast hold (``make loop-slack``)
     - +0.438 / +0.482 ns
     - +0.706 / +0.502 ns
     - +0.546 / +0.511 ns
     - +0.546 / +0.511 ns
   * - Setup slack, func, slow corner (sign-off)
     - +0.201 ns
     - +0.266 ns
     - +0.313 ns
     - +0.313 ns
   * - Setup slack, shift, slow corner (sign-off)
     -
     - +1.893 ns
     -
     - +1.042 ns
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
   * - Port-register skew, ``clk_dec``, slow corner (sign-off, its limit 0.5 ns)
     - 0.147 ns
     - 0.135 ns
     - 0.164 ns, missed
     - 0.088 ns
   * - Clock slew at the register pins, typical corner (sign-off)
     - 150 ps
     - 116.9 ps
     - 107.5 ps
     - 107.5 ps
   * - Power at the workload / of it the clock tree (sign-off, typical)
     - 7.20 mW
     - 6.535 / 3.326 mW
     - 6.755 / 3.546 mW
     - 6.780 / 3.554 mW
   * - Static IR drop, worse rail
     - 3%
     - 0.057%
     - 0.065% (0.77 mV)
     - 0.065% (0.775 mV, VSS)
   * - Leakage, slow corner (``make leakage-slow``)
     -
     - 0.0380 mW
     - 0.0381 mW (run 43)
     - 0.0381 mW
   * - Cell area
     -
     - 612,567 um2
     - 620,839 um2
     - 620,839 um2
   * - Wire length
     -
     -
     - 2,866,560 um
     - 2,870,055 um

Release 1.3 meets every bar of release 1.2, and the port-register skew that the base missed is back under its
bar: 0.088 ns at the slow corner (``u_compactor.out_seq[5]``, 1.909 ns against a mean of 1.821 ns), 0.053 ns
typical and 0.033 ns fast. Fast-corner hold is met with 0.0009 ns to spare over its bar, on the same path as the
base's (``u_back.u_weight_fetch.weight_reg[16]`` to ``u_back.u_matcher.pair_weight[16]``). Sign-off's shift-mode setup figure
at the slow corner, 1.042 ns, is the recovery of ``rst_dec_n`` at a cost register, which the constraints bound
with a 7.14 ns maximum delay; its data paths have 1.946 ns. Run 40's record gives 1.893 ns for the same row
but not the path, so whether it counted recovery is not known here; the base's record gives neither.

``make power-by-unit`` on this run's power check gives the 19 used spares and the unused ones together 0.027 mW
of the 6.780 mW, and ``make leakage-slow`` 0.0381 mW at 125 C, as the base. ``make idle-power`` was not finished
when this record was written; the record of the plain sign-off gives it.

Testbench and cases against release 1.2
---------------------------------------

``git diff --stat 4af50c3 -- tb tests/cases model`` at this run's commit::

     model/salal_model.py                               |  50 ++++
     model/test_model.py                                |  51 ++++
     tb/salal_tb.sv                                     | 283 ++++++++++++++++++++-
     tests/cases/bench_release_1_2/run.sh               |  27 ++
     tests/cases/eco_moved_cell/run.sh                  |  30 +++
     tests/cases/handoff_broken_views/run.sh            |  37 ++-
     tests/cases/interface_mutants/run.sh               |   2 +-
     tests/cases/release_change_outside/run.sh          |  41 +++
     .../marker_fifo_gate.patch                         |  43 ----
     .../marker_fifo_gate_no_count_up.patch             |  43 ----
     tests/cases/release_gate_missing_load/run.sh       |  48 ----
     tests/cases/spare_cluster_removed/run.sh           |  30 +++
     12 files changed, 541 insertions(+), 144 deletions(-)

The testbench only gains checks: the register-port table accesses across a decoder reset in tests ``regs`` and
``reset_dec``. The release-equivalence failure cases of release 1.2 (a clock gate missing a load) gave way to
those of release 1.3 (a change outside the change's registers, and release 1.2's RTL without the change), since
the comparison is now against release 1.2's RTL. The spare-cell, moved-cell and release-testbench cases are new,
and the hand-off case adds the scan shift models.
