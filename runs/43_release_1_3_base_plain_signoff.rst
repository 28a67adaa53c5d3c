Run 43: plain sign-off of the base of release 1.3
=================================================

``make signoff HANDOFF_RUN="run 43" INTEGRATION_RUN="run 43"`` ran without ``--record`` from a fresh clone of
commit c97a062 (c97a062 carries run 42's record in ``runs/signoff.csv``), in an empty build folder, in 105
minutes. The sign-off command compared this run's figures with run 42's.

::

    PASS  record       16 of 16 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4732 s
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.2084e+05 wire_length_um=2.8666e+06 power_mw=6.7548 period_ns=7.14 setup_slack_ns=0.31254 hold_slack_ns=0.089852 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14
    SIGNOFF PASS salal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed, as in run 42. The routed DEF is byte for byte run 42's (md5 0cd40fa0), so every
figure of run 42's record holds for this run, the missed port-register skew of 0.164 ns included.

After sign-off, on run 42's database, ``make idle-power`` gave 4.081 mW (bar 4.50, release 1.2 3.866 mW),
``make leakage-slow`` 0.0381 mW at the slow corner (release 1.2 0.0380 mW), ``make clock-tree`` a spread of
0.226 ns over the cost registers at the slow corner, and ``make power-by-unit`` 3.546 mW for the clock tree and
0.000 mW for the spare cells, once that script counted them as a unit of their own.

The base is commit c97a062, with the design files of commit 1e69895, from which release 1.3's metal-only change
rebuilds it.
