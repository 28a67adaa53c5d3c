Integration notes
=================

``salal`` is one flat hard macro of 2,886.72 by 646.38 um in IHP SG13G2. You
place it twice on the chip, once for each stabilizer type, and both instances
use the same GDS. Its ports, records and registers are specified in
*Salal-QEC interface*.

Every figure on this page names the database that it was measured on.
``make integration-figures`` measures them on the routed database in
``build/flow`` and writes them to ``build/integration/figures.rpt``, in about
seven minutes. The figures marked "run 51" were measured on the routed
database of run 51, the recorded candidate of release 1.4, and those marked
"sign-off, run 51" are the figures that the sign-off command reports on that
database at the grade named. A comparison with an earlier release cites that
release's recorded candidate: run 47 for release 1.3, run 40 for release 1.2,
run 36 for release 1.1 and run 32 for release 1.0.

Release 1.4 is laid out again from the RTL and signed off at two speed
grades, 140 MHz and 150 MHz, which differ in the period of ``clk_dec``
(see *Clocks*). Its RTL is that of release 1.3 but for one change of the
register file: after a decoder reset, the file replies to a request that it
took before the reset only once the domain has been out of reset for 15
``clk_dec`` cycles (see *Resets and start-up*). The change adds a four-bit
settle count behind a clock gate of its own. The outline, pins and supply
straps are those of release 1.3. The base layers hold 36 clusters of spare
cells, all unused (see *Spare cells and metal-only changes*), and the
hand-off carries constraints for each grade. The clock, timing and power
figures change with the new layout.

Placement
---------

The block is a rectangle of about 4.5 to 1 with its long axis east to west.
In its own orientation (R0) it abuts the readout discriminator bank on its
north edge and the Pauli-frame unit on its south edge.

.. list-table:: Pins, run 51
   :header-rows: 1

   * - Edge
     - Count
     - Pins
     - Layer
     - Closest pitch
   * - North
     - 124
     - ``syn_valid``, ``syn_ready``, ``syn_bits[111:0]`` in detector order
       from west to east, ``syn_round[7:0]``, ``clk_dec`` and ``rst_dec_n`` at
       the centre
     - Metal2
     - 10.08 um
   * - South
     - 35
     - ``cor_valid``, ``cor_ready``, ``cor_data[31:0]``, ``esc_flag``
     - Metal2
     - 3.84 um
   * - West
     - 95
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - 2.52 um
   * - East
     - 0
     -
     -
     -

The west pins form one row from south to north in the order of the table,
with the register port's pins as ``cfg_req``, ``cfg_ack``, ``cfg_we``,
``cfg_addr``, ``cfg_wdata`` and ``cfg_rdata`` and bit 0 of each bus to the
south. Their centres lie from 288.54 um (``clk_cfg``) to 556.92 um
(``scan_out[7]``) above the die's south edge, 2.52 or 2.94 um apart.

The second stabilizer type uses the same detector numbering on the patch
turned by 90 degrees, so the readout bank of that instance must present its
detectors in the block's order.

Orientation
-----------

The pin edges decide the orientation. The supply feed does not restrict it
further, because the chip's TopMetal2 straps run east to west across the whole
block (see *Supplies*) and the two feed heights lie almost symmetrically about
the block's horizontal centre line.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Orientation
     - DEF name
     - Use
   * - R0
     - N
     - Allowed. This is the orientation that the block was designed in.
   * - MY, mirrored about the vertical axis
     - FN
     - Allowed. The register port, scan and ``clk_cfg`` pins move to the east
       edge, and detector 0 lies at the east end of the north edge, so the
       readout bank of that instance must present its detectors from east to
       west. Use it where the control hub lies east of the instance.
   * - MX, mirrored about the horizontal axis
     - FS
     - Not allowed in the planned floorplan. It swaps the north and south
       edges, so the syndrome pins would face the Pauli-frame unit and the
       correction pins the readout bank. The feed heights move by 1.4 um only,
       so MX and R180 would serve a chip whose readout bank lies south of the
       instance.
   * - R180
     - S
     - Not allowed, for the same reason as MX.
   * - R90, R270 and their mirrors
     - W, E, FW, FE
     - Not allowed. The block's TopMetal1 straps would run east to west,
       parallel to the chip's TopMetal2 straps, so the two grids would never
       cross and the block would get no supply.

Keep-out
--------

Keep a placement halo of 10 um around the block, in which the chip places no
cells, so that every pin can leave on its own layer without a detour. The west
pins sit at least 2.52 um apart on Metal3 and leave westward, and the north
and south pins leave on Metal2.

The hand-off LEF closes each of Metal1 to Metal5 and TopMetal1 over the
outline with obstructions, but leaves a clearance around every pin on the
pin's own layer. An edge pin is 0.2 by 0.72 um and is cleared by the layer's
minimum spacing of 0.21 um on its three inner sides, so your router reaches it
on its own layer straight from the edge. Each supply strap is cleared by
TopMetal1's minimum spacing of 1.64 um.

Inside the outline the block uses every layer from Metal1 to TopMetal1. Signals
route on Metal2 to Metal5, the grid uses Metal1, Metal5 and TopMetal1, and the
TopMetal1 straps are the block's supply pins. The chip must not route, place
or fill anything over the block below TopMetal2. TopMetal2 is free for the
chip's own grid and for the chip's wires. The block's metal density was not
checked, so a density check of the chip that counts the block's area needs an
answer of its own.

Supplies
--------

The block's supply pins are 38 vertical TopMetal1 straps of each net, 2.2 um
wide, which run from y = 3.56 to 642.82 um in block coordinates (R0, origin at
the south-west corner of the die). ``VSS`` straps lie at x = 18.40 + 75.60 n
um and ``VDD`` straps at x = 56.20 + 75.60 n um, for n = 0 to 37, so the two
nets alternate every 37.8 um.

The static drop that sign-off reports assumes that each net is fed where the
chip's TopMetal2 straps cross its TopMetal1 straps, at two heights. With that
feed the worse rail is ``VDD`` at both grades, which drops 0.051% (0.611 mV)
at 140 MHz and 0.055% (0.654 mV) at 150 MHz (sign-off, run 51). Release 1.3
dropped 0.065%, or 0.775 mV, on the worse rail (sign-off, run 47).

.. list-table:: Assumed feed points, run 51
   :header-rows: 1

   * - Net
     - Columns (x, um)
     - Heights (y, um)
     - Feed points
   * - ``VDD``
     - 56.20 to 2,853.40, pitch 75.60
     - 160.00 and 485.00
     - 76
   * - ``VSS``
     - 18.40 to 2,815.60, pitch 75.60
     - 160.00 and 485.00
     - 76

Your TopMetal2 grid must therefore provide, for each net, an east-west strap
across the whole block width near y = 160 um and another near y = 485 um,
325 um apart. A ``VDD`` and ``VSS`` pair that straddles each height, a few
micrometres apart, matches the assumption. Drop a TopVia2 array onto every
TopMetal1 strap of the same net that the strap crosses, filling the 2.2 um
overlap, which makes 38 via arrays per strap. A denser grid only lowers the
drop. A grid that feeds fewer straps or only one height has not been checked.

.. list-table:: Supply current at the typical corner (1.2 V), one instance
   :header-rows: 1

   * - Operating point
     - Grade
     - Power
     - Current per rail
     - Current per feed point
     - Source
   * - Workload
     - 140 MHz
     - 6.582 mW
     - 5.48 mA
     - 0.072 mA
     - sign-off, run 51
   * - Workload
     - 150 MHz
     - 7.089 mW
     - 5.91 mA
     - 0.078 mA
     - sign-off, run 51
   * - Idle, clocks running
     - 140 MHz
     - 3.923 mW
     - 3.27 mA
     - 0.043 mA
     - sign-off's power check over the idle window, run 51 (see *Power*)
   * - Idle, clocks running
     - 150 MHz
     - 4.193 mW
     - 3.49 mA
     - 0.046 mA
     - sign-off's power check over the idle window, run 51 (see *Power*)

Two instances draw twice these currents. The drop inside the chip's own grid
adds to the block's.

Clocks
------

``clk_dec`` runs at the grade's frequency and ``clk_cfg`` at 50 MHz (20 ns)
in both grades, asynchronous to each other. The grades differ only in the
``clk_dec`` period of mode func and in the bound on the clock domain crossings
and the reset pins, which is one such period. Scan shift runs both clocks at
25 MHz (40 ns) in either grade.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - ``clk_dec``, mode func
     - Block constraints
     - Sign-off configuration
     - Hand-off constraints
   * - 140 MHz
     - 7.14 ns
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``signoff/salal.toml``
     - ``salal_func_*.sdc``, ``salal_shift_*.sdc``
   * - 150 MHz
     - 6.666 ns
     - ``constraints/func_150mhz.sdc``, ``constraints/shift_150mhz.sdc``
     - ``signoff/salal_150mhz.toml``
     - ``salal_150mhz_func_*.sdc``, ``salal_150mhz_shift_*.sdc``

The layout is closed at the 150 MHz constraints, so the 140 MHz grade is met
on the same layout with 0.474 ns more setup slack on the ``clk_dec`` paths of
mode func. Both grades
use the same netlist, parasitics and Liberty models (see *Hand-off views*),
and the clock tree figures below hold for both.

Each clock has its own tree inside the block, rooted at its pin. The tables
give the arrival of the rising edge at the clock pins, counted from the edge
at the block's clock pin, midway between the early and late arrival (without
the 5% OCV derate). The port registers are the flip-flops that capture from an
input port or launch to an output port of the functional interface.
``clk_dec`` has 314 of them in run 51, as in releases 1.1 to 1.3 (runs 36, 40
and 47), against 445 in run 32 (release 1.0), because the load enables of many
banks drive clock gate enables instead of flip-flop data inputs. The
flip-flop counts leave out the spare flip-flops, whose clock pins are tied
off.

.. list-table:: Clock insertion delay in ns, run 51
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk_dec``
     - slow
     - flip-flops
     - 4,563
     - 1.684
     - 1.873
     - 2.225
     - 0.542
   * - ``clk_dec``
     - slow
     - port registers
     - 314
     - 1.786
     - 1.857
     - 1.947
     - 0.161
   * - ``clk_dec``
     - slow
     - SRAMs
     - 8
     - 0.833
     - 0.869
     - 0.935
     - 0.102
   * - ``clk_dec``
     - fast
     - flip-flops
     - 4,563
     - 0.659
     - 0.759
     - 0.872
     - 0.213
   * - ``clk_dec``
     - fast
     - port registers
     - 314
     - 0.723
     - 0.751
     - 0.778
     - 0.055
   * - ``clk_dec``
     - fast
     - SRAMs
     - 8
     - 0.345
     - 0.372
     - 0.426
     - 0.081
   * - ``clk_cfg``
     - slow
     - flip-flops
     - 84
     - 1.462
     - 1.476
     - 1.510
     - 0.048
   * - ``clk_cfg``
     - slow
     - port registers
     - 77
     - 1.462
     - 1.477
     - 1.510
     - 0.048
   * - ``clk_cfg``
     - fast
     - flip-flops
     - 84
     - 0.605
     - 0.622
     - 0.636
     - 0.031
   * - ``clk_cfg``
     - fast
     - port registers
     - 77
     - 0.608
     - 0.623
     - 0.636
     - 0.028

The SRAMs are clocked about 1.0 ns ahead of the flip-flops by design (0.83 to
0.94 ns against a mean of 1.87 ns at the slow corner), because their input
hold times are long (see *Salal-QEC specification*, section *Clock plan*).

To balance ``clk_dec`` with the readout bank and the Pauli-frame unit, make
the clock reach their interface registers at the mean arrival of the block's
port registers, 1.86 ns after the edge at ``clk_dec`` at the slow corner and
0.75 ns at the fast corner (run 51). The port registers then spread by
0.161 ns and 0.055 ns around that point. The pin columns of *Port timing*
include this insertion delay.

Over all ``clk_dec`` flip-flops the spread at the slow corner is 0.542 ns
(run 51), against 0.581 ns in release 1.3 (run 47), 0.564 ns in release 1.2
(run 40), 1.106 ns in release 1.1 (run 36) and 0.712 ns in release 1.0
(run 32). The clock plan moves every gate to the centre of its registers and
drives the matcher's 33 gates from one balanced level of buffers, which keeps
the gated subtrees together.

Sign-off reports the same clock figures at both grades, because they share
the layout (sign-off, run 51). At the slow corner it places the ``clk_dec``
insertion delay at 1.864 ns, the mean arrival over the 327 flip-flops that it
takes as port registers. Its port-register skew is the largest distance of
one of them from that mean, 0.103 ns. The worst clock slew at a register pin
is 133.0 ps at the typical corner, within the limit of 150 ps. In release 1.3
the skew was 0.088 ns and the slew 107.5 ps (sign-off, run 47).

Port timing
-----------

The block meets the budgets below at both grades. A budget is the time left
outside the block, for the neighbour's clock-to-output and wire on an input,
and for the wire and the neighbour's setup on an output. The budgets are
absolute delays, the same at both grades. A budget counts from the mean clock
arrival at the block's flip-flops, and the constraints time every input with
an sg13g2_buf_4 driver and every output with a 10 fF load. Setup and hold are
timed at both corners with 5% OCV, setup with 0.2 ns uncertainty on
``clk_dec`` and 0.6 ns on ``clk_cfg``, hold with 50 ps. The slack is that of
the hand-off read-back, which times the netlist and parasitics with each
grade's hand-off constraints (see *Hand-off views*), and the table gives the
worse corner of each, which is slow for setup and fast for hold. Only the
setup slack of the ``clk_dec`` ports in mode func depends on the grade, and
it is 0.474 ns smaller at 150 MHz.

.. list-table:: Port budgets and worst slack in ns, hand-off read-back, run 51
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Setup slack, 140 MHz
     - Setup slack, 150 MHz
     - Hold slack
   * - Syndrome link
     - ``syn_valid``, ``syn_bits``, ``syn_round``
     - ``clk_dec``
     - 2.6
     - +0.936
     - +0.462
     - +0.121
   * - Syndrome link
     - ``syn_ready``
     - ``clk_dec``
     - 2.6
     - +2.910
     - +2.436
     - +0.381
   * - Correction link
     - ``cor_ready``
     - ``clk_dec``
     - 2.9
     - +1.254
     - +0.780
     - +0.151
   * - Correction link
     - ``cor_valid``, ``cor_data``, ``esc_flag``
     - ``clk_dec``
     - 2.9
     - +2.946
     - +2.472
     - +0.140
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 10.0
     - +6.715
     - +6.715
     - +0.105
   * - Register port
     - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 10.0
     - +7.378
     - +7.378
     - +0.161
   * - Scan, mode shift
     - ``scan_in``
     - ``clk_dec`` (chains 0 to 6), ``clk_cfg`` (chain 7)
     - 16.0 (40%)
     - +21.647
     - +21.647
     - +0.102
   * - Scan, mode shift
     - ``scan_out``
     - ``clk_dec`` (chains 0 to 6), ``clk_cfg`` (chain 7)
     - 16.0 (40%)
     - +21.297
     - +21.297
     - +0.213

The next two tables give the block's own timing at each port group, with its
parasitics and the 5% OCV derate but without clock uncertainty, so that you
can add your own. They do not depend on the grade. The pin columns count from
the clock edge at the block's clock pin, as the Liberty models do. The mean
columns count from the mean clock arrival at the block's flip-flops
(1.873 ns slow and 0.759 ns fast for ``clk_dec``, 1.476 ns and 0.622 ns for
``clk_cfg``, run 51). A negative hold time means that the input may change
before the edge, and a negative setup time that it may settle after the edge.

.. list-table:: Input setup and hold in ns, run 51
   :header-rows: 1

   * - Inputs
     - Corner
     - Setup, pin
     - Hold, pin
     - Setup, mean
     - Hold, mean
   * - ``syn_valid``, ``syn_bits``, ``syn_round``
     - slow
     - 1.437
     - 1.316
     - 3.311
     - -0.558
   * - 
     - fast
     - 0.560
     - 0.550
     - 1.318
     - -0.209
   * - ``cor_ready``
     - slow
     - 0.819
     - 1.253
     - 2.693
     - -0.620
   * - 
     - fast
     - 0.243
     - 0.520
     - 1.002
     - -0.239
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - slow
     - 1.136
     - 1.057
     - 2.612
     - -0.419
   * - 
     - fast
     - 0.381
     - 0.434
     - 1.003
     - -0.188
   * - ``scan_in[6:0]`` (shift)
     - slow
     - 0.186
     - 1.191
     - 2.059
     - -0.682
   * - 
     - fast
     - 0.043
     - 0.515
     - 0.802
     - -0.244
   * - ``scan_in[7]`` (shift)
     - slow
     - -0.663
     - 0.977
     - 0.813
     - -0.499
   * - 
     - fast
     - -0.317
     - 0.438
     - 0.305
     - -0.184

.. list-table:: Clock to output in ns, run 51
   :header-rows: 1

   * - Outputs
     - Corner
     - Max, pin
     - Min, pin
     - Max, mean
     - Min, mean
   * - ``syn_ready``
     - slow
     - 3.397
     - 2.974
     - 1.524
     - 1.101
   * - 
     - fast
     - 1.311
     - 1.152
     - 0.552
     - 0.393
   * - ``cor_valid``, ``cor_data``, ``esc_flag``
     - slow
     - 3.061
     - 2.251
     - 1.187
     - 0.378
   * - 
     - fast
     - 1.193
     - 0.911
     - 0.434
     - 0.152
   * - ``cfg_ack``, ``cfg_rdata``
     - slow
     - 3.571
     - 1.958
     - 2.095
     - 0.482
   * - 
     - fast
     - 1.369
     - 0.801
     - 0.747
     - 0.179
   * - ``scan_out[6:0]`` (shift)
     - slow
     - 4.470
     - 2.539
     - 2.597
     - 0.666
   * - 
     - fast
     - 1.678
     - 1.010
     - 0.919
     - 0.251
   * - ``scan_out[7]`` (shift)
     - slow
     - 2.378
     - 2.110
     - 0.902
     - 0.634
   * - 
     - fast
     - 0.957
     - 0.852
     - 0.335
     - 0.230

Use the slow-corner Liberty model for setup and the fast-corner model for
hold. The reset pins are asynchronous and pass a two-stage synchronizer on
their own clock, so they have no budget.

Resets and start-up
-------------------

Each domain has its own active-low reset pin, which a two-stage synchronizer
samples on the domain's clock, both when it falls and when it rises. Call the
first rising edge at which the pin is sampled low edge *k*.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 24 24

   * - Domain
     - Enters reset
     - Leaves reset
     - Clears
     - Keeps
   * - ``clk_dec``, pin ``rst_dec_n``
     - Just after edge *k* + 1
     - Just after the second rising edge at which the pin is sampled high.
       ``syn_ready`` can rise one edge later.
     - Every decoder state, the registers and counters, ``cor_valid`` and
       ``syn_ready``
     - The cost tables. A register request that the domain took before the
       reset is not carried out again, and is answered with ``cfg_rdata`` at
       0 once the domain has been out of reset for 15 ``clk_dec`` cycles. A
       request not yet taken is carried out after the reset, on the freshly
       reset registers.
   * - ``clk_cfg``, pin ``rst_cfg_n``
     - Just after edge *k* + 1
     - Just after the second rising edge at which the pin is sampled high.
       The port then takes no new request until the synchronized reply has
       been low on eight consecutive ``clk_cfg`` edges.
     - ``cfg_ack``, ``cfg_rdata`` and the request level
     - Decoding goes on, and ``TBL_ADDR`` and its selection are kept. A
       request that was in flight is carried out in full or not at all, and
       you must repeat it. Write ``TBL_ADDR`` again before you repeat a
       ``TBL_DATA`` access, because one that was carried out has stepped the
       entry index.

A beat or record that transfers on edge *k* + 1 or earlier is discarded by the
reset, and no transfer completes while the domain is in reset. Hold
``scan_mode`` at 0 whenever you reset the block, because it bypasses both
synchronizers.

Bring an instance up in this order:

#. Start both clocks with both reset pins low, and keep ``scan_mode`` and
   ``scan_en`` at 0.
#. Hold each reset pin low for at least three cycles of its own clock. A
   shorter pulse may be missed.
#. Release both pins. The register port takes its first request ten
   ``clk_cfg`` edges after the release at the earliest. A request raised
   earlier simply waits for ``cfg_ack``.
#. Load the pair-cost and the boundary-cost tables over the register port
   while ``CTRL.ENABLE`` is 0. The tables live in SRAM and no reset clears them.
#. Set ``CTRL.FIRST_REF`` in the instance whose first-round outcomes are
   random, and leave it clear in the other.
#. Set ``CTRL.ENABLE``. The block then raises ``syn_ready`` and takes beats.

After a decoder reset, write ``TBL_ADDR`` before the first table write, because
``TBL_DATA`` stores nothing until then. A decoder reset never stores a table
write twice or at an entry that was not selected for it. Repeat every request
that was not acknowledged before ``rst_dec_n`` fell (*Salal-QEC interface*,
section *Resets*).

Power
-----

.. list-table:: Power of one instance
   :header-rows: 1

   * - Operating point
     - Corner
     - 140 MHz
     - 150 MHz
     - Source
   * - Workload, the testbench's stream of 12 residual defects per round, at
       the grade's ``clk_dec`` period
     - typical (1.2 V, 25 C)
     - 6.582 mW, bar 7.20 mW
     - 7.089 mW, bar 7.70 mW
     - sign-off, run 51
   * - Idle, both clocks running, no beats, after configuration
     - typical (1.2 V, 25 C)
     - 3.923 mW, bar 4.50 mW
     - 4.193 mW, bar 4.80 mW
     - sign-off's power check over the grade's idle window, run 51
   * - Leakage alone
     - typical (1.2 V, 25 C)
     - 0.0084 mW
     - 0.0084 mW
     - sign-off, run 51
   * - Leakage alone
     - slow (1.08 V, 125 C)
     - 0.0388 mW
     - 0.0388 mW
     - run 51
   * - Idle as measured by the method below
     - typical (1.2 V, 25 C)
     - 3.932 mW
     -
     - run 51
   * - Workload as measured by the method below
     - typical (1.2 V, 25 C)
     - 11.088 mW
     -
     - run 51

The idle window is a stretch of the testbench's workload run, made at the
grade's period, in which both clocks run, the block is configured and
enabled, no beat arrives and no register access is under way. It lies from
135100 to 137100 ns at 140 MHz and from 124375 to 126225 ns at 150 MHz, about
280 and 278 ``clk_dec`` cycles. Sign-off's own power check counts the
activity over that window (``signoff/salal_idle.toml`` and
``signoff/salal_150mhz_idle.toml``), and ``make idle-power`` repeats it for
both grades on the routed database in ``build/flow``. The slow-corner leakage
was measured on the final netlist of run 51 in the way that
``make leakage-slow`` does it, by summing the leakage of every instance in the
slow Liberty models. The SRAMs take 0.0042 mW of it.

The workload and idle figures of run 51 lie below the bars of their grades.
Sign-off splits the power into the groups below.

.. list-table:: Power by group in mW, sign-off, run 51
   :header-rows: 1

   * - Group
     - Workload, 140 MHz
     - Workload, 150 MHz
     - Idle, 140 MHz
     - Idle, 150 MHz
   * - Flip-flops
     - 1.968
     - 2.122
     - 0.933
     - 0.998
   * - Clock tree and clock gates
     - 3.354
     - 3.590
     - 2.985
     - 3.191
   * - Logic
     - 0.411
     - 0.446
     - 0.004
     - 0.004
   * - SRAMs
     - 0.848
     - 0.932
     - 0.001
     - 0.001
   * - Total
     - 6.582
     - 7.089
     - 3.923
     - 4.193

The groups are sign-off's own split (sequential, clock, combinational and
macro power). The shared tree above the gates draws 0.606 mW at 140 MHz and
0.646 mW at 150 MHz, the same at the workload as in idle, since no gate stops
it. The rest of the clock group goes to the gates and the subtrees behind
them. Most of the flip-flop power is drawn at the clock pins, 1.676 mW at the
workload and 0.911 mW in idle at 140 MHz, and 1.805 mW and 0.974 mW at
150 MHz (``make power-by-unit``, run 51).

In release 1.3 (run 47, 140 MHz), sign-off read 6.780 mW at the workload and
4.106 mW in idle. Its clock group then drew 3.554 mW at the workload, of which
1.044 mW went to the shared tree.

The block has 182 clock gates, and 4,413 of the 4,563 ``clk_dec`` flip-flops
and 73 of the 84 ``clk_cfg`` flip-flops sit behind them (run 51). Each gate
closes while its bank does not load. In idle the clock power that is left
goes to the tree ahead of the gates, the gates themselves and the flip-flops
without a gate (150 on ``clk_dec`` and 11 on ``clk_cfg``). The eight SRAM
clock pins keep toggling as well, but count no power (see the limits below).

As a cross-check, ``make integration-figures`` measures power by a method of
its own at 140 MHz, from a gate-level simulation of the final netlist,
untimed, with the PDK's cell and SRAM models. The simulation resets both
domains, writes 16 entries of each cost table, sets ``CTRL.ENABLE``, checks
that ``STATUS.IDLE`` and ``syn_ready`` are 1, and then records every net and
pin in a VCD over 1,000 ``clk_dec`` cycles (7.14 us), with ``clk_cfg`` at
50 MHz, no beats, ``cor_ready`` high and no register access. The timer reads
that activity, which annotates every pin, and reports power at the typical
corner with the parasitics extracted from the routed database. The same
method on the testbench's workload, recorded from the first beat to the end
of the run, reads 11.088 mW (run 51). Sign-off uses its own extraction and its
own workload window. At 140 MHz the idle figures of the two methods agree
(3.932 mW against sign-off's 3.923 mW, run 51), while the workload reads
11.088 mW by this method against sign-off's 6.582 mW. Release 1.3 showed the
same pattern (4.113 mW against 4.106 mW in idle and 11.300 mW against
6.780 mW at the workload, run 47).

.. list-table:: Idle power by group in mW, the method above, run 51
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Flip-flops
     - 0.929
     - 0.000
     - 0.003
     - 0.932
   * - Clock tree and clock gates
     - 1.552
     - 1.443
     - 0.001
     - 2.996
   * - Logic
     - 0.000
     - 0.000
     - 0.004
     - 0.004
   * - SRAMs
     - 0.000
     - 0.000
     - 0.001
     - 0.001

The figures have these limits:

* Both simulations run without cell delays, so glitch power is not counted.
* The internal power of a flip-flop depends on the state that it holds. Each
  idle figure holds the state that its own simulation left, and another
  history leaves other states.
* The SRAMs' Liberty models give no power for a clock edge while the macro is
  disabled, so the idle SRAMs count as leakage only.
* The clock-pin share of the flip-flop power is an estimate, the Liberty
  clock-pin energy at a 0.1 ns slew times each pin's toggle rate.

Scan
----

Every flip-flop is a scan flip-flop, and eight chains are stitched inside the
block. They do not invert, and a bit entered on ``scan_in[k]`` appears on
``scan_out[k]`` after as many rising edges of the chain's clock as the chain
has flip-flops.

.. list-table:: Chains, run 51
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_dec``
     - 652 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_dec``
     - 651
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 84

The chains hold 4,647 flip-flops, every one but the spares, which are on no
chain. The lengths follow the placement, so take them from the database that
you receive. To shift, set ``scan_mode`` and ``scan_en`` to 1, hold both reset
pins high and run both clocks at 25 MHz (40 ns) in any phase, at either
grade. A full load of the longest chain takes 652 cycles, 26.08 us.
``scan_mode`` bypasses the reset synchronizers, so that the reset pins reach
the flip-flops directly, and ``scan_en`` opens every clock gate. Neither is
timed as a switching signal in either mode, so change them only while the
clocks are stopped. In functional operation hold both at 0.

Memory test
-----------

Each SRAM macro sits behind a wrapper that ties its BIST port off.
``A_BIST_EN`` and ``A_BIST_CLK`` are 0, as are the BIST enables, address,
data and mask. The wrapper also ties ``A_BM`` high, so every write stores the
whole word, and ``A_DLY`` high. The macros are therefore reachable only
through the block's own logic, and no scan chain reaches them.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - How the chip can test it
   * - ``u_paircost``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Written and read in full over the register port (``TBL_ADDR`` bit 8 = 0
       and ``TBL_DATA``), so a march test over the port covers it
   * - ``u_bndcost``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - The same with ``TBL_ADDR`` bit 8 = 1, for bits 15:0 of all 256 entries
   * - ``u_pmask0`` to ``u_pmask3``, ``u_rqueue``, ``u_backptr``
     - RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist,
       RM_IHPSG13_1P_256x64_c2_bm_bist
     - Only through decoding, where a known beat stream must give its known
       records

A chip-level memory BIST controller cannot reach any of the eight macros. Plan
the production test of the two cost tables as register-port accesses with the
block idle and ``CTRL.ENABLE`` at 0, and cover the other six macros with a
functional test of directed beat streams.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the routed
database, and ``make handoff-readback`` reads each one back in the program that
takes it. The block is signed off at two speed grades, 140 MHz and 150 MHz,
from one layout. The constraints are written for each grade, and every other
view serves both. Set ``HANDOFF_RUN`` to name the run in the headers of the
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
     - The layout tool's abstract of the final database, with each layer's
       obstruction cleared around the pins on that layer (see *Keep-out*)
     - ``scripts/check_lef.py`` against the final DEF, the timer, which
       reads it under the top, the router in a top of its own, and the
       comparison of every pin with release 1.3's
   * - ``salal_slow.lib``, ``salal_fast.lib``,
       ``salal_shift_slow.lib``, ``salal_shift_fast.lib``
     - Timing models of the routed block, one mode and corner a session,
       from the corner's own parasitics and the mode's constraints of the
       150 MHz grade without driving cells, with the die area as cell area
     - ``scripts/check_liberty.py``, and the timer in a top of its own, which
       times each scan port of the shift models against its chain's clock
   * - ``salal.v``, ``salal_slow.spef``, ``salal_fast.spef``
     - Copies of the final netlist and of each corner's parasitics
     - The timer, with the constraints below
   * - ``salal_func_slow.sdc`` to ``salal_shift_fast.sdc`` (140 MHz),
       ``salal_150mhz_func_slow.sdc`` to ``salal_150mhz_shift_fast.sdc``
       (150 MHz)
     - Written by the timer from the routed database with the grade's
       constraints, each port delay given as a number
     - The timer on the netlist and parasitics above must give every worst
       slack of the grade's constraints on the routed database

The 140 MHz grade keeps the file names of release 1.3, and the 150 MHz grade
adds its name. The grades differ in the ``clk_dec`` period of mode func and in
the bound on the clock domain crossings and the reset pins, which is one such
period in both modes. Use the files of the grade that your chip runs at.

.. list-table:: Constraints by grade
   :header-rows: 1

   * - Grade
     - ``clk_dec`` in mode func
     - Slow corner
     - Fast corner
   * - 140 MHz
     - 7.14 ns
     - ``salal_func_slow.sdc``, ``salal_shift_slow.sdc``
     - ``salal_func_fast.sdc``, ``salal_shift_fast.sdc``
   * - 150 MHz
     - 6.666 ns
     - ``salal_150mhz_func_slow.sdc``, ``salal_150mhz_shift_slow.sdc``
     - ``salal_150mhz_func_fast.sdc``, ``salal_150mhz_shift_fast.sdc``

The constraints need no file of their own machine. Each port delay is its
budget plus the clock arrival at the register that the project's constraints
take as the mean, late for ``-max`` and early for ``-min``. That arrival
differs between the corners (``clk_dec`` about 1.9 ns slow, run 51), so each
corner has its own file. Use the slow files with the slow model and SPEF, and
the fast files with the fast ones.

Each model describes one mode at one corner, as the table below gives. Every
model holds the cell ``salal`` in a library named after its file, so load only
one model of the block for each corner of a timing session. At the top, set
the clocks and the scan controls of the mode as the block's constraints do.
The models were written with the constraints of the 150 MHz grade, which the
layout closes, and the first line of each model names its constraints file. A
model's arcs do not depend on the clock period, so the same models serve the
140 MHz grade.

.. list-table:: Timing models
   :header-rows: 1

   * - Mode
     - Slow corner (setup)
     - Fast corner (hold)
     - Clock periods
     - Set at the top
   * - func
     - ``salal_slow.lib``
     - ``salal_fast.lib``
     - ``clk_dec`` 7.14 ns (140 MHz) or 6.666 ns (150 MHz), ``clk_cfg``
       20 ns
     - ``scan_mode`` and ``scan_en`` at 0
   * - shift
     - ``salal_shift_slow.lib``
     - ``salal_shift_fast.lib``
     - ``clk_dec`` and ``clk_cfg`` 40 ns
     - ``scan_mode`` and ``scan_en`` at 1, ``rst_dec_n`` and ``rst_cfg_n``
       held high

Each model was written with ``scan_mode`` and ``scan_en`` held by case
analysis, so neither has checks in any model, and neither is timed as a
switching signal (see *Scan*). The scan ports have setup, hold and
clock-to-output arcs in every model, against ``clk_dec`` for chains 0 to 6 and
``clk_cfg`` for chain 7. The reset pins have setup but no hold, because hold
from an asynchronous reset is a false path. In mode shift the reset pins
bypass their synchronizers and reach the flip-flops directly, so their setup
is larger in the shift models than in the func models.

The models' setup, hold and clock-to-output arcs count from the block's clock
pins, and include the clock tree inside the block. Time the block with
propagated clocks. The budgets assume that the neighbours launch and capture on
the block's mean register arrival, which the header of each constraints file
gives (``clk_dec``: 1.78 to 1.97 ns slow, 0.72 to 0.80 ns fast, run 51). A
neighbour clocked at the block's clock pin instead loses that arrival: the scan
outputs then miss setup at the slow corner by 0.19 ns at 140 MHz and by
0.48 ns at 150 MHz, and the syndrome inputs miss hold by 0.61 ns at the fast
corner (run 51).

``make handoff-pin-access`` reads the LEF as your router would. It places the
block in a top with a margin of 48 um to the east and west and 52.92 um to
the north and south, puts a port on the top's edge for each of the 254 signal pins, and routes one net
from each port to its pin. It passes when the router leaves no marker and the
wires join every port to its pin. ``make test-handoff-pin-access`` shows it
failing on a LEF whose obstruction covers ``cfg_ack``. Note that the router
also routes a LEF that closes the edge pins with no marker, since its wires
run into a pin under an obstruction that ends on the outline. Such a LEF is
refused by ``scripts/check_lef.py``, which wants every pin at least its
layer's minimum spacing away from the obstruction of its layer.

``make handoff-readback`` reads back the constraints of both grades, and times
the func models in a top at the ``clk_dec`` period of each grade. A missing
file of either grade fails it.

The outline and the pins of release 1.3 are kept. ``make pin-compare`` compares
the outline and the name, layer and rectangles of every pin of the LEF with
those of release 1.3's LEF, which ``tests/handoff/release_1_3_pins.txt``
lists, and prints each difference. ``make test-pin-compare`` shows it failing
on a LEF with ``cfg_ack`` shifted along its edge and ``esc_flag`` on another
layer.

The record of run 31 gives the read-back figures and what the read-back does
not check, such as readers other than the open timer and KLayout.

Spare cells and metal-only changes
----------------------------------

The block's base layers hold 36 clusters of spare cells, 684 cells in all, so
that a functional change found after the base masks are made needs new metal
and via masks only. Release 1.4 is a new base, and every cluster in it is
unused. Each cluster holds three inverters, two NAND2, two NOR2, an AND-OR, an
AND-OR-invert, an XOR2, a MUX2, a buffer and two scan flip-flops with reset,
with its own tie cells, all named ``spare_NN_*``. The clusters sit where the
registers are, and every register has a complete cluster within 150 um, the
farthest at 145.6 um (run 51, ``make spare-check``). *Salal-QEC
specification*, section *Spare cells*, gives the mix, the ties and the
lattice. The GDS and the DEF show the clusters, and the netlist carries them
with their inputs tied and their outputs open.

A change uses them as release 1.3 did on its own base:

#. Synthesize the new RTL and list the registers that the new or changed
   registers reach (``make eco-cones``), to find the points where the new logic
   joins the old.
#. Write the patch as rewiring of spare pins in a copy of
   ``flow/metal_eco.tcl``, choosing cells from the nearest clusters. A spare
   flip-flop gets its clock from the nearest leaf net of its domain, and its
   reset from the domain's reset net or from its cluster's tie high cell.
#. Route only the changed nets, check that no cell of the base moved
   (``make eco-report``), and prove the patched netlist equal to the new RTL
   (``make equivalence-final``).

Release 1.3 used 19 spares of clusters 05 and 14 of its base, about 125 um
from the register file: two AND-OR, two AND-OR-invert, five inverters, two
MUX2, four NOR2 and four scan flip-flops, whose clocks came from ``clk_dec``
leaves. That left 290 registers of the east end around the register file more
than 150 um from an unused cluster, the farthest 227 um (run 47,
``make spare-check SPARE_CHECK_ARGS=--unused``). In release 1.4 no spare is
used, so every register, those of the register file included, again has a
complete unused cluster within 150 um.

The same change also rewired the ``clk_dec`` tree of release 1.3, in metal
only: the branch buffer ``clkbuf_8_6__f_clk_dec``, which clocked the decoder
reset synchronizer and six other port registers, took its input from ahead of
the chain buffer ``clkbuf_7_5_0_clk_dec`` that the tree builder had put in
front of it. That buffer stayed in place with its input on the tree and no
load.

.. list-table:: Metal-only change of release 1.3 against its base
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Spare cells used
     - 19, of clusters 05 and 14
     - ``make eco-report``, run 47
   * - Clusters left unused
     - 37 of 39
     - ``make spare-check``, run 47
   * - Nets
     - 19 new, 24 with new pins, none removed
     - ``make eco-report``, run 47
   * - Nets rerouted
     - 43
     - sign-off, run 47
   * - Cells added, removed, resized or moved
     - 0
     - sign-off, run 47
   * - Frozen check against the base (ports, placement, base layers, pins, pin
       order, outline)
     - 6 of 6 items passed, 0 changes
     - sign-off, run 47
   * - Port-register skew, ``clk_dec``, slow corner
     - 0.164 ns on the base, 0.088 ns after the change
     - sign-off, run 42 (base) and run 47

After a metal-only change, take the new GDS, netlist, SPEF, timing models and
constraints, and rerun at the top:

* DRC, LVS and the antenna check of the full chip, since every metal and via
  layer may have changed.
* Static timing of every mode and corner with the new models, since a
  rerouted net or a new register changes the block's internal paths, and may
  change its port arcs.
* Equivalence or simulation of the top with the new netlist, and the scan
  patterns, since spare flip-flops are not on any chain.
* The power grid check, if the change added switching logic of note.

The LEF, the pin positions, the outline and the supply straps do not change,
so the floorplan and the top's routing to the block's pins stand.
