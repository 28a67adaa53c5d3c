Run 41: plain sign-off of the release 1.2 commit
================================================

``make signoff HANDOFF_RUN="run 41" INTEGRATION_RUN="run 41"`` ran without ``--record`` from a fresh clone of
commit 4af50c3 (4af50c3c1db52adbc7a239b85abbc80af36cb408), in an empty build folder. That commit carries run
40's record in ``runs/signoff.csv``, so the sign-off command compared this run's figures with it.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS salal: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.1257e+05 wire_length_um=2.8444e+06 power_mw=6.5353 period_ns=7.14 setup_slack_ns=0.26623 hold_slack_ns=0.10433 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14

Every project script passed, as in run 40. The routed DEF is byte for byte run 40's, so every figure of run 40
stands for the release. Release 1.2 is therefore commit 4af50c3, listed in ``runs/releases.csv`` with run 40 as
its record and this run as its sign-off.
