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
mean clock arrival at the block's port registers. The hand-off constraints
give that arrival at each corner, and the models' clock tree delays give the
earliest and latest register, not the mean.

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

``make handoff`` writes the views below into ``build/handoff/`` from the routed
database, and ``make handoff-readback`` reads each one back in the program that
takes it. Set ``HANDOFF_RUN`` to name the run in the headers of the
constraints.

.. list-table::
   :header-rows: 1

   * - View
     - Source
     - Read back
   * - ``salal.gds``
     - The final DEF streamed with the kit's cell and SRAM layouts
     - KLayout: top cell ``salal``, bounding box equal to the die, no shape on
       TopVia2 or TopMetal2, eight SRAMs of four masters, no empty cell
   * - ``salal.lef``
     - The layout tool's abstract of the final database, with the TopMetal1
       obstruction opened over the supply straps
     - ``scripts/check_lef.py`` against the final DEF, and the timer, which
       reads it under the top
   * - ``salal_slow.lib``, ``salal_fast.lib``
     - Timing models of the routed block, one corner a session, from the
       corner's own parasitics and an SDC without driving cells, with the die
       area as cell area
     - ``scripts/check_liberty.py``, and the timer in a top of its own
   * - ``salal.v``, ``salal_slow.spef``, ``salal_fast.spef``
     - Copies of the final netlist and of each corner's parasitics
     - The timer, with the constraints below
   * - ``salal_func_slow.sdc``, ``salal_func_fast.sdc``,
       ``salal_shift_slow.sdc``, ``salal_shift_fast.sdc``
     - Written by the timer from the routed database with the project's
       constraints, each port delay given as a number
     - The timer on the netlist and parasitics above must give every worst
       slack of the project's constraints on the routed database

The constraints need no file of their own machine. Each port delay is its
budget plus the clock arrival at the register that the project's constraints
take as the mean, late for ``-max`` and early for ``-min``. That arrival
differs between the corners (``clk_dec`` about 1.9 ns slow), so each corner
has its own file. Use the slow files with the slow model and SPEF, and the fast
files with the fast ones.

The models describe mode func only. ``scan_en`` and ``scan_mode`` are held at
0 there and have no checks, and the reset pins have setup but no hold, because
hold from an asynchronous reset is a false path. Shift mode is covered by the
shift constraints on the netlist, not by the models.

The models' setup, hold and clock-to-output arcs count from the block's clock
pins, and include the clock tree inside the block. Time the block with
propagated clocks. The budgets assume that the neighbours launch and capture on
the block's mean register arrival, which the header of each constraints file
gives (``clk_dec``: 1.76 to 1.94 ns slow, 0.71 to 0.78 ns fast). A neighbour
clocked at the block's clock pin instead loses that arrival: the scan outputs
then miss setup by 0.24 ns at the slow corner, and the syndrome inputs miss
hold by 0.61 ns at the fast corner.
