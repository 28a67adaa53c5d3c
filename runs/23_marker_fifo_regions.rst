Runs 23 to 29: holding the marker FIFO in one place
===================================================

Run 22 found the marker FIFO spread across pair mask 1 as the main cause of the crowding. These runs kept the
macro plan and held the FIFO whole in a placement region, on run 18's netlist, and stopped after global routing.
Every run also gave each tied register input its own tie cell (``repair_tie_fanout`` before global placement),
which removes the tie tree of run 22 and adds 2,004 tie cells.

* Run 23 held the FIFO in the south-west channel, between the back-pointer SRAM and pair mask 1 (784 by 181 um).
  The FIFO alone filled 53% of it, and its read trees overflowed Metal2 and Metal4 there.
* Run 24 did the same and moved the west pins to the north-west channel, so that the register port's wires
  would not cross the FIFO. No better.
* Run 25 held the FIFO in the open ground east of the west macros, between the residual queue and the
  matcher (548 by 341 um). The crowding fell to 157 tracks, but commit moved north, pushed the engine east
  under pair mask 3 and split it round pair mask 2, and the nets across that macro missed by up to 2.9 ns.
* Run 26 used a lower box there (548 by 230 um). Less displacement, more crowding, still a miss of 1.1 ns.
* Run 27 held the FIFO in a band across the mouth of the south-west channel (700 by 181 um). It crowded like
  run 23.
* Runs 28 and 29 added a region for the engine, ingress and compactor under the syndrome pins to runs 25 and
  26. The units that this pushed out, the sequencer above all, were split between the west channels and the
  east end, and both routes failed.

====================================  ==========  ==========  =======  =======  =======  =======  =======
Figure at global route                Run 18      23          24       25       26       27       28, 29
====================================  ==========  ==========  =======  =======  =======  =======  =======
Overflow of the first routes          9,815       27,999      29,508   9,051    8,189    17,442   52,553,
                                                                                                  28,282
Tracks over adjusted capacity, first  4,858       failed      failed   157      441      failed   failed
Setup WNS, func slow, after repair    -0.632 ns   -           -        -2.858   -1.079   -        -
====================================  ==========  ==========  =======  =======  =======  =======  =======

"Failed" means that the router ended with gcell edges over their real capacity (GRT-0116) and the flow
stopped. Run 28 was stopped by hand after its first routes.

None was adopted. The runs show that the FIFO needs open ground with room on every layer, and that any region
in the west or centre pushes a large unit across a macro somewhere else. The split itself, not the FIFO's place,
has to go: run 30 changes the macro plan instead.
