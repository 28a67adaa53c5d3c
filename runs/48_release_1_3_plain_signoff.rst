Run 48: plain sign-off of release 1.3
=====================================

``make signoff HANDOFF_RUN="run 48" INTEGRATION_RUN="run 48"`` ran without ``--record`` from a fresh clone of
commit 3124100 (3124100 carries run 47's record in ``runs/signoff.csv``), in an empty build folder, in 111
minutes. The flow rebuilt the base from commit 1e69895 and made the metal-only change on it, and the sign-off
command compared this run's figures with run 47's.

::

    PASS  frozen       6 of 6 items passed, 420 s
    PASS  drc          3 of 3 items passed, 4905 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_round=50.58 synth_cells=29949 die_area_um2=1.8659e+06 core_area_um2=1.838e+06 cell_area_um2=6.2084e+05 wire_length_um=2.8701e+06 power_mw=6.7799 period_ns=7.14 setup_slack_ns=0.31254 hold_slack_ns=0.089912 timed_endpoints=25286 exceptions=10 excepted_endpoints=5816 max_delays_ns=7.14
    SIGNOFF PASS salal: 31 passed; not applicable: rebuilt, levels, faults

Every project script passed, as in run 47: the cell count, the floorplan check, the spare check, the ECO report,
the equivalence of the final netlist with the RTL, the release equivalence, the scan shift, the four-state reset,
the reset and interface assertions, the hand-off read-back and pin access, and each script's failure case. The
routed DEF is byte for byte run 47's (md5 29d24599), so every figure of run 47's record holds for this run. The
GDS differs from run 47's only in the dates of its library and cell headers (1 and 376 records), and the hand-off
constraints only in the run they name.

After run 47's sign-off, on the same database, ``make idle-power`` gave 4.106 mW at the typical corner (bar 4.50,
the base 4.081 mW, release 1.2 3.866 mW). It was not run again here.

``build/integration/figures.rpt`` takes its workload power from the committed ``runs/signoff.csv``, which sign-off
rewrites only at its end. In run 47, the recording run, it therefore gave run 42's 6.75 mW; in this run it gives
6.78 mW. The integration notes take the figure from sign-off's report of run 47.

Release 1.3 is commit 3124100, signed off by this run.
