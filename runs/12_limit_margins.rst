Run 12: margins on slew and load, and a first ECO round in every run
====================================================================

``repair_design`` now keeps 10% of the slew and load limits in hand at global route and in the ECO, and the
ECO's first round always runs. Global route ended at -0.661 ns (run 11: -1.522 ns) and detailed routing at
-0.750 ns. The ECO reached +0.031 ns in one round and stopped after a second that gained nothing.

Sign-off passed timing with more slack than the flow reads, and found the same two slews as run 11::

    PASS  slack  setup_slack_ns=0.092921 hold_slack_ns=0.088137
    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer10978/A 2.591 ns (at most 2.507),
         rebuffer10989/Y 2.537 ns

Both pins are on the tree of ``scan_en``: ``rebuffer10989`` (``inv_1``) drives 0.32 pF from (2789, 406) to
(2785, 539) um, round ``u_pmask2`` and into the channel above it, where the enable reaches the pair store's
registers for ``u_pmask3``. Case analysis holds ``scan_en`` at 0 in func and at 1 in shift, so the flow's timer
gives the net no edge and ``repair_design`` never sees its slew, while sign-off checks it. Run 13 repairs slew
and load with both scan controls free.

=========================  ==================  ==================
Figure                     Run 11              Run 12
=========================  ==================  ==================
Global route setup WNS      -1.522 ns           -0.661 ns
Flow setup WNS, final       -0.029 ns           +0.031 ns
Sign-off setup WNS          +0.022 ns           +0.093 ns
Sign-off hold WNS           +0.090 ns           +0.088 ns
Slew faults at sign-off     2                   2
Hold cells, final           663                 679
Cell area                   1,078,443 um2       1,079,929 um2
=========================  ==================  ==================
