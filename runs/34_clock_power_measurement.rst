Run 34: where the clock power of release 1.0 goes
=================================================

Release 1.0 takes 31.37 mW in the workload run and 31.46 mW when it is idle, against targets of 18.0 mW and
8.0 mW. Almost all of it follows the clock: the flip-flops' clock pins take 20.0 mW and the clock tree 9.7 mW,
while the logic takes 0.5 mW, the SRAMs 0.85 mW and leakage 0.009 mW. Only 972 of the 4,688 register bits of
the RTL sit behind one of the 48 clock gates of the RTL (49 in the netlist), and the other banks load a new
value in about 2% of the clk_dec cycles of the workload run and in none of the idle ones. This record gives
the measurements that the choice of further clock gates can start from.

Every figure comes from the routed database of release 1.0 (commit e788f2b, rebuilt from a clean checkout).
Its sources and sign-off configuration differ from this record's commit only by the idle configuration and the
scripts named below. Sign-off's power check ran on a copy of its flow results, once for the workload run and
once for the idle window.

Commands
--------

::

    signoff run signoff/salal.toml --only power --out build/signoff/workload
    signoff run signoff/salal_idle.toml --only power --out build/signoff/idle
    make power-by-unit POWER_DIR=build/signoff/workload/power
    make power-by-unit POWER_DIR=build/signoff/idle/power
    make bank-activity
    make leakage-slow
    make gate-savings GATE_WORKLOAD_UNITS=build/checks/power_by_unit/workload
    make test-power-by-unit POWER_DIR=build/signoff/workload/power
    make test-bank-activity test-leakage-slow
    make test-gate-savings GATE_WORKLOAD_UNITS=build/checks/power_by_unit/workload

``scripts/power_by_unit.py`` reads sign-off's ``power/instances.tsv`` and the final netlist. It places each
cell in a unit by its name, a clock buffer by the units of the clock pins below it, and a cell without a
hierarchical name (buffers from repair, ``_NNNN_`` cells) by the unit of its output net, else of its loads,
else of its drivers. Every cell found a unit. The script fails when the cells left over take more than 0.5% of
the power, when the table and sign-off's ``power_mw`` differ by more than 0.1%, when a cell of the table is
missing from the netlist or the other way round, or on a line that it cannot read. ``test-power-by-unit`` shows
it failing on a table cut in its last line and on one short of 1,000 cells. ``test-bank-activity``,
``test-leakage-slow`` and ``test-gate-savings`` show the other three scripts failing on a simulator log short
of 100 bank counts, on a netlist cut in half and on a bank list without the marker FIFO.

Power by unit
-------------

The figures are in mW. The clock tree of a unit holds its gates, the buffers below them, the leaf buffers in
proportion to the unit's clock pins on each, and the buffers above the leaves that feed that unit alone. The
other buffers above the leaves form the shared tree. At the workload the leaf buffers take 6.68 mW, the buffers
above them 2.90 mW and the 49 clock gates 0.10 mW.

=================== ===== ========== ========== ========== ===== ==== ======== =====
Unit                Flops Flip-flops Clock pins Clock tree Logic SRAM Workload  Idle
=================== ===== ========== ========== ========== ===== ==== ======== =====
marker FIFO           839       4.60       4.55       1.45  0.03 0.00     6.08  6.52
commit                525       3.02       2.98       1.02  0.06 0.00     4.10  4.18
matcher               431       0.72       0.71       1.01  0.03 0.00     1.76  1.79
sequencer             275       1.48       1.47       0.46  0.01 0.00     1.95  2.12
queue control         238       1.30       1.27       0.40  0.06 0.00     1.76  1.83
step log               97       0.56       0.55       0.17  0.00 0.00     0.73  0.75
weight fetch          423       2.31       2.27       0.75  0.12 0.00     3.18  3.31
back end glue           2       0.01       0.01       0.00  0.05 0.00     0.06  0.02
pair store            295       1.72       1.70       0.54  0.02 0.00     2.28  2.32
engine                478       0.18       0.17       0.10  0.01 0.00     0.29  0.27
ingress               269       0.25       0.24       0.09  0.01 0.00     0.35  0.36
compactor             135       0.79       0.78       0.28  0.05 0.00     1.12  1.10
register file         182       1.05       1.03       0.33  0.01 0.00     1.39  1.43
register port          82       0.17       0.17       0.14  0.01 0.00     0.33  0.32
reset synchronizers     4       0.02       0.02       0.00  0.00 0.00     0.02  0.02
SRAM u_pmask0          65       0.38       0.38       0.11  0.00 0.01     0.50  0.50
SRAM u_pmask1          57       0.34       0.34       0.10  0.00 0.01     0.45  0.44
SRAM u_pmask2          57       0.34       0.34       0.11  0.00 0.01     0.46  0.45
SRAM u_pmask3          57       0.34       0.34       0.12  0.00 0.01     0.47  0.47
SRAM u_rqueue          29       0.17       0.16       0.06  0.02 0.65     0.90  0.24
SRAM u_paircost        33       0.19       0.19       0.06  0.01 0.15     0.41  0.26
SRAM u_bndcost         17       0.10       0.09       0.04  0.01 0.03     0.17  0.14
SRAM u_backptr         49       0.27       0.27       0.10  0.00 0.00     0.37  0.39
clock tree (shared)     0       0.00       0.00       2.25  0.00 0.00     2.25  2.24
total                4639      20.33      20.02       9.68  0.52 0.85    31.37 31.46
=================== ===== ========== ========== ========== ===== ==== ======== =====

The columns add up to sign-off's own split (sequential 20.325, clock 9.681, combinational 0.516, macro
0.849 mW at the workload). The flops of an SRAM wrapper are its read-data register and its read flag. The
table of ``instances.tsv`` gives one power for each cell, so the clock-pin column is an estimate: the CLK pin's
internal energy from the typical Liberty at a 0.1 ns slew, over the functional states, times the pin's toggle
rate from sign-off's activity. The timer charges the energy of a rise and a fall at each clock transition, and
a lone ``sg13g2_sdfrbpq_1`` in the open timer with still data took 6.12 uW at 140 MHz, against 6.0 uW in
``instances.tsv`` for flops that never load, so the estimate follows the timer's own convention.

The idle window
---------------

The workload run ends with a flush, a last state check and then the testbench's closing wait of 300 falling
clk_dec edges before three closing register reads. A counter bound into ``salal`` in the simulator (part of
``bank-activity``) prints the span after the last record in which no register access is under way::

    bank_activity: last beat at 128552.130 ns, last record at 133607.250 ns, first register access after it at 133703.300 ns
    bank_activity: longest span without register access after the last record from 134993.300 to 137163.300 ns

Note that the first register access after the last record is that of the state check, 96 ns after it, so the
idle stretch starts when the check's last read ends. ``signoff/salal_idle.toml`` includes ``signoff/salal.toml``
and adds only ``from_ns = 135100`` and ``to_ns = 137100`` to ``[power]``, which leaves 15 clk_dec cycles after
the last read and 9 before the closing reads (280 cycles). ``signoff validate`` accepted it, and sign-off
reported ``activity is counted from 135100 to 137100 ns of the run's 137759``. Over those 280 cycles no register
bank of the RTL loads a value, and both clocks run with the block configured and enabled.

Leakage
-------

``make leakage-slow`` reads the slow Liberty (1.08 V, 125 C) of the cells and the four SRAMs with the final
netlist in OpenROAD, and sums each instance's leakage. The sum equals ``report_power``'s total.

============================== ============ ============
Corner                         Total mW     SRAMs mW
============================== ============ ============
typical, sign-off              0.0088       0.0006
slow, 1.08 V and 125 C         0.0401       0.0042
============================== ============ ============

By unit at the slow corner the matcher leaks most (0.0061 mW), then the marker FIFO (0.0036 mW) and commit
(0.0028 mW), while the clock tree and the cells without a unit in their name leak 0.0097 mW. The typical
figures are the leakage column of sign-off's ``instances.tsv`` at the workload. Leakage is under 0.3% of either
target.

Register-bank load fractions
----------------------------

``make bank-activity`` lists every register of the RTL through Yosys (``proc; flatten``), one bank for each
register variable and for each entry of a register array, and binds a counter into ``salal`` that compares
every bank at each falling edge of its clock with its value one cycle earlier. It runs the locked testbench's
workload run. ``build/checks/bank_activity/banks.csv`` gives for each of the 878 banks its unit, bit count,
clock, the gate that already clocks it, the load count and fraction over the run after reset (19,278 clk_dec
and 6,880 clk_cfg cycles) and over the idle window, and the text of the branch that assigns it where the script
could read it. Twelve banks are on clk_cfg.

========================= ===== ========== ================ =========
RTL unit                   Bits      Gated         Workload      Idle
========================= ===== ========== ================ =========
u_back/u_marker_fifo        839          0           0.0010         0
u_back/u_commit             525          0           0.0277         0
u_engine                    478        448           0.0022         0
u_back/u_matcher            431        300           0.0014         0
u_back/u_weight_fetch       423          0           0.0464         0
u_pair_store                295          0           0.0096         0
u_back/u_sequencer          280          0           0.0080         0
u_ingress                   269        224           0.0084         0
u_back/u_rqueue_ctrl        238          0           0.0774         0
u_regs                      182          0           0.0452         0
u_compactor                 135          0           0.0963         0
u_back/u_step_log            97          0           0.0028         0
u_cfg_port                   82          0           0.0324         0
SRAM wrappers               408          0 0.0026 to 0.1970         0
reset synchronizers, glue     6          0           0.0001         0
total                      4688        972           0.0217         0
========================= ===== ========== ================ =========

The load fractions of a unit are weighted by bits, and the gated bits are those behind a clock gate today. The
busiest banks of four bits or more are the residual queue's address register
(``u_back.u_rqueue_ctrl.addr_reg``, 0.393), the weight fetch's pair slot stage (0.297) and its in-flight count
(0.234), and the queue's write data and read data (0.199 each). Of the 4,688 register bits of the RTL, the
netlist holds 4,639 as flip-flops.

Clock gate candidates
---------------------

``make gate-savings`` takes each bank of four or more bits on an ungated clock (280 banks, 3,551 bits) and
estimates its saving as (1 - load fraction) times the power of its flops and its share of the leaf buffers that
drive them, less one ``sg13g2_slgcp_1`` at the mean power of the 49 gates today (2.13 uW at the workload, 2.08 uW
at idle). The ranking by the saving at the workload starts as follows, and the full list is in
``build/checks/gate_savings/ranked.txt``.

==== ======================================= ===== ======== ======== ========
Rank Bank                                    Bits  Load     Saves at Saves at
                                                            workload idle
                                                            (mW)     (mW)
==== ======================================= ===== ======== ======== ========
1    u_back.u_commit.codes                   224   0.0083   1.678    1.695
2    u_back.u_commit.pending_mask            112   0.0249   0.832    0.853
3    u_compactor.mask                        112   0.1079   0.761    0.864
4    u_back.u_matcher.pair_weight            50    0.0025   0.535    0.580
5    u_pair_store.macros[3].din_reg          64    0.0083   0.478    0.491
6    u_back.u_step_log.din_reg               64    0.0018   0.474    0.482
7    u_pair_store.macros[2].din_reg          64    0.0083   0.474    0.487
8    u_pmask0.read_data                      64    0.0082   0.473    0.485
9    u_pair_store.macros[0].din_reg          64    0.0083   0.472    0.485
10   u_pair_store.macros[1].din_reg          64    0.0083   0.470    0.484
11   u_back.u_matcher.log_word_reg           48    0.0018   0.462    0.471
12   u_pmask1.read_data                      64    0.0083   0.423    0.427
13   u_pmask3.read_data                      64    0.0082   0.422    0.426
14   u_pmask2.read_data                      64    0.0083   0.420    0.425
15   u_backptr.read_data                     64    0.0025   0.345    0.366
16   u_back.u_weight_fetch.weight_reg        50    0.0373   0.317    0.377
==== ======================================= ===== ======== ======== ========

================ ===== ===== ============ ============
Unit             Banks Bits  Saves at     Saves at
                             workload mW  idle mW
================ ===== ===== ============ ============
marker FIFO        129   839        5.617        6.099
commit              14   507        3.592        3.822
weight fetch        40   392        2.526        2.891
pair store           8   280        2.042        2.124
sequencer           39   263        1.701        1.890
queue control        9   219        1.388        1.643
matcher              6   129        1.267        1.341
register file        6   169        1.174        1.278
compactor            4   131        0.879        1.003
step log             5    88        0.630        0.655
SRAM wrappers        8   400        2.547        2.700
ingress              5    34        0.212        0.248
register port        3    72        0.189        0.198
engine               4    28        0.173        0.205
================ ===== ===== ============ ============

The marker FIFO's figure is spread over its 128 entries of 6 or 7 bits and its pointer, so it needs one gate
for each entry. With every candidate gated the block would come to the following.

=============================== ========= =========
mW                              Workload  Idle
=============================== ========= =========
Power today                     31.371    31.460
Saving                          23.936    26.097
Left: flip-flops                1.486     0.948
Left: clock tree                3.988     3.828
Left: 280 new gates             0.597     0.581
Left: logic                     0.516     0.005
Left: SRAMs                     0.849     0.001
Power after                     7.435     5.363
Target                          18.0      8.0
=============================== ========= =========

The remaining clock tree is the part above the leaf buffers and the gated leaves that exist today. Taken in
the order of their own saving, the best 39 candidates bring the workload to 17.94 mW, and the idle target needs
the best 211 (7.96 mW). The idle target is therefore the one that decides how far the gating must reach.

Gates of the RTL change
-----------------------

The estimate above asks for nearly every candidate, so the RTL change gates each bank of the ranking that
has a load condition of its own, with that condition as the gate's enable, and leaves free only the
registers that move in most cycles or hold three bits or fewer. It adds 132 gates to the 49 of the RTL
(181 in all, two of them on clk_cfg), which puts 4,408 of the 4,555 clk_dec flip-flops and 73 of the 84
clk_cfg flip-flops behind a gate.

================ ===== ================= =============================================================
Unit             Gates Gated / free      Enables
================ ===== ================= =============================================================
marker FIFO         65 839 / 0           one gate an entry (a marker written there, or a defect counted
                                         into it), and the write pointer on a marker
commit               9 517 / 8           row and round number, pending mask, entry buffer, record,
                                         counts, head, read pointer, commit pointer, row request
weight fetch        12 388 / 35          queue pointers and entries, boundaries, entry control, table
                                         request and reply, weights, ready and in-flight flags, the
                                         cost memories' address and data
sequencer            8 271 / 4           one gate a slot on an arrival into it, arrival or finish,
                                         round control, trace state
pair store           8 280 / 15          each macro's address (write or read start) and write data
queue control        5 219 / 19          staging, issue, result pushes, write data, address
register file        6 170 / 12          reply, table access, table address, three event counters
register port        2 73 / 9            reply data, request launch (clk_cfg)
compactor            2 119 / 16          job on a load, mask on a load or a step with work left
matcher              2 429 / 2           step and weights on a load, log on an update (300 cost
                                         registers behind the 31 gates that exist)
step log             4 88 / 9            read request, write, address, read flag
SRAM wrappers        8 356 / 8           read data on the read flag of the cycle before
engine               1 478 / 0           round tags on a take or a clear (448 behind the 16 row gates)
ingress              0 254 / 15          first, last and next-sequence registers join the two gates
                                         that exist, which have the same enables
================ ===== ================= =============================================================

The 147 clk_dec flip-flops left free are state machines, handshakes, pipeline stages, the SRAMs' read flags
and enables, the compactor's output stage (whose load is high in idle cycles too), and the two reset
synchronizers, which stay on the free clock. No larger gate over the back half is added, since with these
gates the estimate for idle is already under its target. Seven of the eight SRAMs are enabled only for a
write or a read whose data are used. The pair-cost memory is not: in the workload run 2,678 of its 3,467
reads are dropped because a forced take of the next defect clears them before the data arrive, and which
reads will be dropped is not known when they are issued. It stays as it is, at about 0.15 mW of SRAM power.

What these figures leave out
----------------------------

* The load fraction counts the cycles in which a bank's value changes. A gate must open whenever the RTL's
  enable is high, and an enable can be high while the value stays, so each saving is an upper bound. For banks
  whose text reads "every cycle" a gate needs a new enable.
* A new gate's enable logic and the tree's rebuilding around the new gates are not estimated. A leaf buffer
  whose pins are all gated still drives the gates.
* The savings of the flops are their whole power times (1 - load fraction), although under 2% of it is not
  clock-pin power.
* Glitch power is left out by sign-off, and the clock-pin column rests on Liberty at one slew.
* The power runs used sign-off's default core count, and the rest of this run ran on 4 threads.
* The whole release sign-off from the clean checkout ran on the same flow results at the same time. Its
  ``power/instances.tsv`` is byte for byte the one of the workload run above (31.371 mW).
