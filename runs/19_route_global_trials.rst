Runs 19 to 21: three trials against the crowded global route of run 18
======================================================================

Run 18 ended global routing 4,858 tracks over the adjusted capacity, against 46 for run 15's netlist, with the
crowding in the back half west of the matcher (x from 200 to 1,000 um) among the marker FIFO's, commit's and
sequencer's nets. Each trial changed one setting of run 18's flow, on the RTL of commit 2d1a0c3, and stopped
after global routing, where the flow times both modes.

* Run 19 limited the setup repair after the clock tree to a few cells at a time (``repair_timing -few_cells``),
  to test whether the rebuffering of 1,270 buffers at that stage caused the crowding. The repair then changed
  nothing, the miss of 0.202 ns stayed, and the overflow grew.
* Run 20 lowered the global placement density from 0.62 to 0.56, to give every gcell more free tracks. The
  overflow fell by 40%, but the slow corner missed by 3.0 ns at global route, because the spread stretched the
  paths that run 18 closed.
* Run 21 padded every cell of the marker FIFO, commit and sequencer by one site on each side in global
  placement, to spread the crowded units alone. The overflow grew and the slow corner missed by 6.9 ns.

=============================  ============  ============  ============  ============
Figure at global route         Run 18        Run 19        Run 20        Run 21
=============================  ============  ============  ============  ============
Tracks over adjusted capacity  4,858         6,277         2,926         5,739
Setup WNS, func slow           -0.632 ns     -1.707 ns     -3.036 ns     -6.850 ns
Setup TNS, func slow           -11.1 ns      -146.1 ns     -1,064.3 ns   -5,602.3 ns
Hold WNS, func fast            +0.101 ns     +0.050 ns     +0.100 ns     +0.092 ns
=============================  ============  ============  ============  ============

None was adopted. Run 18's route has no gcell edge short of real tracks and detailed routing ends without a
marker, so the flow stays as it is and the crowding stays listed as open.
