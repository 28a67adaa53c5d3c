Run 33: plain sign-off of the release 1.0 commit
================================================

Release 1.0 was first named as commit 0385e94, on which run 32 recorded its main figures with
``--record``. The recorded ``runs/signoff.csv`` only landed one commit later (e788f2b), so a plain
``make signoff`` from a fresh clone of 0385e94 compares against run 18's figures and fails the record
check (wire length 3.392e6 um against 3.769e6, excepted endpoints 5,802 against 5,798). Commit e788f2b
carries run 32's record and has the design files of 0385e94 unchanged (it adds only ``runs/``, the README,
the layout picture and a row of the tool notes), so it is now release 1.0.

``make signoff HANDOFF_RUN="run 33" INTEGRATION_RUN="run 33"``, without ``--record``, ran in a fresh
clone of e788f2b with an empty build folder, beside the locked files. It rebuilt every stage, the hand-off
views and their read-back, and ran every project script and the sign-off command.

Project scripts::

    cells: PASS, 34013 synthesized cells against the planned 31000 (+9.7%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.438 ns, hold slack 1.242 ns
    loop: fast setup slack 4.413 ns, hold slack 0.482 ns
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS
    INTERFACE CHECK PASS
    HANDOFF READBACK PASS
    integration: wrote build/integration/figures.rpt

The demonstrations ``test-check-lef``, ``test-handoff-readback`` and ``test-picture`` each showed their
check failing on its broken input.

Lines of the sign-off report, in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  crossings    7 of 7 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 1187 s
    PASS  electrical   19 of 19 items passed, 1187 s
    PASS  slack        39 of 39 items passed, 1189 s
    PASS  corners      12 of 12 items passed, 1189 s
    PASS  equiv        6 of 6 items passed, 1306 s
    PASS  rtl          6 of 6 items passed, 1314 s
    PASS  coverage     3 of 3 items passed, 1436 s
    PASS  exceptions   3 of 3 items passed, 1456 s
    PASS  clocks       16 of 16 items passed, 1457 s
    PASS  constrained  19 of 19 items passed, 1457 s
    PASS  sdc          21 of 21 items passed, 1458 s
    PASS  routing      6 of 6 items passed, 1493 s
    PASS  bench        16 of 16 items passed, 1504 s
    PASS  lvs          13 of 13 items passed, 1533 s
    PASS  macros       19 of 19 items passed, 1548 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  power        4 of 4 items passed, 2136 s
    PASS  ir           2 of 2 items passed, 2332 s
    PASS  gatesim      24 of 24 items passed, 2462 s
    PASS  drc          3 of 3 items passed, 4864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_round=50.58 synth_cells=34005 die_area_um2=1.8659e+06 core_area_um2=1.838e+06
      cell_area_um2=6.5615e+05 wire_length_um=3.3924e+06 power_mw=31.371 period_ns=7.14 setup_slack_ns=0.20113
      hold_slack_ns=0.082754 timed_endpoints=25072 exceptions=10 excepted_endpoints=5802 max_delays_ns=7.14
    SIGNOFF PASS salal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF is byte for byte that of runs 30 to 32. Every figure equals run 32's to the last printed digit, and the record check compared all 16 recorded
items. The cell check counts 34,013 cells and sign-off's ``synth_cells`` 34,005 for the same netlist: the
cell check counts every instance of the synthesized netlist, the eight SRAM macros included, and sign-off
counts standard cells only.

Not checked: metal density is off in the configuration, glitch power is left out by sign-off, and the
hand-off views were read only by the open timer and KLayout.
