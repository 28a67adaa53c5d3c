Salal-QEC interface
===================

This page specifies what you see at the ports and registers of the ``salal``
block, fully enough to build a testbench or a model from it. The decoding
rules themselves (differencing, local pairs, matching, aging and commit order)
are specified on the page *Decoding rules*. Every number here is exact unless
it is called an example.

Ports
-----

All ports are single-ended and synchronous to the clock named in the table.
Inputs are sampled on the rising edge, and outputs change only after a rising
edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_dec``
     - in
     -
     - Decoder clock, 140 MHz
   * - ``rst_dec_n``
     - in
     - async
     - Decoder reset, active low
   * - ``syn_valid``
     - in
     - clk_dec
     - A syndrome beat is offered
   * - ``syn_ready``
     - out
     - clk_dec
     - The block accepts the beat on this edge
   * - ``syn_bits[111:0]``
     - in
     - clk_dec
     - Detector outcomes of one round, bit d for detector d
   * - ``syn_round[7:0]``
     - in
     - clk_dec
     - Round number of the beat
   * - ``cor_valid``
     - out
     - clk_dec
     - A correction record is offered
   * - ``cor_ready``
     - in
     - clk_dec
     - The receiver takes the record on this edge
   * - ``cor_data[31:0]``
     - out
     - clk_dec
     - Correction record
   * - ``esc_flag``
     - out
     - clk_dec
     - Escalation, a copy of the sticky status bit ``ESC``
   * - ``clk_cfg``
     - in
     -
     - Register port clock, 50 MHz, asynchronous to ``clk_dec``. It may stop
       while no register request is in flight, because decoding does not need
       it. The port answers the next request once the clock runs again.
   * - ``rst_cfg_n``
     - in
     - async
     - Register port reset, active low
   * - ``cfg_req``
     - in
     - clk_cfg
     - Request, four-phase handshake
   * - ``cfg_ack``
     - out
     - clk_cfg
     - Acknowledge
   * - ``cfg_we``
     - in
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr[7:0]``
     - in
     - clk_cfg
     - Register address (a word address)
   * - ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - Write data
   * - ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_mode``
     - in
     - static
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs (chain 7 is on ``clk_cfg``)
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs, low until the chains are stitched in layout

In functional operation ``scan_mode`` and ``scan_en`` are held at 0.

Syndrome link
-------------

A beat transfers on a rising edge of ``clk_dec`` at which ``syn_valid`` and
``syn_ready`` are both high. ``syn_ready`` does not depend on ``syn_valid``.
The sender must hold ``syn_bits`` and ``syn_round`` stable while ``syn_valid``
is high and ``syn_ready`` low, and must not withdraw a beat that it has
offered.

``syn_ready`` is low when any of these holds:

* the ``clk_dec`` domain is in reset (see *Resets*), or ``CTRL.ENABLE`` is 0
* a flush is in progress (``STATUS.FLUSH_BUSY``)
* 62 rounds have been accepted and not yet emitted (see *Round accounting*)
* the ingress stage still holds the previous beat

Each accepted beat is one round, except the first beat after a reset or a
flush when ``CTRL.FIRST_REF`` is 1. That beat is a reference: it only loads
the previous-round register and yields no defects, no records and no round.

The block compares ``syn_round`` of each round with the previous round's
number plus 1 (modulo 256). A mismatch sets ``STATUS.ROUND_GAP`` and is
otherwise ignored: the beat is still the next round, and its records carry the
``syn_round`` value received with it. The first beat after a reset or a flush
is not compared. A reference beat counts as the previous round for this
comparison.

Correction link
---------------

A record transfers on a rising edge of ``clk_dec`` at which ``cor_valid`` and
``cor_ready`` are both high. ``cor_valid`` does not depend on ``cor_ready``.
Once ``cor_valid`` is high, ``cor_data`` stays stable and ``cor_valid`` stays
high until the record transfers, unless the ``clk_dec`` domain is reset.

Records leave strictly in round order, and within a round in increasing
detector order. Each detector of a round gives at most one record. A round
with no corrections gives no record.

.. list-table:: Correction record
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``KIND``
     - 1 local pair with the next-row lower position, 2 local pair with the
       next-row higher position, 3 local pair with the same detector in the
       previous round, 4 matched pair, 5 boundary match, 6 forced boundary
       match. 0 and 7 are never sent.
   * - 28:21
     - ``ROUND``
     - ``syn_round`` of the round that the record belongs to
   * - 20:14
     - ``DET``
     - Detector of the record, 0 to 111
   * - 13:7
     - ``PARTNER``
     - Partner detector for kinds 1 to 4, 127 for kinds 5 and 6
   * - 6:3
     - ``BACK``
     - How many rounds the partner lies before ``ROUND``: 0 for kinds 1, 2,
       5 and 6, 1 for kind 3, 0 to 15 for kind 4
   * - 2
     - ``SIDE``
     - The boundary side from the detector's boundary-cost entry, for kinds 5
       and 6; 0 otherwise
   * - 1:0
     -
     - 0

Local pairs (kinds 1 to 3) are reported at the member in the lower row, or
for a temporal pair at the member in the later round. A matched pair (kind 4)
is reported once, at its newer member, the one that reached the matcher later.
The older member gives no record. A boundary match is reported at its defect.

Escalation
----------

An escalation event is either a forced boundary match (a defect arrives
while every open-defect slot is full) or the early aging of a round because
the residual queue is nearly full. Each event sets ``STATUS.ESC`` and adds 1 to
``ESC_COUNT``. ``esc_flag`` is ``STATUS.ESC``: it rises on the second edge
after the event at the latest and stays high until the host clears the bit.

Round accounting
----------------

A round is *accepted* when its beat transfers, and *emitted* when the last of
its records has transferred, or, for a round with no records, when the commit
stage has passed it. Once every earlier round has been emitted, a round with
no records is emitted without waiting for ``cor_ready``, so such rounds leave
the 62-round count while the link is stalled. Rounds are emitted in the order
accepted. A round is emitted only after it has aged (16 rounds later, or
earlier at a flush or an early aging), so in steady state the block holds at
least 18 rounds. The block never holds more than 62.

Register port
-------------

The port uses a four-phase handshake on ``clk_cfg``. The host drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and
holds all four until it sees ``cfg_ack`` high. The block raises ``cfg_ack``
once the access is complete, with ``cfg_rdata`` valid for a read. The host
then lowers ``cfg_req``, and the block lowers ``cfg_ack``. The host may raise
``cfg_req`` again only after it has seen ``cfg_ack`` low. An access takes
about four ``clk_cfg`` cycles plus four ``clk_dec`` cycles, and a table access
may wait longer for the table's single port. After a write, ``cfg_rdata`` is
0, except after a ``TBL_DATA`` write while ``TBL_ADDR`` is unselected, which
returns the entry as a read does. ``cfg_rdata`` is held from one acknowledge
to the next.

All registers live in the ``clk_dec`` domain. Addresses are word addresses.
A read of an address that is not listed returns 0, and a write to it has no
effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 10 68

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5A1A01\ *nn*, where *nn* is the number of open-defect slots
   * - 0x01
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE`` (reset 0), bit 1 ``FIRST_REF`` (reset 0), bit 2
       ``FLUSH``: writing 1 starts a flush, and the bit reads 1 until the
       flush completes. Writing 0 to ``FLUSH``, or writing 1 while a flush is
       in progress, has no effect. Other bits read 0. ``ENABLE`` 0 only holds
       ``syn_ready`` low, and decoding, commit and a flush go on. Write
       ``FIRST_REF`` while ``ENABLE`` is 0. A write that meets the first beat
       of an experiment may or may not apply to it.
   * - 0x02
     - ``STATUS``
     - RW1C
     - bit 0 ``ESC`` (sticky, write 1 to clear), bit 1 ``ROUND_GAP`` (sticky,
       write 1 to clear), bit 2 ``FLUSH_BUSY`` (RO), bit 3 ``IDLE`` (RO: no
       round is held). If an event sets a sticky bit in the same cycle as a
       write clears it, the bit stays set.
   * - 0x03
     - ``ROUNDS``
     - RO
     - Rounds accepted since the reset, modulo 2^32 (reference beats and flush
       padding are not counted)
   * - 0x04
     - ``RECORDS``
     - RO
     - Records transferred since the reset, modulo 2^32
   * - 0x05
     - ``ESC_COUNT``
     - RO
     - Escalation events since the reset, modulo 2^32
   * - 0x06
     - ``TBL_ADDR``
     - RW
     - bits 7:0 entry index, bit 8 table select (0 pair cost, 1 boundary
       cost). Reset 0, and unselected until written (see Resets).
   * - 0x07
     - ``TBL_DATA``
     - RW
     - A write stores ``cfg_wdata`` into the selected entry, a read returns it.
       Either access then adds 1 to the entry index (modulo 256). While
       ``TBL_ADDR`` is unselected, a write stores nothing and returns the
       entry's data as a read does.

The counters are not cleared by a flush.

Cost tables
-----------

The tables live in SRAM and are not cleared by a reset, so the host loads
both before it sets ``CTRL.ENABLE``. The pair-cost entry at index
``{dt[3:0], ds[3:0]}`` holds in bits 9:0 the cost of matching two defects
``dt`` rounds and ``ds`` lattice steps apart. The boundary-cost entry at index
``d`` holds in bits 9:0 the cost of matching detector ``d`` to the boundary,
and in bit 10 its side. Only bits 15:0 of a boundary-cost entry are stored, and
a read returns 0 in bits 31:16. The pair-cost table stores all 32 bits.
Entries 112 to 255 of the boundary-cost table are never read by the decoder.

A table access from the register port and a weight fetch meet at the table's
single port. The register port is served first, and the weight fetch waits.
Which arrivals see an entry before or after a write while decoding runs is
free. Load the tables while ``CTRL.ENABLE`` is 0 and the block is idle.

Shared resources
----------------

The residual queue has a single port, shared by compaction, the matcher's
reads, the results of traces and commit. Its arbitration decides only when
records leave, never which records leave or their order. The same holds for
the pair store, where a row write for a newly finalized round goes before a
commit read. A ``STATUS`` clear and an escalation event in the same cycle
leave the bit set, as the register map states.

Flush
-----

Writing 1 to ``CTRL.FLUSH`` starts a flush. ``syn_ready`` falls just after the
``clk_dec`` edge at which the block takes the write, and stays low until the
flush completes. A beat that transfers on that edge or earlier belongs to the
ending experiment and is flushed with it. No beat transfers during the flush,
so the first beat after it always starts the new experiment. The block
finalizes the last two rounds as if two beats without defects had followed
them, ages every open defect and emits every held round, and then clears the
previous-round register and the local rule engine. ``CTRL.FLUSH`` and
``STATUS.FLUSH_BUSY`` read 0 only after the last record has transferred. They
read 0 at most 16 + 8\ *n* ``clk_dec`` cycles after the later of the edge that
takes the write and the last record's transfer, where *n* is the number of
rounds held at that moment (at most 62, so 512 cycles). The bound allows 8
cycles in the commit stage for each held round with no record left to send.
The next beat is then the first round of a new experiment: it is compared with
zeros, or is a reference if ``CTRL.FIRST_REF`` is 1. A flush stalls while
``cor_ready`` is low. A flush started while the block is idle completes at
once, but still clears the previous-round register.

Resets
------

Each domain has its own reset pin, which is sampled by a two-stage
synchronizer on its own clock, both when it falls and when it rises. Call the
first rising edge at which the pin is sampled low edge *k*. The domain enters
reset just after edge *k* + 1, and every register of the domain takes the
reset at that moment, so ports, crossing handshakes and SRAM controls change
only just after a clock edge. ``syn_ready``, ``cor_valid`` and ``cfg_ack``
fall together with the logic behind them. A beat or record that transfers on
edge *k* + 1 or earlier was taken by logic that was not in reset, and the
reset then discards it. No transfer completes while the domain is in reset.
The domain leaves reset just after the second rising edge at which the pin is
sampled high, and ``syn_ready`` can rise one edge later.

Hold a reset pin low for at least three cycles of its clock, with the clock
running. A shorter pulse may be missed. At power-up both clocks must run while
their resets are low.

``rst_dec_n`` alone
   Clears every decoder state, the registers and counters, ``cor_valid`` and
   ``syn_ready``. The cost tables keep their contents, and no SRAM access
   starts after the domain has entered reset. ``TBL_ADDR`` returns to 0 and
   is left unselected, so ``TBL_DATA`` stores nothing until ``TBL_ADDR`` is
   written again.

   The register port keeps track of its request across a decoder reset. The
   ``clk_dec`` side takes a request at the first edge at which it is out of
   reset, idle and sees the request level. A register access is carried out
   at that edge, and a ``TBL_DATA`` access starts its table access there. A
   record that the request was taken, and a second synchronizer of the
   request level that clears it when the request falls, have no reset. A
   request that was taken before the reset is therefore not carried out again
   after it. The ``clk_dec`` side replies 0 to it once the domain has been out
   of reset for 15 ``clk_dec`` cycles, so that the reply cannot reach the port
   after the request has fallen and acknowledge the host's next request
   instead. The table gives the outcome of a request that is still
   unacknowledged when the domain enters reset, or that is raised while the
   domain is in reset. Such a request is acknowledged after the domain leaves
   reset. If the port had already sampled the reply of the access when the
   reset took effect, the acknowledge can rise while the domain is in reset,
   and ``cfg_rdata`` then holds that reply instead of 0.

   .. list-table:: Requests across a decoder reset
      :header-rows: 1
      :widths: 16 42 42

      * - Request
        - Taken before the reset took effect
        - Not taken before the reset
      * - Register read
        - ``cfg_rdata`` is 0
        - Carried out after the reset, and returns the reset value
      * - Register write
        - Applied once before the reset, which then clears the register.
          ``cfg_rdata`` is 0
        - Carried out after the reset, on the freshly reset registers
      * - ``TBL_DATA`` read
        - ``cfg_rdata`` is 0, and the entry index does not step
        - Reads pair-cost entry 0 and steps ``TBL_ADDR`` to 1
      * - ``TBL_DATA`` write
        - Stored once at the entry that ``TBL_ADDR`` selected if the table
          access reached the SRAM before the reset, and not stored
          otherwise. ``cfg_rdata`` is 0
        - Stores nothing. Reads pair-cost entry 0 into ``cfg_rdata`` and
          steps ``TBL_ADDR`` to 1

   A request that is raised while the domain is in reset is never taken
   before it, and is carried out at the first ``clk_dec`` edge after the
   domain leaves reset. No write can therefore land at an entry that
   ``TBL_ADDR`` did not select when the request was issued, and none lands
   twice. The host cannot tell from the acknowledge alone whether a request
   that met the reset was carried out. After a decoder reset, write
   ``TBL_ADDR`` again and repeat every request that was not acknowledged
   before ``rst_dec_n`` fell. Repeating a request is safe. To see whether a
   table write landed, read its entry back.

``rst_cfg_n`` alone
   Clears ``cfg_ack`` and ``cfg_rdata`` and the request level, and the block
   takes no request while the domain is in reset. Decoding goes on. The
   request's address, data and direction are held, not reset, so the
   ``clk_dec`` side always sees the fields of the request that it was given.
   A request that was in flight when the reset took effect is therefore
   carried out in full or not at all, and the host must repeat it. A
   ``TBL_DATA`` access that was carried out has stepped the entry index, so
   write ``TBL_ADDR`` again before you repeat a ``TBL_DATA`` access. After the
   reset the port waits until the ``clk_dec`` side has finished with that
   request: it takes no new request until the synchronized reply has been low
   on eight consecutive ``clk_cfg`` edges. The wait is long enough for any
   ``clk_dec`` that runs at least as fast as ``clk_cfg``. ``TBL_ADDR`` and its
   selection belong to the ``clk_dec`` domain and are kept.

Scan
----

Scan chains are inserted in layout. Seven chains run on ``clk_dec`` and one
(``scan_in[7]`` to ``scan_out[7]``) on ``clk_cfg``. In scan test both clocks
run at 25 MHz, ``scan_mode`` is 1 and ``scan_en`` selects shift.
