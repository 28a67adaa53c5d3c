Commands
========

You build ``salal`` and run every check on it with make, from the root of the
repository. Every result goes under ``build/``. If you want the results to
outlive a fresh clone, make ``build/`` a link to a folder outside the checkout.
The programs that each target calls are given in *Tools*, and the steps of a
release are given in *Release history* (Building a release).

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command, which CI runs. It runs the model tests, a check that
       the committed cases match their generator, and the lock, design,
       testbench, coverage and mutant checks of the sign-off command. It shows
       the testbench failing on release 1.2's RTL and proves the RTL's
       equivalence against release 1.3. It runs the four-state reset
       simulation, the reset and interface assertions, the register port
       crossing check, the register reads across a decoder reset, the flow
       through the stitched global placement with its floorplan and
       cell-count checks, the equivalence of that netlist with the RTL, the
       early sign-off checks of both grades and the scan shift test. Each
       project check is also shown failing on a broken input.
   * - ``make synth``, ``make place``, ``make final``, ``make gds``
     - Synthesis and the layout stages. Each is run again when the content of
       its inputs changes.
   * - ``make final``, ``make base``
     - The final database comes from the RTL through every stage, closed at
       the 150 MHz grade's constraints. With ``METAL_ECO_BASE_COMMIT`` set to a
       base layout's commit, ``make base`` rebuilds that base under
       ``build/base`` and the final database is the metal-only change of
       ``flow/metal_eco.tcl`` on it. Release 1.3's metal-only change is built
       from its own commit, 3124100.
   * - ``make signoff``
     - Every stage from a clean checkout to the GDS and the hand-off views,
       the project's own checks with their read-back and failure
       demonstrations, and then the sign-off command for each grade
       (``signoff/salal.toml`` and ``signoff/salal_150mhz.toml``), side by
       side, each logging to ``build/signoff/NAME.log``. ``HANDOFF_RUN`` and
       ``INTEGRATION_RUN`` name the run in the views and in the integration
       figures.
   * - ``make cases``
     - Regenerates ``tests/cases/`` from the reference model.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make handoff``
     - Writes the GDS, the LEF, Liberty for each mode (func and scan shift)
       and corner, SDC for each grade, mode and corner, the netlist and the
       SPEF under ``build/handoff/``.
   * - ``make handoff-readback``
     - Reads every hand-off view back in the program that takes it, as listed
       in *Integration notes* (Hand-off views).
   * - ``make handoff-pin-access``
     - Routes a top with the block from the hand-off LEF, one net from the
       top's edge to each signal pin, and fails on any router marker or open
       net.
   * - ``make pin-compare``, ``make test-pin-compare``
     - Compares the outline and every pin (name, layer, rectangles) of the
       hand-off LEF with release 1.3's, and shows the comparison failing on a
       pin moved along its edge and on a pin moved to another layer.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make scan-sim``, ``make xprop-sim``, ``make reset-check-sim``,
       ``make interface-check-sim``, ``make crossing-check``,
       ``make loop-slack``, ``make cell-count``, ``make check-floorplan``
     - The project's own checks, one at a time.
   * - ``make regs-reset-check``, ``make test-regs-reset-check``
     - Reads ``TBL_DATA``, ``CTRL`` and ``ID`` while a decoder reset takes
       effect at each ``clk_dec`` edge of the handshake in turn, at both
       grades, with the interface and reset assertions bound. The test target
       shows the check failing with interface assertions that do not count
       the reply of 0 after the settle count.
   * - ``make equivalence-release``, ``make test-equivalence-release``
     - Equivalence of the RTL with release 1.3's. The two must be equal with
       the change's own registers held at their idle values, and must differ
       with those registers free. The test target shows the check failing on
       a change elsewhere and on RTL without the change.
   * - ``make spare-check``
     - Checks that every register is within 150 um of a complete spare
       cluster. ``SPARE_CHECK_ARGS=--unused`` counts only the unused
       clusters. ``make test-spare-check`` shows the check failing.
   * - ``make eco-cones``
     - Lists the registers that the new RTL's registers reach, for a
       metal-only change (``METAL_ECO_BASE_COMMIT`` set).
   * - ``make eco-report``
     - Reports the spares used, the nets rerouted, the base cells left
       untouched and the slack before and after a metal-only change.
       ``make test-eco-report`` shows the report failing.
   * - ``make loop-slack-140mhz``
     - The matcher loop's slack under the 140 MHz grade's constraints, beside
       ``make loop-slack`` under the 150 MHz grade's.
   * - ``make equivalence-final``
     - Proves the final netlist equal to the RTL.

Reports
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make integration-figures``
     - Writes the figures of the integration notes from the routed database
       into ``build/integration/figures.rpt``.
   * - ``make clock-tree``, ``make clock-tree-cts``
     - The clock tree report of the final database or of the clock tree
       stage. It gives each gate against its registers, the arrivals by unit
       and by cost row at both corners, the loop's worst paths with the point
       where their clock paths part, and the hold cells by kind.
   * - ``make tree-picture``
     - Draws the clock tree over the outline.
   * - ``make congestion``
     - Shows the crowded gcell edges of the global route as a map and by
       unit.
   * - ``make worst-paths``
     - Reports the ten worst setup and hold paths of the final database by
       unit and cause, to every endpoint and to the enables of the clock
       gates.
   * - ``make clock-gates``
     - Lists the registers behind the clock gates and the tree's buffers
       ahead of and behind them.
   * - ``make idle-power``
     - Runs sign-off's power check over the idle window of the workload run
       at each grade, side by side, into ``build/signoff/idle`` (140 MHz) and
       ``build/signoff/idle_150mhz`` (150 MHz).
   * - ``make power-by-unit``
     - Splits sign-off's per-instance power by unit and by kind of cell.
       ``POWER_DIR`` names the power run.
   * - ``make leakage-slow``
     - Reports the leakage at the slow corner by unit.
   * - ``make bank-activity``
     - Gives the load fraction of every register bank in the workload run and
       in its idle window (``make bank-activity-150mhz`` at the 150 MHz
       grade's period and window).
   * - ``make gate-savings``
     - Estimates the saving that a clock gate on each bank would bring. The
       spare cells' flip-flops are left out.

Each of ``make power-by-unit``, ``make leakage-slow``, ``make bank-activity``
and ``make gate-savings`` has a ``test-`` target that shows it failing on a
broken input.
