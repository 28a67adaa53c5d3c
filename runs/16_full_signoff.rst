Run 16: the first whole sign-off run
====================================

The sign-off command ran every check on the database of run 15, built from commit 8efe756
(``signoff run signoff/salal.toml --out build/signoff/full``, 52 minutes, most of it in the kit's extra DRC
rules). Every check passed but ``record``, which found no ``runs/signoff.csv`` to compare the main figures
with. The verdict was therefore ``SIGNOFF FAIL``. Run 17 repeats the whole run from a clean checkout with
``--record``.

Lines of the report::

    PASS  slack        39 of 39 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 442 s
    PASS  sdc          21 of 21 items passed, 444 s
    PASS  routing      6 of 6 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  lvs          13 of 13 items passed, 984 s
    PASS  drc          3 of 3 items passed, 3103 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for salal: run once with --record, and commit it
    SIGNOFF FAIL salal (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=========================================  ===================
Figure                                     Run 16
=========================================  ===================
Setup slack, func, slow / typical / fast    +0.041 / +2.156 / +2.825 ns
Setup slack, shift, slow                    +0.113 ns
Hold slack, func, fast / typical / slow     +0.090 / +0.157 / +0.255 ns
Hold slack, shift, fast                     +0.090 ns
Clock latency (slow), skew, port skew       1.633 ns, 0.871 ns, 0.451 ns
Clock pin slew (typical)                    129 ps
Power (typical, workload)                   31.47 mW
Static drop, worst rail                     0.21% (2.47 mV)
Router markers, DRC markers                 0, 0
Placed cells, cell area                     42,740, 640,888 um2
Utilization (cells and macros)              57.8%
=========================================  ===================

The matcher's update loop, timed by ``make loop-slack`` on the same database with its extracted parasitics:
setup +0.270 ns and hold +0.731 ns at the slow corner, setup +4.334 ns and hold +0.297 ns at the fast
corner, with the matcher's cells inside 726 by 495 um.

Not checked: metal density (the configuration leaves ``[decks] density`` off), and the scan chains in
sign-off's own sense (the project's scan shift test covers them). Five mutants survive, as the verification
page lists.
