Run 51: release 1.4, recorded
=============================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 51" INTEGRATION_RUN="run 51"`` ran from a clean clone of
commit 9513de8 in an empty build folder. That commit holds release 1.3's RTL with the register file's settle count
(run 50), the flow of release 1.3's base closed at the 150 MHz grade's constraints, and a sign-off configuration
for each grade. Every stage ran from synthesis, the project's scripts ran on the final netlist, and sign-off ran
both configurations side by side. The whole run took 7,542 s. The routed DEF is byte for byte run 50's (md5
06a83dbc).

::

    salal (140 MHz)
    PASS  drc          3 of 3 items passed, 5194 s
    figures: bench_cycles_per_round=50.58 synth_cells=30430 cell_area_um2=6.2762e+05 wire_length_um=2.9296e+06
             power_mw=6.5815 period_ns=7.14 setup_slack_ns=0.80894 hold_slack_ns=0.10152 max_delays_ns=7.14
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    salal_150mhz (150 MHz)
    PASS  drc          3 of 3 items passed, 4872 s
    figures: bench_cycles_per_round=50.58 synth_cells=30430 cell_area_um2=6.2762e+05 wire_length_um=2.9296e+06
             power_mw=7.0893 period_ns=6.666 setup_slack_ns=0.33494 hold_slack_ns=0.10152 max_delays_ns=6.666
    SIGNOFF PASS salal_150mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each configuration wrote its 14 figures to ``runs/signoff.csv`` under its own name. Every project script
passed, each failure case among them failing as it should::

    cells: PASS, 30438 synthesized cells against the planned 31000 (-1.8%, at most 15% either way)
    SPARES PASS: every register within 150 um of a complete cluster (36 clusters, farthest 145.6 um)
    PIN COMPARE PASS: the outline and 256 pins of 333 rectangles equal release 1.3 (commit 3124100)
    SCAN PASS: 8 chains shift with their stitched lengths
    HANDOFF READBACK PASS
    PIN ACCESS PASS
    CROSSING CHECK PASS
    equivalence-release: rtl equals release 1.3's RTL but for u_regs.settle_count[0]=1 ... [3]=1 and the logic they drive

The final netlist was proved equal to the RTL.

.. list-table:: Release 1.4 against the bars of each grade
   :header-rows: 1

   * - Figure
     - 140 MHz bar
     - 140 MHz
     - 150 MHz bar
     - 150 MHz
   * - Setup slack, func, slow corner (sign-off)
     - 0
     - +0.809 ns
     - 0
     - +0.335 ns
   * - Setup slack, shift, slow corner (sign-off)
     - 0
     - +2.010 ns
     - 0
     - +1.536 ns
   * - Hold slack, fast corner (sign-off)
     - +0.089 ns
     - +0.1015 ns
     - 0
     - +0.1015 ns
   * - Matcher loop, slow setup / fast hold (``make loop-slack``)
     - 0 / +0.482 ns
     - +1.021 / +0.534 ns
     - 0 / 0
     - +0.547 / +0.534 ns
   * - Hold cells after the clock tree
     - 209
     - 80
     - 209
     - 80
   * - Port-register skew, slow corner (sign-off)
     - 0.147 ns
     - 0.103 ns
     - 0.147 ns
     - 0.103 ns
   * - Clock slew at the register pins (sign-off)
     - 150 ps
     - 133.0 ps
     - 150 ps
     - 133.0 ps
   * - Power at the workload, typical corner (sign-off)
     - 7.20 mW
     - 6.582 mW
     - 7.70 mW
     - 7.089 mW
   * - Static IR drop, worse rail (sign-off)
     - 3%
     - 0.051% (0.61 mV)
     - 3%
     - 0.054% (0.65 mV)

Sign-off's workload run at 150 MHz runs ``clk_dec`` at 6.666 ns (its power check's period item). Idle power
is measured apart, by ``make idle-power`` on this database; its figures are in *Release history* (Release
1.4). Utilization is 57.1%, wire length 2,929,616 um, none of it on TopMetal2, and DRC finds no marker.
