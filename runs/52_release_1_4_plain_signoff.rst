Run 52: plain sign-off of release 1.4
=====================================

``make signoff HANDOFF_RUN="run 52" INTEGRATION_RUN="run 52"`` ran from a fresh clone of commit e107dfa, the
commit that adds run 51's record, in an empty build folder, with no ``--record``. Every stage ran from synthesis,
the project's scripts ran on the final netlist, the hand-off views were rebuilt and read back at both grades, and
sign-off ran both configurations side by side. The whole run took 5,558 s.

::

    salal (140 MHz)
    PASS  drc          3 of 3 items passed, 3756 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_round=50.58 synth_cells=30430 power_mw=6.5815 period_ns=7.14 setup_slack_ns=0.80894
             hold_slack_ns=0.10152 max_delays_ns=7.14
    SIGNOFF PASS salal: 30 passed; not applicable: frozen, rebuilt, levels, faults

    salal_150mhz (150 MHz)
    PASS  drc          3 of 3 items passed, 3761 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_round=50.58 synth_cells=30430 power_mw=7.0893 period_ns=6.666 setup_slack_ns=0.33494
             hold_slack_ns=0.10152 max_delays_ns=6.666
    SIGNOFF PASS salal_150mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF is byte for byte run 51's (md5 06a83dbc). The GDS has as many records as run 51's and differs
only in the dates of its library and cell headers (one BGNLIB and 376 BGNSTR records), as a record-by-record
comparison showed. Both configurations compared their figures with run 51's record in ``runs/signoff.csv`` and found every one
within its bounds. Every project script passed, each failure case among them failing as it should::

    cells: PASS, 30438 synthesized cells against the planned 31000 (-1.8%, at most 15% either way)
    SPARES PASS: every register within 150 um of a complete cluster
    PIN COMPARE PASS: the outline and 256 pins of 333 rectangles equal release 1.3 (commit 3124100)
    SCAN PASS: 8 chains shift with their stitched lengths
    HANDOFF READBACK PASS
    PIN ACCESS PASS
    CROSSING CHECK PASS
    equivalence-release: rtl equals release 1.3's RTL but for u_regs.settle_count[0]=1 ... [3]=1 and the logic they drive

The final netlist was proved equal to the RTL. Release 1.4 is signed off at both grades.

