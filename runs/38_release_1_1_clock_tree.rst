Run 38: release 1.1's clock tree, measured
==========================================

Release 1.1's routed database (commit c303670, the layout of runs 36 and 37, rebuilt with ``make final`` and
byte for byte the same DEF) was read with the new clock tree report (``make clock-tree``, slow and fast
parasitics of the final database) and drawn with ``make tree-picture``. The hold cells of its clock tree stage
were named by the repair's own numbering, because the stage's report of release 1.1 gave only their count: the
360 cells ``hold16342`` to ``hold16701`` follow the 9 that the setup repair had inserted first.

.. image:: 38_clock_tree_release_1_1.png

The tree builder placed 295 buffers ahead of the 179 ``clk_dec`` gates, 5 to 7 on most paths (2 to 10 in all),
and 1,427 behind them. For comparison, release 1.0's database, rebuilt in this run from commit e788f2b with
``make final`` and read with ``make clock-gates``, has 1,127 buffers ahead of its 49 gates and 395 behind them. It treated each gate as one sink where it stood. Of the 180 gates that clock
registers, 28 stood outside the box of their own registers, and the mean distance to the registers' centre was
34.5 um (659 um at most). For the 30 cost-row gates the distance was 12 to 215 um, and 22 stood outside
their row. Their clock arrived at 1.29 to 1.89 ns at the slow corner, their own delay was 0.19 to 0.63 ns,
depending on what the builder hung behind them, and their subtrees took 0.19 to 1.05 ns.

.. list-table:: Register clock arrivals, ns, late rising edge
   :header-rows: 1

   * - Group
     - Slow corner
     - Spread
     - Fast corner
     - Spread
   * - All 4,555 ``clk_dec`` flip-flops
     - 1.819 to 2.979, mean 2.038
     - 1.161
     - 0.757 to 1.215
     - 0.458
   * - Matcher (431)
     - 1.927 to 2.979
     - 1.052
     - 0.783 to 1.215
     - 0.432
   * - 300 cost registers (30 rows)
     - 1.927 to 2.979
     - 1.052
     - 0.783 to 1.215
     - 0.432
   * - Weight fetch (423)
     - 1.823 to 2.138
     - 0.315
     - 0.777 to 0.916
     - 0.140
   * - Pair store (295)
     - 1.819 to 2.105
     - 0.287
     - 0.760 to 0.895
     - 0.135
   * - Marker FIFO (839)
     - 1.922 to 2.153
     - 0.232
     - 0.785 to 0.907
     - 0.122
   * - Sequencer (275)
     - 1.858 to 2.136
     - 0.278
     - 0.757 to 0.894
     - 0.137
   * - Register file (180)
     - 1.877 to 2.123
     - 0.246
     - 0.762 to 0.912
     - 0.150
   * - Every other unit
     - 1.857 to 2.157
     - 0.211 or less
     - 0.759 to 0.899
     - 0.101 or less
   * - Eight SRAM clock pins
     - 0.858 to 1.421
     -
     - 0.362 to 0.592
     -

Inside a cost row the spread was at most 0.11 ns. Between rows it was not: row 29 was clocked at 1.93 ns, row 5
at 2.97 ns. The mean of the report over every flip-flop (2.038 ns) is not sign-off's insertion figure (1.940 ns),
which sign-off takes over the clock pins in its own way. Both are compared only with themselves.

The worst loop paths::

    tree: setup 1 slack +0.152 launch 2.847 capture 2.542 skew -0.305 from ...g_row[4]...cost_reg[1]/Q to ...g_row[6]...cost_reg[2]/D
    tree: setup 1   common   clkbuf_6_8__f_clk_dec                                    sg13g2_buf_16    at 1.097 / 0.993
    tree: setup 1   launch   clkbuf_leaf_55_clk_dec                                   sg13g2_buf_16    +0.350
    tree: setup 1   launch   clkbuf_leaf_113_clk_dec                                  sg13g2_buf_1     +0.436
    tree: setup 1   launch   u_back.u_matcher.g_row[4].u_row.u_gate.u_cell            sg13g2_slgcp_1   +0.635
    tree: setup 1   capture  clkbuf_leaf_54_clk_dec                                   sg13g2_buf_4     +0.356
    tree: setup 1   capture  u_back.u_matcher.g_row[6].u_row.u_gate.u_cell            sg13g2_slgcp_1   +0.394
    tree: setup 2 slack +0.192 launch 2.847 capture 2.041 skew -0.807 from ...g_row[4]...cost_reg[0]/Q to ...g_row[7]...cost_reg[1]/D
    tree: hold 1 slack +0.268 launch 0.769 capture 1.177 skew +0.408 from ...g_row[8]...cost_reg[1]/Q to ...g_row[11]...cost_reg[1]/D
    tree: hold 1   common   clkbuf_0_clk_dec                                         sg13g2_buf_16    at 0.098 / 0.108

The setup paths part one level above the rows' gates. Row 4's gate hangs on a single-drive leaf buffer
(0.44 ns) and drives a large buffer itself (0.64 ns), so its registers launch 0.31 to 0.86 ns after rows 6, 7
and 15 capture. The hold paths part at the root, and the capturing row 11 hangs on another single-drive leaf
buffer. The loop's slack is therefore set by where the builder happened to hang each row's gate, not by the
logic.

.. list-table:: Hold cells of the clock tree stage, by the path they end on
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - Scan shift between the subtrees of two gates, or a gate and the free clock
     - 222
     - matcher 104, queue control 30, register file 20, engine 16, sequencer 14, weight fetch 14, 24 elsewhere
   * - Functional
     - 83
     - matcher 68, output ports 14, register port 1
   * - SRAM inputs
     - 55
     - boundary cost 20, pair masks 0 and 1 31, back pointers 4
   * - Scan shift inside one gate's subtree
     - 0
     -

Most hold cells sat on scan shift paths between banks, because the stitching ran through the flip-flops of
many gates in turn, and each such pair of neighbours sees the difference between two subtrees. The matcher
took almost half of all hold cells, on scan and functional paths alike, because its rows are the furthest
apart in arrival.

These are the causes that the clock plan of release 1.2 answers: gates placed where the placer left them,
rows hung on whatever leaf was near, subtrees built gate by gate with no common level, SRAMs clocked early
only by the chance of a short branch (0.86 to 1.42 ns), and scan chains that cross between subtrees at almost
every flip-flop. The report of this run was not failed by any section. The clock tree stage's picture and the
same report at the clock tree stage (``make clock-tree-cts``, with estimated wires) were also read; the
estimates there are far more pessimistic than the flow's own and serve only to compare two structures at the
same stage.
