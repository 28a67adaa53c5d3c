Design review
=============

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a concrete failing case, the fix
that the plan and the specification now carry, and the test or run that covers
the fix. Tests are the runs of the top-level testbench (*Verification*), runs
are flow runs recorded in ``runs/``. Rows R12 to R16 come from a second review of the
plan after the RTL existed. Each was run on the design as it stood, and the
fix column says where the design already held.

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
       were reset synchronously from the synchronized reset. Rows R13 and R14
       showed that this was not enough, and their fixes replace it.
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
     - The SRAMs are clocked ahead of the registers that drive their inputs
       (*Salal-QEC specification*, *Clock plan*), which removed almost every
       hold cell at their pins. The layout of run 51 has 80 hold cells in the
       whole block.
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
   * - R12
     - Every round has 12 residual defects, and ``cor_ready`` falls as round 0
       ages. Aged rounds keep their entries until they are emitted, so rounds
       0 to 20 fill 252 of the 256 entries and a defect of round 21 finds the
       queue full. A rule that ages on a full queue then ages round 6, which
       frees nothing, and fires again on every later round, so the records
       depend on output timing.
     - Serious
     - The rule of R11 already covers it: early aging counts only taken
       defects of rounds that have not aged, and with 12 a round that count
       stays at 191 or less. A full queue memory stalls compaction, and
       ``syn_ready`` falls once 62 rounds are held.
     - Test ``backpressure``, full-load phase: ``cor_ready`` held low until the
       queue memory is full and ``syn_ready`` is low. Records and
       ``ESC_COUNT`` equal the model.
   * - R13
     - ``rst_cfg_n`` falls while ``clk_dec`` has synchronized a table write's
       request and is about to capture its fields. The fields were reset on
       the next ``clk_cfg`` edge, so ``clk_dec`` could capture a mix of old and
       cleared bits and write a wrong word or register. The maximum delay on the
       crossing assumes data that holds still.
     - Serious
     - The request fields and the reply data have no reset and change only
       with a new request. After a ``clk_cfg`` reset the port takes no request
       until the synchronized reply has been low on eight ``clk_cfg`` edges,
       so the ``clk_dec`` side has finished the request that the reset cut off.
     - Test ``reset_cfg``: the reset at offsets across a table write and a
       register write, the entry or register read back as old or new value, and
       an access in the first cycle after the reset. The reset check
       simulation asserts that the fields change only while the receiving
       synchronizer holds 0.
   * - R14
     - ``rst_dec_n`` falls just before a ``clk_dec`` edge during a table write.
       The synchronizer cleared at once, and its output reached the data inputs
       of the synchronously reset port and SRAM control registers inside their
       setup window. The state behind ``syn_ready`` was cleared one edge before
       ``syn_ready`` fell, so a beat could transfer into logic in reset.
     - Serious
     - Each reset pin is sampled by its two-stage synchronizer in assertion as
       well as release, and the second stage drives the reset pin of every
       register of the domain. Ports, SRAM controls and state enter reset
       together, just after a clock edge.
     - Test ``reset_dec``: resets at several offsets in traffic and in a table
       write, ports low while the domain is in reset, the tables read back. The
       reset check simulation asserts that each synchronized reset changes only
       at its clock's edge and that no transfer meets logic in reset.
   * - R15
     - The host starts a flush while the readout offers the next experiment's
       first beat. If ingress took it, the beat would be differenced against
       the old last round and then erased by the flush's final clear, and the
       count of held rounds would never return to zero.
     - Serious
     - ``syn_ready`` falls on the edge that takes the ``CTRL`` write and stays
       low until the flush completes. A beat taken on that edge or earlier
       belongs to the ending experiment. The RTL did this already, and the
       interface now states it.
     - Test ``flush``: a beat held offered through the flush is taken only
       after it, as the new experiment's first round.
   * - R16
     - Round 0 has 12 residual defects and rounds 1 to 18 none, sent back to
       back. If markers and defects were taken from their two FIFOs in arrival
       order, marker 16 would age round 0 while some of its defects still wait
       in the queue.
     - Serious
     - Compaction sends markers and defects as one ordered stream, and the
       matcher takes the next marker only after it has taken as many defects
       as the marker FIFO counted for the current round. The decoding rules
       now state the order.
     - Test ``burst``: the 12 defects of round 0 and 18 empty rounds back to
       back, records equal the model.

No fault was found in the matcher's subset update, its tie rule or the
back-pointer trace when they were followed over several rounds with slot
reuse. The reference model's unit test also checks the update against
exhaustive matching on random small cases.
