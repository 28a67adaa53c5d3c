Salal-QEC verification
======================

The ``salal`` block is verified at its ports by a self-checking testbench,
``salal_tb``, against a reference model written from the pages *Salal-QEC
interface* and *Decoding rules*. The model predicts
every correction record, the counters and the sticky status bits for a stream
of beats, and the testbench compares the block with those predictions in order.
Timing never enters the comparison, because the rules decide which records
leave and the timing only decides when.

Reference model
---------------

``model/salal_model.py`` is plain Python 3.11. It implements the rules step by
step: differencing with the optional reference beat, the local rule engine and
its pair codes, the marker and residual-defect stream in round then detector
order, the matcher with ``SLOTS`` slots (5 by default), saturating subset costs
with the tie rule, the back-pointer trace, forced matches, early aging under
queue pressure, the flush, and the escalation count. It gives the records and
the values of ``ROUNDS``, ``RECORDS``, ``ESC_COUNT`` and ``STATUS``.

``model/test_model.py`` checks the model itself. The subset cost of the open
set is compared after every arrival with an exhaustive minimum-weight perfect
matching with boundary on random small cases at 3, 4 and 5 slots. Hand-worked
cases fix the tie rule and the saturation at 1023. Copies of the matcher with
the tie rule reversed, with the saturation dropped and with a wrapping adder
must fail these checks, and the test fails if they pass. Run it with::

   cd model && python3 -m unittest

Cases
-----

``model/gen_cases.py`` writes one folder per run under ``tests/cases/``. Each
file is a ``$readmemh`` file whose first line says that it is generated. The
seeds are fixed, so the files change only when the generator or the model
changes. The generator stops with a message when a case no longer shows what
its run is for, such as a pair kind at every detector, enough ties, or a traced
set of slots. Regenerate the files after you change either::

   python3 model/gen_cases.py

.. list-table:: Case files
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``pair.hex``
     - 256 pair-cost entries of 32 bits, as loaded over the register port
   * - ``boundary.hex``
     - 256 boundary-cost entries of 16 bits
   * - ``pair_P.hex``, ``boundary_P.hex``
     - Tables of phase ``P`` where it has its own. The testbench resets the
       decoder and loads them before the phase.
   * - ``ops_P.hex``
     - Operations of phase ``P``, 128 bits each, with the operation in bits
       127:120. A beat carries ``syn_round`` in bits 119:112 and
       ``syn_bits`` in bits 111:0. The others are a flush with the record count
       at its end, a ``CTRL`` write, an idle gap, a check of the counters and
       status, a test hook, a stop and an end.
   * - ``records_P.hex``
     - Expected records in order, each with the index of its round since the
       reset in bits 47:32
   * - ``expect_P.hex``
     - Record count, ``ROUNDS``, ``RECORDS``, ``ESC_COUNT``, ``STATUS``,
       operation count, forced matches and early agings at the end of the phase

Runs
----

Each run loads both cost tables through the register port with ``CTRL.ENABLE``
at 0, enables the block, plays its operations and compares every record as it
is taken. The record monitor also checks that an offered record stays valid and
unchanged until it is taken. After every flush the testbench checks that all
records of the experiment are out when ``CTRL.FLUSH`` reads 0, that
``syn_ready`` stays low until then, and that the counters and ``STATUS`` equal
the model. Every run has a watchdog, and its last line is ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 84

   * - Plusargs
     - What the run checks
   * - ``+test=workload``
     - 160 rounds with exactly 12 residual defects each after local
       cancellation, plus two local pairs, offered as fast as ``syn_ready``
       allows with ``cor_ready`` high. It prints
       ``FIGURE cycles_per_round``, the mean number of cycles between accepted
       rounds after the first 32, and fails above 100.
   * - ``+test=local``
     - Spatial pairs of both kinds, temporal pairs, clusters that do not
       cancel, pairs in the last round that only the flush padding finalizes,
       and a skipped round number that sets ``ROUND_GAP``. A second experiment
       then holds every spatial link and every detector once as an isolated
       local pair, so each cell is seen as the lower and the upper member and
       as the earlier and the later member. At the end it clears
       ``ROUND_GAP`` and ``ESC`` separately.
   * - ``+test=match``
     - Matched pairs with ``BACK`` values from 1 to 8 under cost tables with
       many tied and saturated candidates. The bits above each cost hold random
       values that the block must ignore. After a decoder reset, phase ``b``
       loads tables of its own, with costs in steps of 25 and saturated
       entries, and plays 35 short experiments with random ``cor_ready``
       stalls. Their traces read the back-pointers of every set of two or more
       slots, with each slot as the newest member, after the slots have been
       freed and taken again in varying order.
   * - ``+test=escalate``
     - Rounds with 7 to 9 residual defects, so that forced matches and
       ``esc_flag`` follow, under tables in which every open defect is matched
       to its boundary. Every trace then passes all open defects.
   * - ``+test=backpressure``
     - ``cor_ready`` held low for 12,000 cycles under sparse traffic.
       ``syn_ready`` must fall, exactly 62 rounds must be held when it does,
       and every record must arrive once, unchanged, after the stall. After a
       decoder reset, phase ``b`` plays 100 rounds of 12 residual defects each
       (two disjoint sets of isolated detectors in turn) with ``cor_ready`` low
       from round 16 until ``syn_ready`` has been low for 3,000 cycles, so the
       queue memory fills with aged rounds. Records, ``ESC_COUNT`` and
       ``STATUS`` must equal the model, with no early aging. After a second
       decoder reset, phase ``c`` holds ``cor_ready`` low from its first beat
       through 62 rounds, each with a local pair, and the flush written after
       them, so that the flush finalizes the last two rounds with 62 rounds
       held. ``CTRL.FLUSH`` must still read 1 3,000 cycles after the write,
       with no record taken, and the records must equal the model once
       ``cor_ready`` rises.
   * - ``+test=burst``
     - A round of about 100 survivors followed by rounds of 16. The block must
       not hang, early aging must set ``esc_flag``, and every record must
       appear once and equal the model. After a flush, one round of 12
       residual defects and 18 empty rounds follow back to back while 40 table
       reads hold up the weight fetch, so the markers arrive well before the
       defects are matched. The records must equal the model.
   * - ``+test=flush``
     - Two experiments separated by a flush, with a defect on the same
       detector in the last round of the first and the first round of the
       second, then a flush while idle and a short third experiment. No pair
       may cross a flush. In two further flushes the next experiment's first
       beat is offered from the cycle after ``syn_ready`` falls and held until
       it is taken. It must transfer only after ``CTRL.FLUSH`` reads 0, and is
       compared with zeros in one experiment and is a reference in the other.
   * - ``+test=reference``
     - A random first beat with ``CTRL.FIRST_REF`` set gives no records, no
       escalation and no round. With the bit clear the same kind of first round
       is compared with zeros. A reference beat counts as the previous round
       for the round-number check.
   * - ``+test=regs``
     - ``ID``, reset values, unlisted addresses, writes to read-only
       registers, ``CTRL`` bits, the table index wrap, the stored widths and a
       full readback of both tables, held read data, ``STATUS`` write-1-to-clear
       under traffic and when idle, ``FLUSH_BUSY`` during a stalled flush, and
       counters kept across a flush. Some accesses keep ``cfg_req`` high for
       4, 12 or 30 cycles after ``cfg_ack`` rises: ``cfg_ack`` and
       ``cfg_rdata`` must hold until ``cfg_req`` falls, and each access must
       take effect once (``TBL_DATA`` reads and a write step ``TBL_ADDR``
       once, and ``STATUS`` clears). Right after the power-up reset, before
       ``TBL_ADDR`` is written, three ``TBL_DATA`` writes and a read must each
       step ``TBL_ADDR`` by 1, and each write must return what its entry reads
       afterwards and store nothing.
   * - ``+test=reset_dec``
     - ``rst_dec_n`` alone in mid-traffic, with a register write raised during
       the reset and a beat offered from the first cycle after it. The records
       before the reset must be a prefix of the model's, and the records and
       counters after it must equal the model's prediction for the new traffic.

       Then ``rst_dec_n`` meets ``TBL_DATA`` writes to boundary-cost entry 50,
       at four delays with the pin falling 0.3 of a cycle after an edge and at
       four more with it falling 0.02 to 0.97 of a cycle after one. Each
       outcome must fit one column of the table *Requests across a decoder
       reset* in *Salal-QEC interface*, section *Resets*, as the readings
       below describe, and pair-cost entry 0 must keep its data.

       Two sweeps follow, one of ``TBL_DATA`` writes and one of ``TBL_ADDR``
       writes. The domain enters reset just after each ``clk_dec`` edge in
       turn, from the first edge after ``cfg_req`` rises until the pin falls
       just after ``cfg_ack`` has risen. Each outcome is judged as above. After each ``TBL_ADDR``
       write, a ``TBL_DATA`` write must show the address unselected (it
       returns pair-cost entry 0 and stores nothing) if ``TBL_ADDR`` reads 0,
       and selected (it returns 0 and stores) if ``TBL_ADDR`` reads the written
       value. Each sweep prints a ``SWEEP`` line with the count of resets in
       each column, and fails if either column stays empty.

       After one more decoder reset, three ``TBL_DATA`` writes and a read with
       no ``TBL_ADDR`` write since must each return their pair-cost entry and
       step ``TBL_ADDR`` by 1, and the entries must read back unchanged. A
       ``TBL_DATA`` write raised during a decoder reset must return pair-cost
       entry 0, leave ``TBL_ADDR`` at 1 and store nothing. Both tables are
       then read back in full. The case's pair-cost entry 0 is 0, which would
       hide these replies, so the run stores a marker there from the first of
       these table writes until the readback.

       Writes of ``TBL_ADDR`` and ``CTRL`` whose requests are raised during a
       decoder reset and held through its release are each read back. In a
       third phase of traffic, boundary-cost entries 112 to 255 are written
       while the weight fetch uses the table port, and read back at the end.
       Phase ``d`` drops the pin 0.97 of a cycle into a cycle while a record
       waits for ``cor_ready``, and phase ``e`` offers a beat and a ``CTRL``
       write in the first cycle after the domain leaves reset. In every phase
       the monitors apply the reset timing of *Salal-QEC interface*, section
       *Resets*: transfers up to the second edge at which the pin is sampled
       low count, and from then until the domain leaves reset ``syn_ready``
       and ``cor_valid`` must be low and an offered record may be withdrawn.
   * - ``+test=reset_cfg``
     - ``rst_cfg_n`` alone during a table rewrite in mid-traffic, and during a
       table write while idle. Decoding must go on unchanged, no acknowledge
       may come during the reset, a request held through the reset must be
       served from the first cycle after it, and the tables must read back.
       Then the pin falls at 8 offsets across one table-write handshake and 8
       across one register-write handshake, each time for just over three
       cycles while decoding runs. The entry or register must read back as its
       old or its new value, and an ``ID`` read raised in the first cycle after
       each reset must return ``ID``.
   * - ``+test=random``
     - Four experiments with random defect densities, random gaps, random
       ``cor_ready`` stalls and ``FIRST_REF`` set in two of them.

Running
-------

Run the testbench from the project root. The file list holds the RTL, the SRAM
models of the PDK with ``FUNCTIONAL`` defined, the clock-gate model and
``tb/files.f``. With Verilator, as sign-off runs it::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module salal_tb -f LIST.f --Mdir build/bench/obj -o salal_tb
   build/bench/obj/salal_tb +test=workload +period_ns=7.14

``make bench`` runs the same twelve runs one after another in the four-state
simulator, and the tool notes in ``tools/README.rst`` give its command line.

You can point a run at another case folder with ``+cases=DIR/`` and change its
watchdog with ``+watchdog_us=N``. All twelve runs take about 3 seconds together
in Verilator.

Reset check
-----------

``make reset-check-sim`` runs ``reset_dec`` and ``reset_cfg`` in the
simulator with ``tb/reset_checks.sv`` bound into the block. It reads internal
signals, so it is not part of the sign-off testbench. Its assertions are:

* each synchronized reset (``dec_rst_n``, ``cfg_rst_n``) changes only at a
  rising edge of its own clock while ``scan_mode`` is 0
* no beat, record or register handshake completes at an edge at which the
  logic behind the port is in reset
* the register request's fields change only while both stages of the
  ``clk_dec`` request synchronizer hold 0, and the reply data only while both
  stages of the ``clk_cfg`` reply synchronizer hold 0

``make test-reset-check-sim`` runs it on a copy of the RTL whose reset
synchronizer asserts at once again, and passes only if the check fails there
on a synchronized reset that moves between clock edges. On the RTL before the
reset change (commit 1a4b362) the check failed with 59 assertion failures on
the first and third rules, and ``reset_dec`` failed at the ports because
``cor_valid`` fell as soon as the pin fell.

Interface check
---------------

``make interface-check-sim`` runs the twelve runs in the simulator with
``tb/interface_checks.sv`` bound into the block, and two more runs on cases of
their own, described below. Like the reset check, it reads internal
signals and is not part of the sign-off testbench. As in the testbench, nothing
is judged before the first reset. Its assertions are:

* a pair-mask macro reads only in the cycle after a granted read start, never
  during a write, and ``read_valid`` takes its data two edges later
* ``paired_older`` of every engine cell is 0 after a clear
* every word written to the residual queue memory carries the detector and
  round of the defect that took its entry, with entries counted in the order
  defects are accepted from compaction
* the enable of a cost row's clock gate is high exactly in the cycle after the
  sequencer loads a step into a slot of the row's subset
* ``round_space`` is low exactly when 62 or more rounds were held in the cycle
  before, counted from the accepted markers and ``round_emitted``
* the register file's reply data (``reply_reg``) changes only at an edge that
  produces a reply, which is a register access, the end of a table access or
  the reply of 0 (``reply_again``) to a request taken before a decoder reset,
  once the settle count is full. It holds from the start of a table access
  until that access ends, and through a ``clk_dec`` reset.

In the twelve runs the back half never holds more than 61 rounds, because the
front half stops at 62 rounds held and the engine still keeps the last two.
Only a flush at that moment pushes them through. The extra run therefore uses a
copy of the ``backpressure`` case, written into the work folder by
``scripts/stall_flush_case.py``, whose phase ``a`` flushes right after the 64th
beat, the one that fills the stall to 62 rounds. The back half then holds 62
rounds for about 11,900 cycles, and the run still passes at the ports.

A marker FIFO entry's defect count reaches 64 only for a round of 64 or more
residual defects, and in the twelve runs only the ``burst`` round does, in one
entry. The last run therefore applies a case of its own under ``local``,
written by ``scripts/big_rounds_case.py``, with a round of 100 random defects
every third round, so that each of the 64 entries holds such a round once. It
is judged at the ports like any run. All fourteen runs take about 15 seconds.

``make test-interface-check-sim`` applies each of the six mutants listed under
*Known weaknesses* to its own copy of the RTL, runs the check on it, and passes
only if each copy fails its own assertion. Cell 13 and cost row 15 are picked
out in the copies by a parameter and by ``SUBSET``. If you change phase ``a``
of the ``backpressure`` case, this test shows whether the extra run still
reaches 62 held rounds, because the held-round mutant is caught only there. It
then sets bit 6 of entry 46's count to 0 in a seventh copy and passes only if
the big-round run fails on it, which the twelve runs do not. The seven copies
take about 100 seconds.

Crossing check
--------------

``make crossing-check`` runs ``tests/crossing/crossing_tb.sv`` on the whole
block with the decoder idle, and checks the register port's crossing through
decoder resets (*Salal-QEC specification*, section *Register port crossing*).
In this check's file list only, ``tests/crossing/salal_sync_late.v`` takes the
place of ``rtl/salal_sync.v``. Its first stage takes a changed input one edge
late in half of the changes, in each of the three synchronizers of the
handshake independently, so that each follows an edge after two or three
edges of its clock. Like the reset check, the check reads internal signals.

Each run draws the phases of the two clocks so that their edges never meet,
loads 32 entries of each cost table and then makes 5,000 random register
accesses. The host raises 60% of its requests at the first ``clk_cfg`` edge
after it sees ``cfg_ack`` low, the earliest that the interface allows. Around
40% of the requests, the decoder reset pin falls 0 to 11 ``clk_dec`` cycles
after one of six edges of the request (``request`` rising or falling,
``request_sync`` rising, ``request_level`` falling, ``done_reg`` rising,
``cfg_ack`` falling), at a random phase, and is held low for 2.1 to 11.9
cycles. A pin held just over two cycles is seen on two edges, as a pulse of
the minimum three cycles can be when its fall settles late. The check runs
seeds 1 to 4 with ``clk_dec`` at 7.14 ns and at 6.666 ns, and the eight runs
take about 30 seconds.

Its rules are:

* every access is carried out at most once, with the fields that the port
  launched
* every reply that the port takes rose after its own request was launched,
  and carries the data of that request's access, or 0 for a request taken
  before a decoder reset
* the reply level rises only while the port waits for it
* a request that is answered as taken before a reset was carried out
* every write that reaches a cost table is the one selected ``TBL_DATA`` write
  that is due, with its data, at the entry that ``TBL_ADDR`` selected
* the reply data change only while both stages of the port's reply
  synchronizer hold 0, and the request's fields only while all four stages of
  the two request synchronizers hold 0
* every request is acknowledged within 2,000 ``clk_cfg`` cycles

The expected data come from a model of the registers and tables, which
follows the accesses that the register file carries out and clears what the
decoder reset clears. Each run prints its progress every 1,000 requests, the
counts of the cases that it reached, and its failures by rule, and ends with
``CROSSING PASS`` or ``CROSSING FAIL``. The first failure of a run is printed
with the last 48 edges of both clocks. The target ends with ``CROSSING CHECK
PASS`` only if all eight runs pass.

.. list-table:: Crossing check on release 1.3 and on the current RTL
   :header-rows: 1

   * - RTL
     - Replies taken for another request
     - Late reply levels
     - Reply data changed under a set synchronizer
     - Result
   * - Release 1.3 (commit 3124100)
     - 1 to 5 in each run
     - 39 to 68 in each run
     - 4 to 12 in each run
     - fails all eight runs
   * - Current, with the settle count
     - 0
     - 0
     - 0
     - passes all eight runs

``make test-crossing-check`` runs the check on two bad inputs. A copy of the
RTL whose ``request_taken`` has lost its hold term must fail in one run on an
access carried out twice, and release 1.3's RTL, taken from commit 3124100
with ``git archive``, must fail in the eight runs on a reply taken for
another request. Both take about 30 seconds together.

Register reset check
--------------------

``make regs-reset-check`` runs ``tests/regs_reset/regs_reset_tb.sv`` on the
whole block with the real synchronizers and the interface and reset
assertions bound, with ``clk_dec`` at 7.14 ns and 6.666 ns and eight
``clk_cfg`` phases each. It reads ``TBL_DATA``, ``CTRL`` with ``ENABLE`` set
and ``ID`` while one or two decoder resets take effect at each ``clk_dec``
edge of the handshake in turn, and checks at the ports that a read met after
its access and before the port sampled the reply returns 0, that any other
read returns its value, that ``TBL_ADDR`` then reads 0 (1 after a
``TBL_DATA`` read carried out after the reset) and that the next request is
answered correctly. The check also fails at a period where no reply after the
settle count took nonzero reply data to 0. ``make test-regs-reset-check``
shows it failing with interface assertions that do not count that reply.

Readings of the specification
-----------------------------

The model and the testbench rest on these readings where the documents leave
room:

* The markers of the last two rounds age rounds as usual when a flush
  finalizes them, and only then does the flush age the remaining defects.
* ``BACK`` and the pair-cost index count rounds in the order accepted, not by
  ``syn_round``, which can skip values.
* A forced arrival takes no step in the step log.
* Unlisted bits of ``TBL_ADDR`` read 0, as the other registers state.
* The held-round limit is exact, so a long stall holds exactly 62 rounds.
  Under full load the stall can reach ``syn_ready`` earlier, through a full
  queue memory and ingress (phase ``b`` of ``backpressure`` stalled with 26
  rounds held), so that figure is only printed there.
* The flush starts at the first falling ``clk_dec`` edge with ``syn_ready``
  low after the ``CTRL`` write is raised. A held beat is too early only if a
  poll that began after it transferred still reads ``FLUSH`` as 1.
* The ports show which column of *Requests across a decoder reset* a write
  fell in only through ``TBL_ADDR``, read after the write. It reads 0 if the
  write was taken before the reset. After a ``TBL_DATA`` write carried out
  after the reset it reads 1, and ``cfg_rdata`` must then have returned
  pair-cost entry 0. After a ``TBL_ADDR`` write carried out after the reset it
  reads the written value. Any other combination fails.
* A ``TBL_DATA`` write that was taken before the reset is stored only if its
  table access reached the SRAM, which the ports do not show. Its own entry
  may therefore hold old or new data, unless ``cfg_ack`` rose before the pin
  fell, in which case it must hold the new data. Every other entry must keep
  its data.
* The rule that ``cfg_rdata`` is 0 after a write does not apply to a
  ``TBL_DATA`` write while ``TBL_ADDR`` is unselected, which returns the
  entry. The testbench checks that reply instead, and keeps the rule for
  every other write.
* ``TBL_ADDR`` is taken to be unselected after every reset of the
  ``clk_dec`` domain, the power-up reset included. ``TBL_ADDR`` across
  ``rst_cfg_n`` alone is not checked.
* The SRAMs hold unknown data after power-up, so after the power-up reset each
  reply is compared with a later read of its entry, not with the case's table.
* A write-1-to-clear and an event in the same cycle cannot be forced from the
  ports. The testbench checks that a clear with no event around it leaves
  ``ESC`` clear and that an event counted after a clear leaves it set.
* At power-up the testbench runs both clocks with the resets high, then
  asserts both. Outputs are not judged before that first reset.

Known weaknesses
----------------

The sign-off command's mutant check caught 27 of 30 mutants drawn over all
modules and 17 of 20 in control logic in run 36, the candidate run of release
1.1, as it did in run 32 for release 1.0. The two runs leave seven survivors
between them: five in both, the register file's reply load in run 32 only, and
bit 6 of a marker FIFO entry's round count in run 36 only, since the RTL of
release 1.1 changes the draw. Run 47, the candidate run of release 1.3, and
run 51, the candidate run of release 1.4 at both grades, caught 27 of 30 and
17 of 20 again and left the same six survivors as run 36.
Each of the first six changes a register or a
memory word of the block, but none can be caught at the ports. Five never change an output in any
cycle, and the held-round mutant only moves one record by a cycle, which the
testbench does not judge because the rules fix which records leave and not
when. Because each of them changes state, an equivalence proof of the mutated
RTL against the original does not apply. The interface check catches all six,
which sign-off's count cannot show because its testbench may not reach inside
the design, and they stay listed here. The marker FIFO count is caught by the
interface check's big-round run at the ports, as *Interface check* describes,
and the twelve runs of the testbench never fill a round large enough to reach
it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no run catches it
   * - ``salal_pair_store``: ``ren_reg`` of pair-mask macro 1 stuck at 1
     - The macro then also reads on every row write and passes the written
       row through, and its wrapper captures that row one edge later. A read
       is granted only in a cycle without a row write, so a write reaches the
       macro at the earliest on the edge where the wrapper takes the real read
       data. The written row then replaces it one edge after commit has
       sampled the codes. Every run with traffic writes rows, and ``match``,
       ``backpressure`` and ``reset_cfg`` often meet that closest case.
   * - ``salal_sequencer``: bit 1 of the detector inverted, for a target in
       slots 0 to 3, in the result written for the older member of a matched
       pair
     - The wrong bit is stored in ``u_rqueue``. Commit skips an entry of kind
       0 without comparing its detector, and the weight fetch has read every
       entry before its result is written, so the bit never reaches a
       record.
   * - ``salal_engine_cell``: cell 13 loads 1 into ``paired_older`` at a
       flush's final clear
     - The flag holds from the end of the flush until the first beat of the
       next experiment, which overwrites it. While it holds, the engine's
       middle round is not valid and the cell's middle plane is empty, so its
       code 3 is never written to the pair store and it cancels nothing.
   * - Control: ``update`` inverted in the enable of cost row 15
     - The row then loads in the cycles after a step into slots 0 to 3
       instead of at the step, so it reaches its new cost one cycle late and
       loads the same cost again while idle. Only row 31 reads it, at a step
       into slot 4. Two steps are never in consecutive cycles, because an
       arrival clears the pair weights and the next defect waits for at least
       one pair-cost read, so the row is up to date whenever a step reads it.
   * - Control: ``rounds_held < 7'd62`` stuck at 1 in the back half's
       ``round_space``
     - The back half counts rounds from their marker to commit, and that
       count never exceeds the front half's count of held rounds, which stops
       at 62. It reaches 62 only when a flush finalizes the last two rounds
       with 62 rounds held, as in phase ``c`` of ``backpressure`` and at the
       last flush of ``reset_cfg``. The block then keeps the last round's
       defects in the compactor until a round is emitted, and the mutant lets
       them in at once. That changes only when they are matched. In
       ``reset_cfg`` one record is offered a cycle later, and the records,
       counters and ``STATUS`` equal the model in both.
   * - Control: ``~table_go`` stuck at 1 in the load of the register file's
       ``reply_reg`` (run 32)
     - The reply is then also loaded with 0 when a table access starts, so it
       no longer holds the last reply during the access. The ``clk_cfg`` side
       captures the reply only after the reply handshake, and by then the end
       of the table access has loaded its own reply, so no port changes. The
       last rule of the interface check catches it at the first table access
       that follows a nonzero reply.
   * - Control: bit 6 of marker FIFO entry 46's ``round_count`` stuck at 0
       (run 36)
     - The count reaches 64 only for a round of 64 or more residual defects,
       and in the twelve runs only the ``burst`` round does, in one entry.
       The twelve runs pass with the mutant. The interface check's big-round
       run puts such a round in each of the 64 entries, and its records then
       differ from the model.

The first five also survived on the testbench of commit 2d1a0c3 (run 18). The
sixth appeared in run 31, once the reply load had been rewritten so that the
equivalence reference holds no unknown value. On the testbench before run 18,
the register port's acknowledge that fell without waiting for ``cfg_req``
survived, and the held accesses of ``regs`` were added for it.

A register write that meets a decoder reset could be applied both before and
after the reset without a port showing it, because the reset clears the
register in between and the second write leaves what a write carried out only
after the reset would leave. Only a ``TBL_DATA`` write shows a second landing,
through its reply and the entries, and ``reset_dec`` checks it there. The
sweeps of ``reset_dec`` place the pin 0.3 of a cycle after a ``clk_dec`` edge,
so the boundary between the two columns is seen at one pin phase per edge.

The register reset check meets a reply level that is already high only with
``TBL_DATA`` reads at 7.14 ns, once or twice a sweep. The port samples the
reply of a register read within one ``clk_dec`` cycle of its rise, so for a
register read, and for a ``TBL_DATA`` read at 6.666 ns, the reset falls
between the load of the reply and the port's sample only when it takes effect
just after the access edge, and the reply level then rises and falls in one
time step.

Findings of the equivalence reference
-------------------------------------

The equivalence flow's reference step reported two findings that no test had
turned into a failure. Both are fixed.

* The sequencer's slot-field functions (``seq_in``, ``det_in`` and the like)
  read the slot arrays directly rather than through an argument, so an
  event-driven simulator could show a stale field. They now take the fields
  as flat vectors, and the reference step no longer reports them.
* The reference held twelve x constants in seven units. Each was the default
  input of the parallel multiplexer that the reference builds for a chain of
  register loads whose conditions exclude each other, such as an
  ``if``/``else if`` chain or the arms of a state ``case``, where the register
  holds when no condition is true. No ``x`` literal appears in the RTL.

None of the twelve could reach a register or an output. The default input is
selected only when no condition holds, and the register's enable is then low,
so the hold multiplexer behind it keeps the old value. This was proved on the
reference of each unit built alone. Two copies of the unit took each x
constant as a free input of their own, with every register cut into an input
and an output, and a SAT proof showed that all register inputs and outputs of
the copies agree from any state. A second proof showed that no two selects of
such a multiplexer are ever true together, so the multiplexer gives the
priority that the RTL states. The first proof fails on a copy whose hold
multiplexer always loads. These proofs were run once, with the SAT solver of
the open synthesis tools, when the registers below were rewritten, and their
scripts are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - Unit
     - Register
     - Loads
     - Written now as
   * - Ingress
     - ``pad_second``
     - cleared at a flush start, set by a pad beat
     - ``set | (reg & ~clear)``
   * - Ingress
     - ``drain_reg``
     - set at the drain start, cleared when the flush finishes
     - ``set | (reg & ~clear)``
   * - Pair store
     - ``addr_reg`` of each macro
     - row write, else read start (one constant shared by the four copies)
     - one enable, data chosen by ``?:``
   * - Register file
     - ``reply_reg``
     - register access, else end of a table access
     - one enable, data chosen by ``?:``
   * - Register file
     - ``request_lost``
     - cleared in ``ACCESS_IDLE``, set in ``ACCESS_TABLE`` while the request
       is low
     - ``set | (reg & ~clear)``
   * - Register file
     - ``tbl_addr[7:0]``
     - ``TBL_ADDR`` write, else step after a table access
     - its clock gate as the enable, the two loads as ``if``/``else``
   * - Register port
     - ``request_reg``
     - set at launch, cleared by the reply
     - ``set | (reg & ~clear)``
   * - Weight fetch
     - ``pc_addr_reg``
     - table access, else pair-cost read
     - one enable, data chosen by ``?:``
   * - Weight fetch
     - ``bc_addr_reg``
     - table access, else boundary-cost read
     - one enable, data chosen by ``?:``
   * - Queue control
     - ``addr_reg``
     - staging write, result write, fetch read, commit read
     - one enable, data chosen by ``?:``
   * - Queue control
     - ``din_reg``
     - staging write, else result write
     - one enable, data chosen by ``?:``
   * - Step log
     - ``addr_reg``
     - word write, else trace read
     - one enable, data chosen by ``?:``

Every register keeps its next-state function exactly. A miter of the former
and the new reference of each unit, with the registers cut as above, proves
this from any state, and the same miter fails on a copy whose ``drain_reg``
never clears. An explicit final ``else`` that assigns a register to itself
does not remove the constant, because the reference reads it as a hold. The
reference of the whole block now has no x finding, so the equivalence job
compares every value of the RTL as defined. When you add a register with two
or more exclusive loads and a hold, write it in one of these two forms.
