Scan
====

Every flip-flop of ``salal`` is a scan flip-flop (sg13g2_sdfrbpq) after the
floorplan, with its scan enable on ``scan_en``. Eight chains are stitched by
location after the first global placement, bank by bank. The ``clk_dec``
flip-flops are grouped by the clock gate that clocks them, and each free
flip-flop stands alone. The groups are sorted by centre along the long axis
and cut into seven chains of equal count, so that a cut splits only the group
it falls in. Inside a chain the groups follow one another in bands of 40 um,
and each group's flip-flops run in bands from the corner nearest to where the
last group ended. The ``clk_cfg`` flip-flops form chain 7, ordered the same
way. No chain crosses a clock domain, so the chains need no lockup latches,
and no chain ends on the first stage of a synchronizer.

A shift path between two banks runs between two subtrees of the clock, whose
arrivals differ by more than those inside one bank, so it is the shift path
that most often needs a hold delay cell. Grouping by gate cut the neighbouring
flip-flops behind different gates from 3,395 to 296 and the scan wire from
536 to 186 mm in run 39 (``scan: flop pairs across clock gates`` in
``build/flow/scan_stitch.log``).

The clock gates open while ``scan_en`` is 1, and ``scan_mode`` bypasses both
reset synchronizers, so that the reset ports reach the flip-flops directly.

Chains
------

The lengths below are those of the current placement. They follow the
placement and are printed by the stitching step into
``build/flow/scan_stitch.log`` (``scan: chain N has M flops``), which the
shift test reads on every run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_dec``
     - 651 each
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_dec``
     - 649
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_cfg``
     - 84

Together the chains hold 4,639 flip-flops, 4,555 on ``clk_dec`` and 84 on
``clk_cfg``.

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``scan_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``clk_dec``, ``clk_cfg``
     - 25 MHz (40 ns), in any phase
   * - ``rst_dec_n``, ``rst_cfg_n``
     - 1

A bit entered on ``scan_in[k]`` before a rising edge of the chain's clock
appears on ``scan_out[k]`` after exactly as many rising edges as the chain has
flip-flops. The chains do not invert.

Running the shift test
----------------------

The shift test simulates a layout netlist with the PDK's cell and SRAM models.
It starts with every flip-flop unknown, holds the block in shift mode and
drives every chain for 2,860 cycles of its clock, in four blocks that are each
64 cycles longer than the longest chain. The first two blocks hold zeros except
for a single one (the walking one) at the start of the second. The third holds
alternating bits and the fourth a pseudo-random run. The testbench sets
``scan_in`` and samples ``scan_out`` at each falling edge. The cycle at which the walking one leaves a
chain gives the measured length, and every later output bit must equal the
input bit of that many cycles before.

Run it on the placed netlist (``build/flow/6_place_detail.v``) with::

    make scan-sim

and on the routed netlist with::

    make scan-sim SCAN_NETLIST=build/flow/final.v

The test prints its progress and one line for each chain, and ends with
``SCAN PASS`` or ``SCAN FAIL``. It fails, and make stops, when a chain's
measured length differs from the stitched length, when any bit differs, or when
the netlist, the stitching log, a model or the simulator is missing. The log of
the simulation is ``build/checks/scan/sim.log``. A run takes a few seconds.

The result on the placed netlist of run 30:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Stitched
     - Measured
     - Bits compared
     - Mismatches
   * - 0 to 5
     - ``clk_dec``
     - 651
     - 651
     - 2,209 each
     - 0
   * - 6
     - ``clk_dec``
     - 649
     - 649
     - 2,211
     - 0
   * - 7
     - ``clk_cfg``
     - 84
     - 84
     - 2,776
     - 0

``make test-scan-sim`` shows the test failing on two broken copies of the
netlist, which it writes under ``build/checks/``. In the first, two flip-flops
of chain 3 have their scan inputs swapped, so that the chain is one flip-flop
short. In the second, ``scan_out[5]`` is tied low. The target passes only when
the shift test fails and names the broken chain.

Coverage
--------

The shift test covers the stitching of every chain from port to port, the
order and count of its flip-flops, the scan enable on every flip-flop and clock
gate, the reset bypass in ``scan_mode``, and the clock of each chain.

It does not cover the following:

* capture cycles (``scan_en`` at 0 in scan test) and the functional paths into
  the flip-flops
* timing. The models run without delays, so hold in shift mode is left to the
  timing checks of the shift mode at sign-off.
* the SRAM macros, which no chain reaches
* fault coverage, because no test patterns are generated for the block

The clock tree of a routed netlist also runs without delays. The simulator
kept every bit of every chain on a copy of the placed netlist with four
buffers in front of half the ``clk_dec`` flip-flops, so a tree of zero delay
does not shorten a chain.
