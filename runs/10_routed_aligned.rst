Run 10: the routed design timed as sign-off times it
====================================================

With the extraction of run 09 the detailed route stage reads the slow corner at -0.911 ns (run 07 had read
-0.338 ns on the same routing). The ECO took it to -0.093 ns in one round with 21 resized cells and 40 hold
cells, and the second round gained nothing, so it stopped there. Sign-off agrees to 2 ps::

    PASS  electrical   19 of 19 items passed
    fail setup/func/slow_1p08V_125C: -0.09531 ns, u_back.u_commit.pending_mask[47]/Q to
         u_back.u_commit.head_code[0]/D; 4 of 9801 endpoints miss, by 0.1394 ns in all

The worst path crosses the commit unit on two long nets that the ECO could not mend by sizing::

    u_back.u_commit._3562_/X (or2_2, 337 fF)     0.804 ns
    remap16178/Y (nand2_2, 267 fF)               1.357 ns
    launch clock 2.004 ns, capture clock 1.763 ns

=========================  ==================  ==================
Figure                     Run 07              Run 10
=========================  ==================  ==================
Flow setup WNS, final       +0.189 ns           -0.093 ns
Sign-off setup WNS          -0.220 ns           -0.095 ns
Sign-off ends that miss     28                  4
Sign-off hold WNS           +0.111 ns           +0.090 ns
Electrical                  2 load faults       pass
Hold cells, final           1,367               352
Cell area                   1,071,869 um2       1,061,193 um2
=========================  ==================  ==================

Such nets should be buffered before routing, when it is cheap. The repairs before routing time estimated
wires, with 2 ohm vias and nominal capacitance, and saw this path with slack to spare. Run 11 gives the
estimates the LEF's 20 ohm vias and keeps 0.2 ns of setup in hand at the tree and at global route.
