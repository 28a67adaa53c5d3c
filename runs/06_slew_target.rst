Run 06: a slew target of 0.5 ns after the tree (failed)
=======================================================

To keep long nets sharp, ``repair_design`` at global route was given a slew target of 0.5 ns by
``set_max_transition`` on the design (the SDC was not changed). The RTL of the sequencer and the weight fetch
had changed since run 05, so the flow ran again from synthesis.

At global route the target made ``repair_design`` buffer a tenth of the nets::

    [INFO RSZ-0034] Found 2212 slew violations.
    [INFO RSZ-0038] Inserted 3927 buffers in 3585 nets.
    [ERROR GRT-0232] Routing congestion too high.

The router also reported a demand beyond what detailed routing can fill on 11% of the die, with a peak of 206%
near (2779.2, 432.0) um.

The 3,927 buffers landed mostly in front of the east SRAMs, and the incremental route failed. On the routed
database of run 05, the number of pins over such a target is 108 at 1.5 ns, 1,213 at 1.0 ns, 3,550 at
0.75 ns and 10,316 at 0.5 ns: slow edges are common at this corner, and a target for the whole design is far
too broad a cure for a few broadcast nets.

==========================  ==================  ==================
Figure                      Run 05              Run 06
==========================  ==================  ==================
Stage reached               final, GDS          global route
Buffers from repair_design  314                 3,927
Over adjusted capacity      1,495 tracks        stopped (GRT-0232)
==========================  ==================  ==================

The target was taken out again. Run 07 instead lets the ECO's setup repair spend more area per unit of slack
(``PNR_ECO_OPT_CONFIG``), since the repair of run 05 stopped with the note that further steps gained less than
they cost, with free rows worth 88% of the cell area.
