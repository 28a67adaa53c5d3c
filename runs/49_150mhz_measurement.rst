Run 49: release 1.3's RTL and flow laid out at 150 MHz
======================================================

This run measures where the 150 MHz grade stands before anything is changed for it. A clean clone of commit
c37a830 ran ``make final`` from synthesis in an empty build folder. That commit holds release 1.3's RTL and the
base flow of release 1.3 (spare cells included), with two changes only: synthesis and every layout stage read
the grade's constraints (``clk_dec`` at 6.666 ns in mode func, crossings bounded by 6.666 ns), and the metal-only
stage is off, so the final database comes from the RTL through every stage. The flow took 391 s on 8 threads.

Then ``make gds loop-slack loop-slack-140mhz worst-paths spare-check clock-gates congestion clock-tree picture``
ran on the result, and sign-off ran ``--only slack,clocks,electrical`` with each grade's configuration. No other
sign-off check ran on this database.

Flow and sign-off
-----------------

::

    grt   func_slow setup_wns 0.426 hold_wns 0.221     func_fast hold_wns 0.101
    drt   func_slow setup_wns -0.168 setup_tns -0.290   func_fast hold_wns 0.032
    eco   func_slow setup_wns 0.260 hold_wns 0.263     func_fast hold_wns 0.097
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

    salal_150mhz: PASS slack 39 of 39, PASS clocks 16 of 16, PASS electrical 19 of 19
    figures: period_ns=6.666 setup_slack_ns=0.29441 hold_slack_ns=0.1001

Sign-off's clock figures at 150 MHz: port-register skew 0.087 ns, clock slew at register pins 129.9 ps,
``clk_dec`` insertion 1.892 ns at the slow corner. The tree step added 145 hold cells.

Worst setup path of each class
------------------------------

A scratch timing session (the final DEF, its slow-corner parasitics, the grade's func constraints) took the
worst path into each class of endpoint:

.. list-table:: Setup slack by class, slow corner, 150 MHz (ns)
   :header-rows: 1

   * - Class
     - Slack
     - Worst path
   * - Matcher loop (cost to cost)
     - +0.412
     - ``g_row[8].cost_reg[0]`` to ``g_row[25].cost_reg[0]``
   * - Matcher, every end
     - +0.261
     - ``pair_weight[15]`` to ``log_word_reg[10]``
   * - Step log
     - +0.264
     - sequencer ``aged_pointer_reg[3]`` to ``u_step_log.addr_reg[7]``
   * - Commit
     - +0.293
     - ``pending_mask[25]`` to ``head_code[0]`` (its clock gate enable +0.300)
   * - Sequencer
     - +0.315
     - ``aged_pointer_reg[3]`` to ``pressure[8]``
   * - Weight fetch
     - +0.459
     - sequencer ``occupied[2]`` to ``pc_addr_reg[2]``
   * - SRAM outputs
     - +0.489
     - ``u_pmask2`` ``A_DOUT[28]`` to ``read_data[28]``
   * - SRAM inputs
     - +1.965
     - ``bc_ren_reg`` to ``u_bndcost`` ``A_REN``
   * - Syndrome inputs / output
     - +0.525 / +3.084
     - ``syn_valid`` to ``u_ingress.ready_reg``; ``ready_reg`` to ``syn_ready``
   * - Correction input / outputs
     - +0.698 / +1.961
     - ``cor_ready`` to the commit's mask gate; ``cor_valid_reg`` to ``cor_valid``
   * - Register port inputs
     - +7.720
     - ``cfg_req`` to the register port's request gate
   * - Register file
     - +1.903
     - ``u_cfg_port.addr_reg[7]`` to ``u_regs.reply_reg[20]``

The sequencer, step-log and commit paths that ended near +0.05 ns before the routed ECO at 140 MHz end at
+0.26 to +0.32 ns here, since synthesis and every repair now work to the shorter period. The worst hold paths
at the fast corner are the register port's ``cfg_wdata`` inputs into ``u_cfg_port.wdata_reg`` (+0.097 ns in the
flow, +0.100 ns in sign-off), then the step log's writes into the back-pointer SRAM (+0.106 ns).

Matcher loop and clock tree
---------------------------

::

    loop: slow setup slack 0.412 ns, from ...g_row[8].u_row.cost_reg[0]/Q to ...g_row[25].u_row.cost_reg[0]/D
    loop: fast hold slack 0.521 ns, from ...g_row[25].u_row.cost_reg[0]/Q to ...g_row[27].u_row.cost_reg[0]/D
    tree: cost registers slow: 300 registers in 30 rows, 1.736 to 1.912 ns, spread 0.176 ns
    tree: clk_dec slow: 4559 registers, 1.736 to 2.206 ns, spread 0.471 ns, mean insertion 1.994 ns
    tree: hold cells: 145 in total, 58 functional, 71 sram, 2 scan-same-gate, 14 scan-across-gates

The loop's worst setup path launches from row 8, the latest row (1.887 ns mean), and captures at row 25, so
0.307 ns of its margin goes to the rows' spread. The other 29 rows lie within 0.07 ns of each other.

Congestion, spares and the picture
----------------------------------

Global routing leaves two gcell edges two tracks over their adjusted capacity, both at x = 1,700 to 1,800 um
inside the matcher's region (31 of the 48 nets crossing them are the matcher's). Detailed routing ends with no
marker and no antenna violation. ``make spare-check`` passes: 36 complete clusters, every register within
148.7 um of one.

.. image:: 49_congestion.png

.. image:: 49_layout.png

Result
------

At the measurement every timing bar of the grade is met: setup +0.294 ns and hold +0.100 ns in sign-off, the
loop +0.412 ns slow setup and +0.521 ns fast hold, 145 hold cells against 209, port skew 0.087 ns against 0.147,
clock slew 129.9 ps against 150. The thinnest margin is fast hold, 0.011 ns over the 140 MHz grade's bar of
+0.089 ns. Power, DRC, LVS and the function checks were not run on this database.
