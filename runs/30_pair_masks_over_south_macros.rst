Run 30: pair masks 1 and 2 over the south macros
=================================================

Runs 22 to 29 traced run 18's crowded global route to pair mask 1, which sat between two dead-end channels at
the west end and split the back half's logic, the marker FIFO above all, in two. Pair mask 2 did the same at the
east end. Run 30 moves both to the south side of their end. Each now sits over the south macros of its end, placed
MX so that its pin edge faces up, with one pin channel of 80 um between it and the south macros, whose pin edges
face it. Both pair masks of an end then face one open area of 311 um, and the logic of each end has no macro
across it. Only the macro plan and the west pins' band changed. The outline, the halos, the pin channels and
every macro's orientation rule stay as they were, and ``make check-floorplan`` passes.

The same run also gives each tied register input its own tie cell before global placement, as runs 23 to 29 did,
and is the first layout of the RTL whose registers with exclusive loads no longer leave x constants in the
equivalence reference (34,013 synthesized cells instead of 34,409). It was built with ``make final gds``
at eight threads on the commit that adopts it.

.. image:: 30_congestion.png
.. image:: 30_placement.png

The marker FIFO now lies whole in the west area, between the two pair masks, with the sequencer and the back
half's top-level logic beside it. The first routes overflowed by 5,652 tracks, a little over half of run 18's
9,815 and below run 15's 6,551, and the first global route ended 4 tracks over the adjusted capacity, on 4 gcell
edges. After the repair at global route 11 tracks remain, on 10 edges in the west area. No gcell edge is short
of real tracks.

=========================================  ==============  ==============  ==============
Figure                                     Run 15          Run 18          Run 30
=========================================  ==============  ==============  ==============
Overflow of the first routes               6,551           9,815           5,652
Tracks over adjusted capacity, first route 46              4,858           4
Tracks over, after the repair              119             5,471           11
Routed wire at global route                4,225,341 um    4,583,626 um    4,186,775 um
Setup WNS func slow, global route repaired -0.331 ns       -0.632 ns       +0.462 ns
Setup WNS func slow, final (flow)          +0.029 ns       +0.021 ns       +0.136 ns
Hold WNS func fast, final (flow)           +0.094 ns       +0.091 ns       +0.088 ns
Hold cells after the tree                  172             146             209
Detailed routing time, 8 threads           not rebuilt     57 s            21 s
Router markers                             0               0               0
=========================================  ==============  ==============  ==============

Sign-off's slack and electrical checks (``signoff run --only slack,electrical``) on this database passed 39 of
39 and 19 of 19 items, with setup +0.201 ns and hold +0.083 ns. The matcher loop (``make loop-slack``): slow
setup +0.438 ns and hold +1.242 ns, fast setup +4.413 ns and hold +0.482 ns.

Worst paths
-----------

``make worst-paths`` on the final database. Setup at the slow corner, with each path's delay split into the
start's clock-to-output and cells (cell), and the wires between cells (wire), in ns:

=======  ================  ================  =====  =====  ==================================
Slack    From              To                Cell   Wire   Endpoint
=======  ================  ================  =====  =====  ==================================
+0.136   compactor         compactor         6.356  0.042  ``mask[111]``
+0.231   commit            commit            6.280  0.030  ``head_code[1]``
+0.303   compactor         compactor         6.192  0.039  ``mask[103]``
+0.309   sequencer         step log          6.038  0.049  ``addr_reg[5]``
+0.316   sequencer         step log          6.108  0.041  ``data_index[0]``
+0.317   sequencer         step log          6.022  0.046  ``addr_reg[0]``
+0.320   sequencer         step log          6.035  0.045  ``addr_reg[4]``
+0.331   sequencer         step log          6.014  0.049  ``addr_reg[3]``
+0.332   sequencer         step log          6.012  0.048  ``addr_reg[2]``
+0.334   sequencer         step log          6.028  0.047  ``addr_reg[7]``
=======  ================  ================  =====  =====  ==================================

Every one is logic depth, not wire or SRAM access: about 6 ns of cells after a launch at 1.8 ns, with under
0.05 ns in the wires. The compactor's paths search the survivor mask for its first set bit, and the sequencer's run from
the aged round's state to the step log's address.

Hold at the fast corner:

=======  ================  ================  =====  =====  ==================================
Slack    From              To                Cell   Wire   Endpoint
=======  ================  ================  =====  =====  ==================================
+0.058   commit            port              0.246  0.002  ``cor_data[1]``
+0.063   commit            port              0.246  0.002  ``cor_data[0]``
+0.088   pair store        pair mask 3       0.196  0.001  ``A_DIN[42]``
+0.090   pair store        pair mask 2       0.158  0.001  ``A_DIN[63]``
+0.091   pair store        pair mask 2       0.158  0.001  ``A_DIN[56]``
+0.091   queue control     residual queue    0.223  0.005  ``A_ADDR[4]``
+0.091   pair store        pair mask 2       0.186  0.001  ``A_DIN[53]``
+0.091   pair store        pair mask 3       0.199  0.001  ``A_DIN[54]``
+0.092   pair store        pair mask 3       0.199  0.001  ``A_DIN[55]``
+0.093   queue control     residual queue    0.243  0.003  ``A_DIN[19]``
=======  ================  ================  =====  =====  ==================================

The two output paths are held against the correction link's zero minimum output delay. The rest are the
SRAMs' input hold times of 0.3 to 0.4 ns, met by the hold cells in front of their pin edges, which the flow
repairs to its 0.1 ns margin before routing.

Not checked in this run: the rest of sign-off, which the clean-checkout run that follows covers.
