First synthesis and the choice of SLOTS
=======================================

Commit 185c467 (RTL), synthesis at the slow corner with the technology LEF,
registers kept, 8 threads. The RTL was synthesized at each accepted value of
``SLOTS``, with everything else unchanged.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Registers
     - Cell area (um2)
     - Distance from 31,000
   * - 4
     - 26,703
     -
     - 414,753
     - 4,297
   * - 5
     - 34,663
     - 4,636
     - 498,477
     - 3,663
   * - 6
     - 52,424
     -
     - 689,320
     - 21,424

``SLOTS`` stays at 5, the value nearest 31,000 cells. The matcher grows from
about 5,600 to 11,700 to 29,000 cells over the three settings, close to the
doubling the plan expected.

Cells by unit at ``SLOTS`` = 5:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Back half (queue control, marker FIFO, weight fetch, matcher, step log, commit)
     - 24,861
     - 340,288
   * - Top level (wrappers' read registers aside)
     - 2,497
     - 21,510
   * - Compactor
     - 1,447
     - 17,791
   * - Pair store
     - 1,063
     - 21,065
   * - Engine
     - 1,051
     - 28,886
   * - Ingress
     - 785
     - 18,334
   * - Registers
     - 722
     - 14,227
   * - Register port, ``clk_cfg`` side
     - 270
     - 5,455
   * - SRAM wrappers' read registers
     - 1,963
     - 7,827

Within the back half, a yosys count gave the matcher 11,662 cells, the marker
FIFO 3,997, commit 2,375, weight fetch 1,948, the sequencer 1,327, queue control
1,172 and the step log 295. The marker FIFO is over the plan's budget because of
its three 64-way read multiplexers.

The synthesis estimate met 7.14 ns with 6 ps to spare.

The outline follows from this count: (498,477 + 422,240) um2 / 0.50 is about
1,841,400 um2, which at 4.5 to 1, rounded up to the placement grid, gives a
core of 2,883.36 by 638.82 um.
