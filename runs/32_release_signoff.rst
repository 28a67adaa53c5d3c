Run 32: sign-off of release 1.0
===============================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 32" INTEGRATION_RUN="run 32"`` ran in a fresh clone of
commit 0385e94 with an empty build folder. That commit differs from run 31's only by the sixth rule of the
interface check, its mutant in ``test-interface-check-sim`` and the documents, so the RTL, the flow and the
routed DEF are those of runs 30 and 31, byte for byte. Run 31's record gives the hand-off views and their
read-back in full, and run 30's the congestion map and the worst paths. This run wrote the hand-off views again,
read them back, measured the integration figures, and rewrote ``runs/signoff.csv``.

Project scripts::

    cells: PASS, 34013 synthesized cells against the planned 31000 (+9.7%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.438 ns, ...
    loop: fast hold slack 0.482 ns, ...
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS
    INTERFACE CHECK PASS
    HANDOFF READBACK PASS
    integration: wrote build/integration/figures.rpt

The demonstrations ``test-check-lef``, ``test-handoff-readback`` and ``test-picture`` each showed their check
failing on its broken input.

Lines of the sign-off report::

    PASS  crossings    7 of 7 items passed, 97 s
    PASS  slack        39 of 39 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 1331 s
    PASS  gatesim      24 of 24 items passed, 1595 s
    PASS  ir           2 of 2 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 3008 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of the sign-off report equals run 31's, as the table in run 31's record gives them, and the
integration figures (``build/integration/figures.rpt``) equal run 31's line for line. The mutant check drew the
same 30 and 20 mutants as run 31 and left the same six survivors, each of which fails its own rule of the
interface check.

Not checked: as in run 31. Metal density is off in the configuration, glitch power is left out by sign-off, the
hand-off views were read only by the open timer and KLayout, and their models cover mode func only.
