Run 14: channel regions in the flow
===================================

Run 13 left 1,242 tracks over the adjusted capacity. Its congestion report puts about 800 of them at the west
mouth of the channel between ``u_pmask2`` and ``u_pmask3`` (x 2050 to 2200 um, y 500 to 600 um, all horizontal).
The rows there hold the commit unit, the compactor and the ingress next to the ``u_pmask3`` registers (56% of the
channel's rows in use, of which ``u_back`` alone takes 5,000 um2). About 110 more lie in the two 4.8 um strips
between the die edge and the stacked pair masks (vertical, y 424 to 490 um and 568 to 612 um), and the rest
along the edges of the matcher region.

This run made each channel between stacked pair masks an exclusive region for the unit that reads its upper
macro (``u_pmask0`` or ``u_pmask3``) and the pair store's registers for that macro, created in
``flow/place_global.tcl`` just before global placement. Regions made in the floorplan lose the flip-flops,
because scan insertion replaces them, and a scratch trial that did so left 95% of the channel's cells outside
it. Placement reached +0.430 ns and the tree +0.495 ns, with 262 hold cells, but global routing stopped. The router
warned first that 682 nets have to leave the region through its edge from (2102.4, 489.6) to (2887.2, 583.2) um,
where it found only 337 tracks at these settings, and then ended with::

    [ERROR GRT-0116] Global routing finished with congestion.

Each channel is closed on three sides: by the two macros, whose obstructions stop the vertical layers, and by the
die edge. Every net from a cell inside to the rest of the block leaves by the 80 um mouth, which carries 311 tracks
in the west and 337 in the east. The read, write and address registers of one pair mask have 440 to 680 such
nets, so no split between inside and outside fits the mouth.

=========================================  ==============  ==============================
Placement of the channels                  Channel cells   Global route
=========================================  ==============  ==============================
Open rows (run 13)                          56% of rows     1,242 tracks over
Exclusive, unit and pair store              34% of rows     stopped, 682 nets for 337
Exclusive, unit only (scratch)                              stopped, 440 nets for 311
Inclusive, unit only (scratch)                              1,999 tracks over, first pass
Density limit of 40% (scratch)              empty           3,354 tracks over
=========================================  ==============  ==============================

The density limit emptied the channels, because detailed placement treats the blockage as a hard one, and
routability-driven global placement made both variants worse. The flow keeps the placement of run 13. The
channels need more tracks at their mouths, which means pair masks stacked further apart than 80 um (the
router's own hint). Such a floorplan was not tried, and the clock port skew of run 13, whose late register
hangs on a clock net that detours through this mouth, is still open.
