Run 37: plain sign-off of the release 1.1 commit
================================================

Commit c303670 carries run 36's recorded figures in ``runs/signoff.csv``, run 36's record and the documents
of release 1.1. Its design files are those of commit 9841e69, on which run 36 ran, and its only other change
is the header line of the hand-off constraints, which now names the run once.

``make signoff HANDOFF_RUN="run 37" INTEGRATION_RUN="run 37"``, without ``--record``, ran in a fresh clone of
c303670 with an empty build folder, beside the locked files. It rebuilt every stage, the hand-off views and
their read-back, and ran every project script and the sign-off command. The routed DEF is byte for byte
that of run 36, and the integration figures equal run 36's line for line, apart from the supply current at
the workload, which reads the recorded power figure (7.00 mW now, 31.37 mW when run 36 measured it, before
its own record was written).

Project scripts::

    cells: PASS, 29929 synthesized cells against the planned 31000 (-3.5%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.152 ns, hold slack 0.986 ns
    loop: fast setup slack 4.188 ns, hold slack 0.268 ns
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS
    INTERFACE CHECK PASS
    HANDOFF READBACK PASS
    PIN ACCESS PASS
    equivalence-release: rtl is equivalent to release 1.0's RTL
    integration: wrote build/integration/figures.rpt

The demonstrations ``test-check-lef``, ``test-handoff-readback``, ``test-handoff-pin-access``,
``test-picture`` and ``test-equivalence-release`` each showed their check failing on its broken input.

Lines of the sign-off report, in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  crossings    7 of 7 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 210 s
    PASS  corners      12 of 12 items passed, 216 s
    PASS  slack        39 of 39 items passed, 217 s
    PASS  exceptions   3 of 3 items passed, 992 s
    PASS  clocks       16 of 16 items passed, 993 s
    PASS  constrained  19 of 19 items passed, 993 s
    PASS  sdc          21 of 21 items passed, 993 s
    PASS  lvs          13 of 13 items passed, 1062 s
    PASS  routing      6 of 6 items passed, 1108 s
    PASS  rtl          6 of 6 items passed, 1110 s
    PASS  bench        16 of 16 items passed, 1115 s
    PASS  coverage     3 of 3 items passed, 1139 s
    PASS  macros       19 of 19 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  power        4 of 4 items passed, 1678 s
    PASS  gatesim      24 of 24 items passed, 1771 s
    PASS  ir           2 of 2 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 4076 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_round=50.58 synth_cells=29921 die_area_um2=1.8659e+06 core_area_um2=1.838e+06
      cell_area_um2=6.2518e+05 wire_length_um=3.1616e+06 power_mw=7.0006 period_ns=7.14 setup_slack_ns=0.10516
      hold_slack_ns=0.088786 timed_endpoints=25276 exceptions=10 excepted_endpoints=5810 max_delays_ns=7.14
    SIGNOFF PASS salal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 36's to the last printed digit, and the record check compared all 16 recorded items.
The mutant check drew the same mutants and left the same six survivors as run 36. ``make idle-power``'s command on the same build, afterwards,
gave the idle figure of run 36 again::

    PASS  power        4 of 4 items passed, 897 s
            note: activity is counted from 135100 to 137100 ns of the run's 137759
    figures: power_mw=4.2886

Not checked: metal density is off in the configuration, glitch power is left out by sign-off, and the
hand-off views were read only by the open timer, the open router and KLayout.
