Run 11: setup margin and real via resistance before routing
===========================================================

The estimates before routing now take the LEF's 20 ohm vias (``set_cut_resistances`` after ``flow/rc.tcl``),
and the tree and global route stages repair setup to 0.2 ns. The tree stage ended at +0.529 ns with 146
hold cells.

Global route read -2.03 ns of setup and -1.17 ns of hold (``u_back.u_commit.codes[195]/SCD``) on its first
routes. Setup repair reached +0.285 ns, but hold repair then added 398 cells and the stage ended at -1.522 ns.
Detailed routing read -0.885 ns, and the ECO took that to -0.029 ns (TNS -0.042 ns) in two useful rounds.
Sign-off passed timing and found two slews over the limit::

    PASS  slack  setup_slack_ns=0.022282 hold_slack_ns=0.090325
    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer10978/A 2.701 ns (at most 2.507)

=========================  ==================  ==================
Figure                     Run 10              Run 11
=========================  ==================  ==================
Global route setup WNS      +0.212 ns           -1.522 ns
Detailed route setup WNS    -0.911 ns           -0.885 ns
Flow setup WNS, final       -0.093 ns           -0.029 ns
Sign-off setup WNS          -0.095 ns           +0.022 ns
Sign-off hold WNS           +0.090 ns           +0.090 ns
Slew faults at sign-off     0                   2
Hold cells, final           352                 663
Cell area                   1,061,193 um2       1,078,443 um2
=========================  ==================  ==================

The slews sit 6% over a limit that the flow's own count saw as met, so run 12 has ``repair_design`` keep 10% of
the slew and load limits in hand at global route and in the ECO, and the ECO's first round always runs. The
hold repair at global route that undid the setup repair was not looked into.
