Run 42: spare-cell base of release 1.3, recorded
================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 42" INTEGRATION_RUN="run 42"`` ran from a clean clone of
commit 1e69895 (1e698955cd9c60f78d254b37911f0609c0e23156), in an empty build folder. That commit holds release
1.2's RTL with the base layers of release 1.3: the spare cells of the specification's floorplan section
(commit 1591d48), equal groups and ``sg13g2_buf_8`` buffers at the matcher tap (commit b7f406f), the scan shift
timing models (commit 83ee5ca) and the shorter README. Every stage ran from synthesis, in 103 minutes.

::

    PASS  frozen ... N/A, the configuration freezes nothing
    PASS  slack        39 of 39 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 1388 s
    PASS  power        4 of 4 items passed, 1760 s
    PASS  ir           2 of 2 items passed, 1872 s
    PASS  drc          3 of 3 items passed, 4608 s
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.2084e+05 wire_length_um=2.8666e+06 power_mw=6.7548 period_ns=7.14 setup_slack_ns=0.31254 hold_slack_ns=0.089852 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed, the new spare cell check and its failure case among them::

    spares: 39 clusters, 39 complete, 39 unused
    spares: 741 cells, 10683.5 um2, leakage 1.232e+05 x 1pW (sg13g2_stdcell_typ_1p20V_25C.lib)
    spares: 4639 registers, farthest 145.1 um from a unused cluster
    SPARES PASS: every register within 150 um of a unused cluster
    test: PASS, the check refuses a layout with one cluster
    loop: slow setup slack 0.546 ns, from ...g_row[10].u_row.cost_reg[0]/Q to ...g_row[11].u_row.cost_reg[6]/D
    loop: fast hold slack 0.511 ns, from ...g_row[4].u_row.cost_reg[0]/Q to ...g_row[20].u_row.cost_reg[0]/D
    gates: clk_dec 179 gates, 4408 registers behind them, 147 free, 8 SRAM clock pins, 205 buffers ahead of gates, 1172 behind
    HANDOFF READBACK PASS
    equivalence-release: rtl is equivalent to release 1.0's RTL

Spare cells
-----------

The 39 clusters of 19 cells (14 usable and five ties) hold 741 cells, 1.8% of the base layout's 40,185 cells.
They take 10,684 um2 of cell area, 0.58% of the core, or 1.7% more than the cells of release 1.2, and leak
0.123 uW at the typical corner and 0.509 uW at the slow corner (the library's mean leakage, 1.5% and 1.3% of
the block's). Six clusters lie in the matcher's region. Their flip-flops have no clock, so they add no clock
power.

Against release 1.2
-------------------

.. list-table:: Release 1.2 (run 40) and the base (run 42)
   :header-rows: 1

   * - Figure
     - Bar
     - Run 40
     - Run 42
   * - Matcher loop, slow setup / fast hold (``make loop-slack``)
     - +0.438 / +0.482 ns
     - +0.706 / +0.502 ns
     - +0.546 / +0.511 ns
   * - Setup slack, func, slow corner (sign-off)
     - +0.201 ns
     - +0.266 ns
     - +0.313 ns
   * - Hold slack, fast corner (sign-off)
     - +0.089 ns
     - +0.104 ns
     - +0.0899 ns
   * - Hold cells after the clock tree
     - 209
     - 50
     - 33
   * - Arrival spread over the cost registers, slow corner (``make clock-tree``)
     - 0.66 ns
     - 0.231 ns
     - 0.226 ns
   * - ``clk_dec`` insertion, slow corner (sign-off / integration figures)
     - 1.941 ns
     - 1.922 / 1.929 ns
     - 1.821 / 1.829 ns
   * - Port-register skew, ``clk_dec``, slow corner (sign-off, its limit 0.5 ns)
     - 0.147 ns
     - 0.135 ns
     - **0.164 ns, missed**
   * - Clock slew at the register pins, typical corner (sign-off)
     - 150 ps
     - 116.9 ps
     - 107.5 ps
   * - Power at the workload / of it the clock tree (sign-off, typical)
     - 7.20 mW
     - 6.535 / 3.326 mW
     - 6.755 / 3.546 mW
   * - Static IR drop, worse rail
     - 3%
     - 0.057%
     - 0.065% (0.77 mV)
   * - Global route, tracks over the adjusted capacity
     -
     - 1
     - 1
   * - Cell area
     -
     - 612,567 um2
     - 620,839 um2

The base meets every bar of release 1.2 but one: the skew of the ``clk_dec`` registers on port paths at the slow
corner is 0.164 ns against release 1.2's 0.135 ns and the bar of 0.147 ns (sign-off's own limit, 0.5 ns,
passes). The register that sets it is ``u_back.u_weight_fetch.pair_stage_slot[2]``, a free flip-flop that the
tree builder hangs ten levels down a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` delay buffers, arriving at
1.985 ns against the mean of 1.821 ns: the trunk's balance follows the matcher tap's latency, which the stronger
tap buffers changed. Three variants were measured on the same placement, each at the clock tree stage and on the
routed database: ``sg13g2_buf_4`` at the tap with equal groups gave a port skew of 0.097 ns but a loop hold of
0.472 ns; ``sg13g2_buf_16`` gave 0.153 ns with a loop hold of 0.512 ns; ``sg13g2_buf_8`` for the groups under a
``sg13g2_buf_4`` top missed recovery by 0.40 ns at the slow corner. The port skew stays open. Fast-corner hold
is met with 0.0009 ns to spare.

Not run here: ``make idle-power`` and ``make power-by-unit``, which run after sign-off on the same database; the
record of run 43 gives them.
