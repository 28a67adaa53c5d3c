Run 18: reset synchronized in assertion, and a whole sign-off from a clean checkout
===================================================================================

A second review of the plan found that a reset pin that cleared its synchronizer at once reached the data
inputs of the port and SRAM control registers inside their setup window, and that a ``clk_cfg`` reset cleared
the register request's fields while ``clk_dec`` could be capturing them (design review rows R13 and R14). The
RTL now samples each reset pin on its own clock in assertion too, drives every register's reset pin from the
synchronizer's second stage, keeps the request fields and the reply data without reset, and lets the register
port wait after its own reset. The sequencer's field functions take the slot fields as arguments. The outline
and the flow settings are those of run 15.

Two flow scripts changed with the RTL. A reset pin now reaches only the first stage of its synchronizer in
mode func, so the path had no start and the flow's constraint check found two open endpoints
(``u_dec_reset.stage1/D`` and ``u_cfg_reset.stage1/D``). A zero input delay on each reset pin gives the path a
start, and the existing maximum delay of 7.14 ns then bounds it. Scan stitching now treats a flop fed straight
from a port as a synchronizer's first stage, so no chain ends on those two stages.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 2d1a0c3 with an empty build folder, and
rewrote ``runs/signoff.csv``.

Project checks::

    cells: PASS, 34409 synthesized cells against the planned 31000 (+11.0%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.200 ns, ... fast hold slack 0.392 ns
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS

Lines of the sign-off report::

    PASS  crossings    7 of 7 items passed, 162 s
    PASS  slack        39 of 39 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  gatesim      24 of 24 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 3205 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===========================  ===========================
Figure                                     Run 16                       Run 18
=========================================  ===========================  ===========================
Flow setup WNS, func slow                  +0.029 ns                    +0.021 ns
Setup slack, func, slow / typical / fast   +0.041 / +2.156 / +2.825 ns  +0.085 / +1.846 / +2.652 ns
Setup slack, shift, slow                   +0.113 ns                    +1.355 ns
Hold slack, func, fast / typical / slow    +0.090 / +0.157 / +0.255 ns  +0.088 / +0.155 / +0.242 ns
Clock latency (slow), skew, port skew      1.633, 0.871, 0.451 ns       1.846, 0.745, 0.209 ns
Power (typical, workload)                  31.47 mW                     31.16 mW
Static drop, worst rail                    0.21% (2.47 mV)              0.25% (2.97 mV)
Synthesized cells, registers               34,190, 4,636                34,401, 4,639
Placed cells, cell area                    42,740, 640,888 um2          43,031, 644,616 um2
Hold cells after the tree                  172                          146
Global route, tracks over adjusted         46 on 37 gcell edges         4,858 on 3,182 gcell edges
capacity
Router markers, DRC markers                0, 0                         0, 0
Line and branch coverage                   99.5%, 99.4%                 99.3%, 99.2%
Mutants caught, all and control            27 of 30, 18 of 20           27 of 30, 18 of 20
=========================================  ===========================  ===========================

The matcher's update loop (``make loop-slack`` on the same database): setup +0.200 ns and hold +1.015 ns at
the slow corner, setup +4.268 ns and hold +0.392 ns at the fast corner, with the matcher's cells inside 729 by
488 um.

The global route is much more crowded than run 15's. After the tree the func slow corner missed by 0.202 ns on
the matcher's step-log word, and the setup repair, which aims 0.2 ns past zero at this stage, rebuffered the
back half (698 buffers removed, 1,270 inserted) where run 15's netlist had needed only resizing. A trial that
limited that repair to a few cells at a time left the miss in place and ended global routing with 6,277
tracks over, so the rebuffering is not the cause. The router's first routes already overflowed by 9,815
tracks against run 15's 6,551 for 1.6% more placed wire length, and its extra passes stopped after 15
iterations, once no gcell edge was short of real tracks, where run 15's went on for 26. The crowding lies in
the back half west of the matcher (x from 200 to 1,000 um), among the marker FIFO's, commit's and sequencer's
nets. Detailed routing ended with no marker and sign-off's routing and DRC checks passed. Runs 19 to 21 tried
three cures at global route, and none was adopted.

Not checked: metal density (the configuration leaves ``[decks] density`` off), and glitch power, which
sign-off leaves out. Five mutants survive, as the verification page lists.
