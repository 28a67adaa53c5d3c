Salal-QEC specification
=======================

Salal-QEC decodes one stabilizer type of a distance-15 surface-code patch. It
takes one round of 112 detector outcomes per beat, cancels isolated defect
pairs in a local rule engine, matches the remaining defects exactly over a small
set of open slots, and emits 32-bit correction records in round order. The chip
carries two instances, one per stabilizer type, and both are this hard block
in IHP SG13G2 at 140 MHz. One layout serves two speed grades: 140 MHz, and
150 MHz for a chip whose readout and Pauli-frame units run faster (see
*Speed grades*).

The ports, records and registers are specified in *Salal-QEC interface*. The
records that a beat stream must produce are defined in *Decoding rules*. This
page covers the units, memories, clocking, resets, modes and floorplan, and
derives the main sizes and margins.

The other pages of the documentation are *Salal-QEC interface*, *Decoding
rules*, *Design review*, *Salal-QEC verification*, *Scan* and *Integration notes*.

RTL freeze
----------

The RTL was frozen at commit c3f3bd1 with ``SLOTS`` = 5, 34,198 synthesized
cells and 4,636 registers. A later change to the RTL needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

The RTL has changed five times since the freeze (*Release history*, section
*RTL and outline since the freeze*). The first change was for design review rows R13 and R14
and for the sequencer finding of *Salal-QEC verification*: the reset
synchronizers sample the pin in assertion too and every register takes the
synchronized reset on its reset pin, the register request's fields and the
reply data lost their reset, the register port waits after its own reset, and
the sequencer's slot-field functions take the slot fields as arguments.
Synthesis then gave 34,401 cells and 4,639 registers. The outline did not
change.

Release 1.3 changes the register file alone, after the base layers of its
layout were made, so that a register request that meets a decoder reset is
carried out at most once and no table write lands at an entry that
``TBL_ADDR`` did not select (*Salal-QEC interface*, section *Resets*). Four
registers are added: a record that the request in hand was taken and a
synchronizer of the request level, both without a reset, and a flag that
``TBL_ADDR`` has been written since the reset. The change is made in the
layout with spare cells and metal only (see *Spare cells*). Release 1.4 lays
the block out again from the RTL, for both speed grades.

After release 1.3 the register file waits 15 ``clk_dec`` cycles after a
decoder reset before it replies to a request that it took before the reset,
because the crossing check found that reply acknowledging the port's next
request (see *Register port crossing*). The wait adds a four-bit settle count
behind a clock gate of its own.

Data flow
---------

Beats enter at the north edge and records leave at the south edge. Each unit
except the matcher may take several cycles, because a round has a budget of
100 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Main state
   * - Ingress
     - Accepts a beat, checks the round number, XORs the syndrome with the
       previous round to form the defect plane, and handles the reference beat
     - Previous-round register (112 bits), round counters
   * - Local rule engine
     - One cell per detector. When round t arrives it finalizes round t-2,
       cancels isolated pairs and forms the pair codes and the survivor mask
     - Defect planes and per-cell counts
   * - Pair store
     - One row per round: the 2-bit pair code of every detector and the
       round's number
     - ``u_pmask0`` to ``u_pmask3``
   * - Compactor
     - Sends each finalized round's marker, then each survivor in detector
       order, one per cycle
     - Survivor mask
   * - Residual queue
     - Holds each residual defect from compaction until its round is emitted,
       and its match result
     - ``u_rqueue``, three pointers; marker FIFO
   * - Weight fetch
     - Reads the boundary cost of the next arriving defect and its pair cost to
       every open slot, and registers them for broadcast
     - ``u_paircost``, ``u_bndcost``
   * - Matcher
     - The subset cost table and slots, one update per arrival step
     - 2^SLOTS - 1 costs of 10 bits
   * - Step log
     - The back-pointers of each arrival step
     - ``u_backptr``
   * - Commit
     - Traces each aged defect's partner, writes the results into the queue,
       and emits each aged round's records in detector order
     - Trace state, output register
   * - Register port
     - ``clk_cfg`` front end, the crossing into ``clk_dec``, control, status,
       counters and table access
     - About 40 registers

Memories
--------

Every macro is single-port and sits behind a wrapper that ties the BIST pins
off and ``A_DLY`` high. The read access takes 5.15 ns of the 7.14 ns period at
the slow corner (and of 6.666 ns in the 150 MHz grade), so each read data bus
goes straight into a register beside the macro, and a read takes two cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Instance
     - Macro
     - Contents
   * - ``u_pmask0`` to ``u_pmask3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Pair codes of detectors 28i to 28i+27 in bits 55:0 and the round's
       number in bits 63:56, at the internal round number modulo 64
   * - ``u_rqueue``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Residual defects and their results
   * - ``u_paircost``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Pair cost by temporal and spatial separation
   * - ``u_bndcost``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Boundary cost and side per detector
   * - ``u_backptr``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Back-pointers of the last 256 arrival steps

Sizes and margins
-----------------

Round cap
   The pair store keeps 64 rows, addressed by the internal round number modulo
   64. A row is written when its round is finalized and read when the round is
   emitted. With at most 62 rounds accepted and not emitted, the row written
   for round t-2 never meets a row that is still waiting, and every difference
   of two held round numbers is unambiguous in 6 bits.

Residual queue
   At the design load of 12 residual defects per round, the 16 rounds of the
   matching window hold 192 entries. Early aging starts at 192 entries of rounds
   that have not aged, which leaves 64 of the 256 entries for rounds that have
   aged and wait to be emitted and for entries that the matcher has not yet
   taken. A round has at most 112 entries, so the round that ages early has
   always fully arrived.

Marker FIFO
   One marker per held round, so 64 entries cover the 62-round cap.

Step log
   A defect can be passed by at most SLOTS-1 arrivals into free slots and
   SLOTS-1 partners of older aged defects while it is open, so a trace reads
   back at most about three times SLOTS steps. The 256 words are never
   overwritten while they are needed.

Open-defect slots
   SLOTS is 5. At 5 the matcher holds 31 cost registers and a step writes 16
   back-pointers of 3 bits, 48 of the log's 64 bits.

Matcher loop
   The update runs from the cost registers through a one-hot operand select, a
   saturating add with the broadcast weight, an all-pairs comparison and a
   one-hot select back into the cost registers. At the slow corner the budget
   is about 0.45 ns clock to output, 0.35 ns select, 1.6 ns add, 1.2 ns compare,
   0.6 ns select, 0.8 ns of wire across a region of 700 by 480 um, 0.4 ns scan
   flop setup and 0.2 ns uncertainty. That leaves about 1.5 ns for 5% OCV and
   margin, so the matcher must be compact, with its weight registers at the
   centre.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Uncertainty (setup, hold)
   * - ``clk_dec``
     - 7.14 ns (6.666 ns in the 150 MHz grade)
     - 40 ns
     - 0.2 ns, 50 ps
   * - ``clk_cfg``
     - 20 ns
     - 40 ns
     - 0.6 ns, 50 ps

The clocks are asynchronous. Every crossing goes through a two-stage
synchronizer, or is data held stable under a synchronized request or
acknowledge, and is bounded by a maximum delay of one ``clk_dec`` period of
the grade.

Speed grades
~~~~~~~~~~~~

The block is laid out once and signed off at two grades, which differ only in
the period of ``clk_dec`` in mode func and in the crossings' bound that follows
it. Everything else is common: the uncertainties, the port budgets as absolute
delays (2.6, 2.9 and 10 ns), scan shift at 25 MHz, ``clk_cfg``, the outline and
the pins.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_dec``, mode func
     - Constraints
     - Sign-off configuration
   * - 140 MHz
     - 7.14 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``signoff/salal.toml``
   * - 150 MHz
     - 6.666 ns
     - ``constraints/func_150mhz.sdc``, ``constraints/shift_150mhz.sdc``
     - ``signoff/salal_150mhz.toml``

Synthesis and every layout stage work to the 150 MHz grade's constraints, so
the slower grade is met on the same layout with 0.474 ns more setup slack. Hold
does not depend on the period. The workload power of each grade is measured on
the testbench's workload run at that grade's period.

Clock gates are a wrapper around sg13g2_slgcp_1, with the scan enable on
``scan_en``. Every register bank that loads in only some cycles has its own
gate, enabled by the bank's load condition, so that a register clocks only in
the cycles in which it takes a new value. The registers behind a gate
therefore have no hold multiplexer. There are 180 gates on ``clk_dec`` and two
on ``clk_cfg``: one for each entry of the marker FIFO, each sequencer slot,
each cost row and engine row, and each bank of the other units. Only state
machines, handshakes, pipeline stages that move in most cycles, banks of
three bits or fewer and the reset synchronizers run on the free clock (147
flip-flops on ``clk_dec`` and 11 on ``clk_cfg``). The pair-cost memory is read
ahead of need, and a forced take can drop a read whose data are still on
their way. The other seven memories are enabled only for a write or a read
whose data are used.

Clock plan
~~~~~~~~~~

``clk_dec`` enters at x = 1,489 um on the north edge, above the engine and
north of the matcher, and must reach registers along the whole 2,877 um of the
core and eight SRAMs at its two ends. The data flow sets what has to be clocked
together. The matcher's cost rows form the update loop that limits the clock,
so every row must be clocked at the same time, and the weight and log banks
that feed the rows must not come later than the rows. The SRAMs must be
clocked well before the registers that drive their inputs, because their input
hold times are long (0.94 ns at the slow corner and 0.28 ns at the fast
corner). Every other path runs between banks of one unit or of neighbouring
units, and needs only a tree that is balanced over the block.

The plan has four parts, built in this order by the clock tree stage.

#. Every clock gate is moved to the centre of the registers it clocks before
   the tree is built, so that a gate heads a short subtree of its own.
#. Banks of up to 16 registers within 300 um, such as a cost row or a marker
   FIFO entry, get their leaf buffers by hand, one buffer for every eight
   registers or fewer. Every bank of the matcher gets them too, and a bank of
   more than 16 registers gets one strong buffer beside its gate in front of
   its leaves. The leaves are therefore the same for every cost row and every
   marker FIFO entry.
#. The 33 gates of the matcher hang on one balanced level, the matcher tap. The
   gates are cut across their longer side into the fewest groups of eight or
   fewer, five groups of six or seven, each group gets a strong buffer
   (``sg13g2_buf_8``) at its centre, and one more over those five drives them.
   Groups of equal size and strong buffers keep the five arrivals together,
   which the loop's hold slack at the fast corner depends on. Leaf groups are
   cut the same way. The tree builder then joins the matcher tap, the other
   146 gates and the 147 free flip-flops to the port, and balances them,
   counting the delay behind the tap and behind each gate.
#. The SRAMs' clock pins are left out of the tree builder's sinks and get a
   branch of their own from the port once the tree stands: two buffers a side,
   no more than 700 um apart, carry the clock 1,050 um west and 1,360 um east,
   and one buffer sits in front of each SRAM's clock pin.

.. list-table:: Taps and their arrivals at the slow corner (run 39)
   :header-rows: 1

   * - Tap
     - Drives
     - Target
     - Measured
   * - Tree builder's trunk
     - 146 gates and 147 free flip-flops of every unit
     - registers within 0.6 ns, mean no later than in release 1.1
     - registers 1.70 to 2.29 ns, mean 2.03 ns
   * - Matcher tap
     - 33 matcher gates (30 cost rows, log, step, and an unused row gate)
     - cost rows within 0.25 ns, no later than the trunk's registers
     - tap 0.96 ns, gates 1.34 to 1.40 ns, cost rows 1.70 to 1.93 ns
   * - SRAM branch
     - the eight SRAM clock pins
     - at least 0.74 ns ahead of the registers that drive the SRAM inputs
     - 0.86 to 0.92 ns
   * - ``clk_cfg``
     - two gates and 11 free flip-flops of the register port
     - balanced
     - 1.49 to 1.56 ns

The SRAMs' lead comes from their hold time. Data launched by a register (0.35
ns clock to output at the slow corner) must still be stable for 0.94 ns after
the SRAM's clock, plus the 0.05 ns uncertainty and the 0.1 ns that the flow's
hold repair keeps, so the SRAM must be clocked 0.74 ns or more ahead of the
register. At the fast corner both delays shrink to about 0.4 of their slow
values and the lead needed is 0.27 ns. The lead also gives every read path
from an SRAM's output the same time. This is skew on purpose, and it removed
almost every hold cell at the SRAM inputs (the record of run 39).

The nets of the matcher tap and of the SRAM branch are routed with double
spacing (a non-default rule), as are the upper half of the tree builder's
levels by its own rule. The leaf nets take the default rule.

The cost rows are not given skew on purpose. The loop runs from every row to
every other row, so an earlier launch on one path is a later capture on
another, and the plan keeps the rows together instead.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port on ``clk_cfg`` and the register file on ``clk_dec`` pass a
request level (``request_reg`` of the port) and a reply level (``done_reg`` of
the register file) in a four-phase handshake. The port samples the reply level
through ``u_done_sync``. The register file samples the request level through
two synchronizers: ``u_request_sync``, which the decoder reset clears and
which starts the access, and ``u_request_level``, which has no reset. The
request's fields and the reply data are held still under the two levels.

In its idle state the register file acts on ``request_sync`` and on
``request_taken``, a flag without reset that it sets when it takes a request
and that it holds while ``request_level`` is high.

.. list-table:: Register file in the idle state
   :header-rows: 1
   :widths: 16 16 18 50

   * - ``request_sync``
     - ``request_taken``
     - Settle count
     - At the next edge
   * - 0
     - 0 or 1
     - any
     - nothing is taken
   * - 1
     - 0
     - any
     - carries out the access and sets ``request_taken``
   * - 1
     - 1
     - full
     - replies 0 without an access
   * - 1
     - 1
     - not full
     - waits

The reply level falls in the done state at the first edge at which
``request_sync`` is low. A decoder reset clears the state, the reply level,
``request_sync`` and the settle count, and keeps ``request_taken`` while
``request_level`` is high. The settle count is full 15 ``clk_dec`` cycles
after the reset is released.

The argument rests on four timing facts:

* A synchronizer follows an edge of its input after two or three edges of its
  own clock, three when the first stage settles late. ``request_sync`` and
  ``request_level`` therefore differ for at most one ``clk_dec`` cycle at each
  edge of the request, in either order.
* The port drops the request at the second ``clk_cfg`` edge after it has
  sampled the reply level high, so the request falls less than 40 ns after
  the last time that the reply level was high.
* The port raises its next request two ``clk_cfg`` edges after it dropped the
  last one at the earliest. The request is therefore low for at least 40 ns,
  5.6 ``clk_dec`` cycles at 140 MHz and 6 at 150 MHz, and both request
  synchronizers show the low level before the next request arrives.
* A reset pin held low for the three cycles that *Salal-QEC interface*
  (section *Resets*) asks for keeps the domain in reset for at least two
  cycles, and for three unless the pin's fall settles late.

The table follows the request through each case. Each sequence gives the
values in consecutive ``clk_dec`` cycles, from the cycle in which the
synchronizers first differ or, for a reset, from the first cycle after the
release, and an ellipsis stands for the wait of the settle count. The state is
i (idle) or d (done), and a table access passes through its table state
before d.

.. list-table:: Cases of the request crossing
   :header-rows: 1
   :widths: 20 8 8 8 9 8 19 20

   * - Case
     - ``request_sync``
     - ``request_level``
     - ``request_taken``
     - State
     - ``done_reg``
     - The port sees
     - Outcome
   * - 1. Request rises, ``request_sync`` first
     - 1 1 1
     - 0 1 1
     - 0 1 1
     - i d d
     - 0 1 1
     - one reply with the access's data
     - Harmless. The access sets ``request_taken`` from ``request_sync``
       alone, and the hold term needs ``request_level`` only from the next
       cycle on.
   * - 2. Request rises, ``request_level`` first
     - 0 1 1
     - 1 1 1
     - 0 0 1
     - i i d
     - 0 0 1
     - one reply with the access's data
     - Harmless. Nothing acts on ``request_level`` alone.
   * - 3. Request falls, ``request_sync`` first
     - 0 0 0
     - 1 0 0
     - 1 1 0
     - d i i
     - 1 0 0
     - the reply falls
     - Harmless. ``request_taken`` clears one cycle later, and the next
       request comes at least 40 ns after this one fell.
   * - 4. Request falls, ``request_level`` first
     - 1 0 0
     - 0 0 0
     - 1 0 0
     - d d i
     - 1 1 0
     - the reply falls
     - Harmless. The done state lasts until ``request_sync`` falls, so no idle
       cycle sees ``request_sync`` high with ``request_taken`` low.
   * - 5. Reset takes effect just after the access of case 1
     - 0 0 1 … 1 1
     - 1 1 1 … 1 1
     - 1 1 1 … 1 1
     - i i i … i d
     - 0 0 0 … 0 1
     - the reply cut short by the reset (case 8 if it samples it), then one
       reply of 0
     - Harmless. The access is carried out once. After the release the
       register file waits for the settle count and then replies 0. A reset
       one edge earlier clears ``request_sync`` first, so nothing is taken and
       the access is carried out after the release.
   * - 6. Reset takes effect in the cycle of case 2
     - 0 0 1 1
     - 1 1 1 1
     - 0 0 0 1
     - i i i d
     - 0 0 0 1
     - one reply with the access's data
     - Harmless. Nothing was taken, so the access is carried out once
       ``request_sync`` is high after the release.
   * - 7. Reset takes effect in the cycle of case 3 or 4
     - 0 0 0
     - 0 0 0
     - 0 0 0
     - i i i
     - 0 0 0
     - the reply falls with the reset
     - Harmless. ``request_taken`` clears as ``request_level`` falls, and the
       request stays low, so ``request_sync`` stays low after the release.
   * - 8. The port has sampled the reply before the reset, and the reset is
       released as the request falls
     - 0 0 1 1 0 0
     - 1 1 1 0 0 0
     - 1 1 1 1 1 0
     - i i i i i i
     - 0 0 0 0 0 0
     - nothing after the reply that it took
     - Harmless with the settle count. The fresh ``request_sync`` can show
       the old request for a cycle after ``request_level`` shows the fall. The
       register file only waits, and ``request_taken`` clears once both are
       low. Release 1.3 replied 0 here (state ``i i i d d i``, ``done_reg``
       ``0 0 0 1 1 0``), see below.
   * - 9. The port samples the reply before the reset and captures its data
       after the reset
     - as case 8
     - as case 8
     - as case 8
     - as case 8
     - as case 8
     - the access's data
     - Harmless with the settle count, because the reply data are loaded
       again only with a reply of 0. Release 1.3 loaded them five cycles after
       a two-cycle reset, see below.
   * - 10. Reset takes effect after the access, before the port sampled the
       reply
     - 0 0 1 … 1 1
     - 1 1 1 … 1 1
     - 1 1 1 … 1 1
     - i i i … i d
     - 0 0 0 … 0 1
     - one reply of 0, after the settle count
     - Harmless. The request stays high, so ``request_sync`` is high when the
       count is full and the port is still waiting.
   * - 11. Request raised during the reset
     - 0 0 1 1
     - 1 1 1 1
     - 0 0 0 1
     - i i i d
     - 0 0 0 1
     - one reply with the access's data
     - Harmless. ``request_taken`` is low, so the access is carried out at the
       first edge at which ``request_sync`` is high.

Release 1.3 replied 0 to a taken request as soon as ``request_sync`` rose
after the reset. In case 8 its reply level rose again after the request had
fallen, when the port had already left its wait state. The port returns to idle
at the next ``clk_cfg`` edge, 20 ns after the fall, if the host has dropped
``cfg_req``, and its first synchronizer stage samples the late reply at that
edge. A host that raises its next request at once is launched at the following
edge, because the second stage is still low, and the port then takes the late
reply as the acknowledge of that request with its data of 0. In case 9 the
reply of 0 loaded the reply data five cycles after a two-cycle reset (36 ns at
140 MHz), while the port could still capture the earlier reply up to 40 ns
after the reset.

The settle count closes both cases. The reset drops the reply level, so the
port can have sampled it high only before the reset, and its request falls
less than 40 ns after the reset. ``request_sync`` shows that fall after at
most three more ``clk_dec`` edges, so from 40 ns plus four cycles after the
reset (69 ns at 140 MHz, 67 ns at 150 MHz) no idle cycle sees the old request.
The reset lasts at least two cycles and the count fills 15 cycles after the
release, so the first reply of 0 and its data load come 18 cycles after the
reset at the earliest (128.5 ns at 140 MHz, 120 ns at 150 MHz). The margin
covers a reset of a single cycle and a ``clk_dec`` of up to 320 MHz.

The crossing check in *Salal-QEC verification* (section *Crossing check*)
runs these cases with random clock phases, synchronizers that settle late at
random and decoder resets placed around each edge of the request.

Resets
------

Each domain has its own active-low reset. A two-stage synchronizer samples
the pin on the domain's clock, in assertion as well as in release, and its
second stage drives the reset pin of every register in the domain. The reset
therefore changes only just after a clock edge, and a port output, a crossing
handshake or an SRAM control falls on the same edge as the state behind it.
Assertion is synchronized too because an asynchronous assertion would change
the inputs of these registers inside their setup window and would clear the
state behind a port one edge before the port's own register. The address,
data and direction of a register request into ``clk_dec``, and the reply data
back, have no reset, so a reset of one domain never changes data that the
other domain is capturing. ``scan_mode`` bypasses the synchronizers.
What a reset of each domain does to
the other is given in *Salal-QEC interface*, section *Resets*.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_dec`` 140 or 150 MHz, ``clk_cfg`` 50 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

Every flip-flop is scan-replaced after the floorplan, and eight chains are
stitched by location after the first global placement, seven on ``clk_dec``
and one on ``clk_cfg``. No chain ends on a synchronizer's first stage, and no
chain crosses a clock domain, so no lockup latch is needed.

Floorplan
---------

The outline is a rectangle of 4.5 to 1 with its long axis east to west,
squeezed between the readout bank to the north and the Pauli-frame unit to the
south. Its core area is the synthesized standard-cell area plus the
422,240 um2 of the eight macros, divided by the starting utilization of 0.50.
At RTL freeze the synthesized cells took 496,743 um2, so the core is
2,877.12 by 638.82 um (1,837,962 um2, rows of 3.78 um and sites of 0.48 um),
and the die adds 4.8 um at each end and one row at the north and south edges,
2,886.72 by 646.38 um (1,865,918 um2). This outline is frozen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Zone
     - Contents
   * - West end
     - ``u_pmask0`` on the north edge, ``u_backptr`` on the south edge with
       ``u_pmask1`` over it across a pin channel, the marker FIFO, sequencer
       and queue logic in the open area between the two pair masks, and the
       west pins
   * - Centre
     - Ingress and engine under the syndrome pins, the compactor at the
       engine's south edge, the matcher below them, and commit and
       ``u_rqueue`` beside the matcher to the west, next to the correction
       pins
   * - East end
     - ``u_pmask3`` on the north edge, ``u_paircost`` and ``u_bndcost`` on the
       south edge with ``u_pmask2`` over them across a pin channel, and weight
       fetch, the register file and the register port's logic between them

Macros are never rotated. Those on the north edge are placed R0, and those on
the south edge and those over them MX, so that every pin edge faces the logic.
Both pair masks of an end therefore face one open area of 311 um. A pair mask
placed between two channels would split the logic of its end in two, and a
unit placed across it would have to route over the macro on Metal5 or round
its end. Each macro keeps a 20 um halo, and a pin edge that faces another
macro gets a channel of at least 80 um, which leaves at least 40 um of rows
for its read registers, hold delay cells and buffers. Macros sit flush with
the core edge.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``syn_*`` in detector row order over the engine, ``clk_dec`` and
       ``rst_dec_n`` at the centre
   * - South
     - ``cor_*`` and ``esc_flag``, near commit
   * - West
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*`` and ``scan_*``
   * - East
     - none

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins, horizontal
Metal5 straps that cross the SRAMs' vertical Metal4 supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 stays with the
chip. The static drop must stay within 3% on each rail.

The macros' input hold times, 0.3 to 0.4 ns at the fast corner and up to
1.0 ns at the slow one, are met by clocking the SRAMs ahead of the registers
that drive them (see *Clock plan*), which removed almost every hold cell at
their pins. The layout of run 51 has 80 hold cells in the whole block.

Spare cells
~~~~~~~~~~~

The base layers carry clusters of unused cells, so that a functional change
found after the base masks are made needs only new metal and via masks. A
change of the register port or of a control state machine typically needs one
or two registers and about ten gates of two or three inputs, and a cluster
holds that.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 3
     - inverter
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input logic, an AND or OR with an inverter
   * - ``sg13g2_a21o_1``
     - 1
     - AND-OR, also a three-input hold or set term
   * - ``sg13g2_a22oi_1``
     - 1
     - AND-OR-invert, the design's most common gate
   * - ``sg13g2_xor2_1``
     - 1
     - XOR, or an inverter with one input tied high
   * - ``sg13g2_mux2_1``
     - 1
     - multiplexer, or an AND with one data input tied low
   * - ``sg13g2_buf_2``
     - 1
     - buffer or short delay
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's flip-flop, with scan and reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - the cluster's own ties

Every input of a spare is tied low, and each flip-flop's reset is tied high,
so that no spare floats or switches. Each tie cell drives at most eight pins,
the library's fanout limit. The flip-flops also have their clock tied low and
stay off the clock tree: a clock pin on the tree would draw clock power and
load a leaf for nothing, and the nearest leaf net is reached in metal once a
flip-flop is used. The reset can be moved to the domain's reset net in metal as
well, or left tied for a register without a reset. The gates are held with
``dont_touch`` through repair. The flip-flops cannot be, since the tree
builder refuses such a flip-flop, but nothing repairs an unconnected one.

Every register of the design must have a complete cluster within 150 um, so
that a rerouted net stays short beside the logic it changes, the matcher, the
commit and the register port included. The clusters sit on a hexagonal lattice
whose rows lie 1.5 reaches apart, with sites the square root of 3 reaches apart
along a row, the layout that covers the plane with the fewest sites. The reach
is 145 um, 5 um inside the promise, to leave room for legalization and repair.
The lattice's offset is chosen for the fewest sites, a site that falls into a
macro's halo moves out to its edge, and only the sites needed to reach every
register are kept, the densest first. The clusters therefore follow where the
registers are. A cluster in the matcher's region joins the region.

.. list-table:: Spare clusters of the base layout (run 42)
   :header-rows: 1

   * - Zone
     - Clusters
   * - West end, x below 850 um
     - 9
   * - Centre, x from 850 to 1,378 um
     - 8
   * - Matcher region
     - 6
   * - Between the matcher region and the east end
     - 5
   * - East end, x above 2,075 um
     - 11

The 39 clusters hold 741 cells (1.8% of the base layout's 40,185 cells, 546 of
them usable), 10,684 um2 of cell area or 0.58% of the core, and 0.12 uW of
leakage at the typical corner. The farthest register is 145 um from a cluster.
