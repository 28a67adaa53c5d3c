Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a concrete failing case, the fix
that the plan and the specification now carry, and the test or run that covers
the fix. Tests are the runs of the top-level testbench (*Verification*), runs
are flow runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The residual queue deadlocks. Round 0 with 120 survivors and rounds 1 to
       15 with 10 each need 264 entries before round 0 can age, and round 16's
       marker needs one more. Nothing is freed and ``syn_ready`` stays low.
     - Serious
     - Markers travel in a FIFO of their own. Before the matcher takes a
       defect while 192 or more entries belong to rounds that have not aged,
       the oldest such round ages at once and raises an escalation.
     - Test ``queue_burst``: a round of about 100 survivors, then rounds of
       16. No hang, ``esc_flag`` set, every record once and equal to the model.
   * - R2
     - The pair store is overwritten during a long correction stall. With
       ``cor_ready`` low and sparse rounds, round r+64 overwrites round r's row
       before round r is emitted, and past 128 rounds the window comparison
       wraps.
     - Serious
     - ``syn_ready`` is low while 62 rounds are accepted and not yet emitted.
     - Test ``backpressure``: ``cor_ready`` low for 10,000 cycles under sparse
       traffic. ``syn_ready`` falls, and no record is lost, duplicated or
       changed.
   * - R3
     - A flush strands the engine's last two rounds in the next experiment,
       where a defect in the old last round can cancel against one in the new
       first round. After a reset the first arrivals finalize rounds that never
       existed.
     - Serious
     - A flush finalizes the last two rounds with two empty planes, ages and
       emits every open round, then clears the planes and the previous-round
       register. No round before the first received one is finalized.
     - Test ``flush``: two experiments with a defect on the same detector in the
       last round of the first and the first round of the second.
   * - R4
     - Comparing the first round with zeros floods the instance whose
       first-round outcomes are random, with about 45 forced boundary matches
       at every experiment start.
     - Serious
     - ``CTRL.FIRST_REF`` makes the first beat after a reset or flush a
       reference that only loads the previous-round register.
     - Test ``reference``: a random first round with the bit set gives no
       records and no escalation. With the bit clear it is compared with zeros.
   * - R5
     - An asynchronous reset in mid-cycle clears port, crossing and SRAM control
       registers between clock edges. A neighbour can go metastable, a table
       write can be corrupted, and held crossing data can change while the other
       domain samples it.
     - Serious
     - Registers that drive a port, hold crossing data or drive SRAM controls
       are reset synchronously from the synchronized reset.
     - Tests ``reset_dec`` and ``reset_cfg``: each reset alone in mid-cycle
       during traffic and during a table write, the tables read back, and an
       access in the first cycle after each reset ends.
   * - R6
     - Stacked pair-store macros with a 40 um channel and 20 um halos leave no
       rows in the channel. ``A_DOUT[0]`` of ``u_pmask0`` needs about 794 um of
       wire, about 145 fF against the pin's 64 fF limit.
     - Serious
     - A pin edge that faces another macro gets a channel of at least 80 um,
       with read registers along the whole pin edge.
     - The floorplan check in CI asserts the channel widths. The placement run
       reports SRAM pin capacitance and overflow near the macros.
   * - R7
     - The SRAM input hold times, 0.3 to 0.4 ns at the fast corner and up to
       1.0 ns at the slow corner, need about 600 delay cells that the plan had
       not budgeted.
     - Minor
     - About 600 delay cells are budgeted in the rows in front of each pin
       edge.
     - Hold at both corners after the clock tree, with the count of hold
       cells, in the run record.
   * - R8
     - A near-square matcher of about 590 um does not fit under a 135 um engine
       band in a 620 um core, so the 0.6 ns wire term rested on a shape that
       cannot be built.
     - Minor
     - The matcher is a box of about 700 by 480 um, with commit and the queue
       beside it, and the wire term is 0.8 ns.
     - The loop slack report at both corners after placement, with the
       matcher's bounding box.
   * - R9
     - A trace reads the log once per open defect, not three times. At
       ``SLOTS`` = 6 the worst round needs about 96 of the 100 cycles.
     - Minor
     - The per-trace bound is the number of open defects, and ``SLOTS`` = 6
       would need a faster trace.
     - Test ``workload``: cycles per round at the chosen ``SLOTS``. Test
       ``escalation``: every open defect matched to its boundary.
   * - R10
     - The 3% drop limit could be shared with the chip's own drop.
     - Minor
     - No change. The requirements give 3% to this flat block.
     - The sign-off drop check.
   * - R11
     - Found while specifying. The plan ages a round early when the compactor
       finds the queue full, which depends on how fast records drain. With
       ``cor_ready`` toggling, the same beats then give different matches, so
       no model can predict the records.
     - Minor
     - Early aging is decided by the matcher in step order, from the count of
       entries of rounds that have not aged (192 or more), never by the
       physical queue level. A full queue only stalls the compactor.
     - Tests ``queue_burst`` and ``backpressure`` compare every record with the
       model.

No fault was found in the matcher's subset update, its tie rule or the
back-pointer trace when they were followed over several rounds with slot
reuse. The reference model's unit test also checks the update against
exhaustive matching on random small cases.
