Run 17: make signoff from a clean checkout, with the figures recorded
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 04cd899, whose RTL, constraints and
flow are those of commit 8efe756, with an empty build folder. It rebuilt every stage from synthesis to
GDS and the hand-off views in about six minutes, ran the project's own checks on the final netlist and
database, and then the whole sign-off run, which wrote ``runs/signoff.csv``. The flow repeated run 15 to the
last figure, so every figure equals run 16's.

Project checks::

    cells: PASS, 34198 synthesized cells against the planned 31000 (+10.3%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.270 ns, ... fast hold slack 0.297 ns
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset

Lines of the sign-off report::

    PASS  slack        39 of 39 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 572 s
    PASS  lvs          13 of 13 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 3312 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check compares later runs with these figures. Not checked: metal density, which the
configuration leaves off, and glitch power, which sign-off leaves out.
