Run 22: why run 18's global route is crowded
============================================

Run 18 ended its first global route 4,858 tracks over the adjusted capacity on 3,182 gcell edges, and run 15's
netlist 46 tracks on 37 edges, for a netlist only 0.7% larger. Both were built again from their own commits
(e85026e for run 18's sources, 8efe756 for run 15's) at eight and four threads, and both reproduced their
router figures exactly. This run changes nothing in the flow. It measures where the extra demand comes from, so
that the next run can remove its cause.

The maps show the gcell edges over capacity after the repair at global route (5,471 tracks for run 18, 119 for
run 15), drawn by ``make congestion``. The placement pictures colour the cells by unit, drawn by
``scripts/picture.py`` from the DEF after the clock tree.

.. image:: 22_congestion_run15.png
.. image:: 22_congestion_run18.png
.. image:: 22_placement_run15.png
.. image:: 22_placement_run18.png

Where and what
--------------

Nine tenths of run 18's crowding lies west of x = 900 um, in the two channels that pair mask 1 cuts out of the
west end, and at their mouths. Metal3 carries 2,938 of the tracks over and Metal5 1,144, so the demand is
horizontal: everything placed in a channel leaves it eastward. The nets on the crowded edges, each followed back
through flow-added buffers to the unit that drives it, and each edge's tracks over shared among its nets:

=============================  ===========  ==============  ==============
Driving unit                   Run 18 nets  Run 18 share    Run 15 share
=============================  ===========  ==============  ==============
Marker FIFO                    1,576        1,936 (35%)     17 (14%)
Back half, top level           958          961 (18%)       9 (7%)
Pair store                     359          590 (11%)       23 (19%)
Commit                         434          319 (6%)        8 (7%)
Pair mask 1 and 0 wrappers     346          445 (8%)        7 (6%)
Sequencer and step log         378          387 (7%)        4 (3%)
Ports, register port           276          264 (5%)        9 (8%)
Clock tree                     154          98 (2%)         10 (8%)
Reset tree and tie trees       149          61 (1%)         3 (2%)
=============================  ===========  ==============  ==============

The back half's own top-level nets come second. Synthesis built part of the FIFO's pointer decoding and read
selection there, as the worst setup path of run 18's final database (+0.020 ns) shows: it runs from the
sequencer's aged pointer at y = 304 um in the south channel, through read selection in the north channel at
y = 470 um, and back east to the step log. Another 699 nets on the crowded edges run from FIFO cells to the back
half's top level, the sequencer and commit. The FIFO and the logic around it thus carry about half of the
crowding. In both runs the placer spread the FIFO thin along both west channels, on either side of pair mask 1,
so that its read trees cross the macro on Metal5 or round its east end.

Run 15 had the same shape and the same demand within a few percent (placed wire 2,987,923 um against
3,044,758 um after the tree, +1.9%). Its first routes already overflowed by 6,551 tracks, against 9,815 for run
18, and the router's extra passes just cleared them. Run 18 fell on the other side of that edge, and its detours
added 8.5% of routed wire (4,583,626 um against 4,225,341 um).

The three suspects that were not the cause
-----------------------------------------

*Reset distribution.* The reset synchronizer of ``clk_dec`` drives every register's reset pin in both runs; run
18 only changed how the synchronizer samples the pin. In both, the net is buffered by the timing repairs of
global placement (855 and 885 ``rebuffer`` cells) and by the repair of slew, load and fanout after it (74 and
100 cells), spread over the whole core. Run 15's tree had 466 nets and 54.8 mm of placed wire, depth 18; run
18's 564 nets and 52.2 mm, depth 29. Its share of the crowding is under 1%.

*Tie cells.* Every register without a reset gets its reset pin tied high. Synthesis leaves one tie cell for all
of them, and the placement repairs buffered that net into a tree of 408 nets and 32.9 mm (457 nets and 41.8 mm in
run 15). Its share is under 1%, but the tree is pure waste.

*Via stacks of the core grid.* The grid joins every Metal1 rail to the TopMetal1 straps with a stack of 2.2 by
0.44 um vias every 75.6 um along each row. The gcell columns that hold a strap carry 32% of the tracks over,
against their 24% of the columns. A copy of run 18's database after the clock tree with all 22,430 stack vias
of the core grid removed routed 4,714 tracks over instead of 4,858 (first routes 9,605 instead of 9,815): the
stacks cost about 3% of the crowding.

Conclusion
----------

The cause is the floorplan of the west end. Pair mask 1 between two dead-end channels splits the back half's
logic in two, and the marker FIFO, its densest wiring, lands across it. Run 15 routed only because its first
routes sat just under the router's limit. Runs 23 to 30 act on this.

Not checked: the detailed router's view of the via stacks, which may cost more than the global router counts.
