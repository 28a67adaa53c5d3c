Integration notes
=================

This page is for the chip team that places the two ``salal`` instances. The
block is one flat hard macro. Its ports, records and registers are specified in
*Salal-QEC interface*.

Placement
---------

The block is a rectangle of about 4.5 to 1, long axis east to west. It abuts the
readout discriminator bank on its north edge and the Pauli-frame unit on its
south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``syn_valid``, ``syn_ready``, ``syn_bits[111:0]`` in detector row order
       from west to east, ``syn_round[7:0]``, ``clk_dec`` and ``rst_dec_n`` at
       the centre
   * - South
     - ``cor_valid``, ``cor_ready``, ``cor_data[31:0]``, ``esc_flag``
   * - West
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
   * - East
     - none

Both instances use the same GDS. The second stabilizer type uses the same
detector numbering on the patch turned by 90 degrees, so the readout bank of
that instance must present its detectors in the block's order.

Supplies and layers
-------------------

Signals use Metal1 to Metal5 inside the block. The supply pins are the vertical
TopMetal1 straps of ``VDD`` and ``VSS``. TopMetal2 is free for the chip's own
grid, which should cross the TopMetal1 straps and drop vias onto them along
their length. The block's static drop limit of 3% per rail covers the block's
own grid from its TopMetal1 pins down, and the chip's grid drop adds to it.

Clocks and timing
-----------------

``clk_dec`` runs at 140 MHz and ``clk_cfg`` at 50 MHz, asynchronous to each
other. The budgets below assume that the neighbours launch and capture on the
mean clock arrival at the block's port registers, which the Liberty models
include as the clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - Syndrome link
     - ``clk_dec``
     - 2.6 ns in and out
   * - Correction link and ``esc_flag``
     - ``clk_dec``
     - 2.9 ns in and out
   * - Register port
     - ``clk_cfg``
     - 10 ns in and out
   * - Scan
     - chain clock
     - 40% of the period

Every input is timed with an sg13g2_buf_4 driver and every output with a 10 fF
load. Use the slow-corner Liberty model for setup and the fast-corner model for
hold.

Resets and start-up
-------------------

Each reset pin is synchronized inside the block in assertion and in release,
so hold it low for at least three cycles of its clock, with the clock running. The cost tables live in SRAM, are not cleared by a reset, and must be
loaded over the register port before ``CTRL.ENABLE`` is set. Set
``CTRL.FIRST_REF`` in the instance whose first-round outcomes are random, and
leave it clear in the other.

Scan
----

Eight chains are stitched inside the block: seven on ``clk_dec`` and one on
``clk_cfg``. ``scan_mode`` bypasses the reset synchronizers, and ``scan_en``
selects shift and opens every clock gate. Both clocks run at 25 MHz in shift.
The chain lengths are given in *Scan*.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, Liberty models at the slow
and fast corners, the final netlist, SPEF for each corner and the SDC files
into ``build/handoff/``. The Liberty models describe the routed block at its
pins. They are written from an SDC without driving cells, one corner per
session.
