Integration notes
=================

``salal`` is one flat hard macro of 2,886.72 by 646.38 um in IHP SG13G2. You
place it twice on the chip, once for each stabilizer type, and both instances
use the same GDS. Its ports, records and registers are specified in
*Salal-QEC interface*.

Every figure on this page names the database that it was measured on.
``make integration-figures`` measures them on the routed database in
``build/flow`` and writes them to ``build/integration/figures.rpt``, in about
seven minutes. The figures marked "run 32" were measured on the routed
database of run 32 by ``make signoff`` itself, and those marked "sign-off,
run 32" are the figures that the sign-off command reports in that run. Run
33, the sign-off of the release 1.0 commit (e788f2b), rebuilt the same
database and gave the same sign-off figures.

Placement
---------

The block is a rectangle of about 4.5 to 1 with its long axis east to west.
In its own orientation (R0) it abuts the readout discriminator bank on its
north edge and the Pauli-frame unit on its south edge.

.. list-table:: Pins, run 32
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

The static drop figure of sign-off, run 32 (0.26%, or 3.15 mV, on the worse rail),
assumes that each net is fed where the chip's TopMetal2 straps cross its
TopMetal1 straps, at two heights.

.. list-table:: Assumed feed points, run 32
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
     - Power
     - Current per rail
     - Current per feed point
     - Source
   * - Workload
     - 31.37 mW
     - 26.14 mA
     - 0.34 mA
     - sign-off, run 32
   * - Idle, clocks running
     - 28.3 mW
     - 23.6 mA
     - 0.31 mA
     - run 32, scaled to sign-off, run 32 (see *Power*)

Two instances draw twice these currents. The drop inside the chip's own grid
adds to the block's.

Clocks
------

``clk_dec`` runs at 140 MHz (7.14 ns) and ``clk_cfg`` at 50 MHz (20 ns),
asynchronous to each other. Each has its own tree inside the block, rooted at
its pin. The tables give the arrival of the rising edge at the clock pins,
counted from the edge at the block's clock pin, midway between the early and
late arrival (without the 5% OCV derate). The port registers are the
flip-flops that capture from an input port or launch to an output port of the
functional interface.

.. list-table:: Clock insertion delay in ns, run 32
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
     - 4,555
     - 1.586
     - 1.715
     - 2.298
     - 0.712
   * - ``clk_dec``
     - slow
     - port registers
     - 445
     - 1.636
     - 1.756
     - 1.842
     - 0.206
   * - ``clk_dec``
     - slow
     - SRAMs
     - 8
     - 0.735
     - 0.938
     - 1.232
     - 0.497
   * - ``clk_dec``
     - fast
     - flip-flops
     - 4,555
     - 0.651
     - 0.754
     - 0.961
     - 0.310
   * - ``clk_dec``
     - fast
     - port registers
     - 445
     - 0.731
     - 0.779
     - 0.804
     - 0.073
   * - ``clk_dec``
     - fast
     - SRAMs
     - 8
     - 0.307
     - 0.433
     - 0.539
     - 0.232
   * - ``clk_cfg``
     - slow
     - flip-flops
     - 84
     - 0.889
     - 0.905
     - 0.931
     - 0.042
   * - ``clk_cfg``
     - slow
     - port registers
     - 77
     - 0.889
     - 0.903
     - 0.931
     - 0.042
   * - ``clk_cfg``
     - fast
     - flip-flops
     - 84
     - 0.442
     - 0.460
     - 0.481
     - 0.039
   * - ``clk_cfg``
     - fast
     - port registers
     - 77
     - 0.442
     - 0.460
     - 0.481
     - 0.039

The SRAM clocks run ahead of the flip-flops on purpose, which gains time on
every read path. To balance ``clk_dec`` with the readout bank and the
Pauli-frame unit, make the clock reach their interface registers at the mean
arrival of the block's port registers, 1.76 ns after the edge at ``clk_dec`` at
the slow corner and 0.78 ns at the fast corner. The port registers then spread
by 0.21 ns and 0.07 ns around that point. The pin columns of *Port timing*
include this insertion delay.

Port timing
-----------

The block meets the budgets below. A budget is the time left outside the
block, for the neighbour's clock-to-output and wire on an input, and for the
wire and the neighbour's setup on an output. It counts from the mean clock
arrival at the block's flip-flops, and the constraints time every input with an
sg13g2_buf_4 driver and every output with a 10 fF load. Setup and hold are
timed at both corners with 5% OCV, setup with 0.2 ns uncertainty on
``clk_dec`` and 0.6 ns on ``clk_cfg``, hold with 50 ps. The table gives the
worse corner of each, which is slow for setup and fast for hold.

.. list-table:: Port budgets and worst slack in ns, run 32
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Setup slack
     - Hold slack
   * - Syndrome link
     - ``syn_valid``, ``syn_bits``, ``syn_round``
     - ``clk_dec``
     - 2.6
     - +1.059
     - +0.115
   * - Syndrome link
     - ``syn_ready``
     - ``clk_dec``
     - 2.6
     - +2.508
     - +0.483
   * - Correction link
     - ``cor_ready``
     - ``clk_dec``
     - 2.9
     - +0.958
     - +0.138
   * - Correction link
     - ``cor_valid``, ``cor_data``, ``esc_flag``
     - ``clk_dec``
     - 2.9
     - +2.267
     - +0.176
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 10.0
     - +6.254
     - +0.132
   * - Register port
     - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 10.0
     - +6.278
     - +0.386
   * - Scan, mode shift
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_dec``
     - 16.0 (40%)
     - +20.959
     - +0.110
   * - Scan, mode shift
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 16.0 (40%)
     - +21.501
     - +0.187

The next two tables give the block's own timing at each port group, with its
parasitics and the 5% OCV derate but without clock uncertainty, so that you
can add your own. The pin columns count from the clock edge at the block's
clock pin, as the Liberty models do. The mean columns count from the mean clock
arrival at the block's flip-flops (1.715 ns slow and 0.754 ns fast for
``clk_dec``, 0.905 ns and 0.460 ns for ``clk_cfg``). A negative hold time means
that the input may change before the edge, and a negative setup time that it
may settle after the edge.

.. list-table:: Input setup and hold in ns, run 32
   :header-rows: 1

   * - Inputs
     - Corner
     - Setup, pin
     - Hold, pin
     - Setup, mean
     - Hold, mean
   * - ``syn_valid``, ``syn_bits``, ``syn_round``
     - slow
     - 1.489
     - 1.166
     - 3.204
     - -0.549
   * - 
     - fast
     - 0.508
     - 0.558
     - 1.262
     - -0.195
   * - ``cor_ready``
     - slow
     - 1.291
     - 1.133
     - 3.005
     - -0.582
   * - 
     - fast
     - 0.388
     - 0.536
     - 1.142
     - -0.218
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - slow
     - 2.178
     - 0.364
     - 3.083
     - -0.541
   * - 
     - fast
     - 0.744
     - 0.260
     - 1.204
     - -0.200
   * - ``scan_in[6:0]`` (shift)
     - slow
     - 0.908
     - 1.029
     - 2.623
     - -0.685
   * - 
     - fast
     - 0.213
     - 0.555
     - 0.967
     - -0.198
   * - ``scan_in[7]`` (shift)
     - slow
     - 0.199
     - 0.121
     - 1.104
     - -0.784
   * - 
     - fast
     - -0.064
     - 0.194
     - 0.396
     - -0.266

.. list-table:: Clock to output in ns, run 32
   :header-rows: 1

   * - Outputs
     - Corner
     - Max, pin
     - Min, pin
     - Max, mean
     - Min, mean
   * - ``syn_ready``
     - slow
     - 3.623
     - 3.124
     - 1.908
     - 1.410
   * - 
     - fast
     - 1.445
     - 1.256
     - 0.692
     - 0.503
   * - ``cor_valid``, ``cor_data``, ``esc_flag``
     - slow
     - 3.564
     - 2.190
     - 1.849
     - 0.475
   * - 
     - fast
     - 1.421
     - 0.949
     - 0.668
     - 0.195
   * - ``cfg_ack``, ``cfg_rdata``
     - slow
     - 4.090
     - 2.083
     - 3.186
     - 1.178
   * - 
     - fast
     - 1.625
     - 0.877
     - 1.165
     - 0.417
   * - ``scan_out[6:0]`` (shift)
     - slow
     - 4.640
     - 2.473
     - 2.926
     - 0.758
   * - 
     - fast
     - 1.791
     - 1.049
     - 1.038
     - 0.295
   * - ``scan_out[7]`` (shift)
     - slow
     - 2.850
     - 2.426
     - 1.946
     - 1.521
   * - 
     - fast
     - 1.166
     - 1.003
     - 0.705
     - 0.543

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
     - The cost tables. A register request that was not yet acknowledged is
       carried out after the reset, on the freshly reset registers.
   * - ``clk_cfg``, pin ``rst_cfg_n``
     - Just after edge *k* + 1
     - Just after the second rising edge at which the pin is sampled high.
       The port then takes no new request until the synchronized reply has
       been low on eight consecutive ``clk_cfg`` edges.
     - ``cfg_ack``, ``cfg_rdata`` and the request level
     - Decoding goes on. A request that was in flight is carried out in full
       or not at all, and you must repeat it.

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

A decoder reset that meets a table write can store that write twice, at its
own entry and at entry 0 of the pair-cost table, so reload the tables after
such a reset.

Power
-----

.. list-table:: Power of one instance at the typical corner (1.2 V, 25 C)
   :header-rows: 1

   * - Operating point
     - Power
     - Source
   * - Workload, the testbench's stream of 12 residual defects per round
     - 31.37 mW
     - sign-off, run 32
   * - Idle, both clocks running, no beats, after configuration
     - 28.3 mW (0.90 of the workload)
     - run 32, scaled to sign-off, run 32
   * - Idle as measured by the method below
     - 31.54 mW
     - run 32
   * - Workload as measured by the method below
     - 34.97 mW
     - run 32

The idle figure comes from a gate-level simulation of the final netlist,
untimed, with the PDK's cell and SRAM models. The simulation resets both
domains, writes 16 entries of each cost table, sets ``CTRL.ENABLE``, checks
that ``STATUS.IDLE`` and ``syn_ready`` are 1, and then records every net and
pin in a VCD over 1,000 ``clk_dec`` cycles (7.14 us), with ``clk_cfg`` at
50 MHz, no beats, ``cor_ready`` high and no register access. The timer reads
that activity, which annotates every pin, and reports power at the typical
corner with the parasitics extracted from the routed database.

The same method on the testbench's workload, recorded from the first beat to
the end of the run, reads 34.97 mW where sign-off reads 31.37 mW. Sign-off
uses its own extraction and its own workload window. The table therefore gives
the idle power scaled by the ratio of the two measurements (0.902), as well as
the measured value.

.. list-table:: Idle power by group in mW, run 32
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Flip-flops
     - 21.715
     - 0.000
     - 0.003
     - 21.718
   * - Clock tree and clock gates
     - 3.970
     - 5.845
     - 0.000
     - 9.815
   * - Logic
     - 0.000
     - 0.000
     - 0.005
     - 0.005
   * - SRAMs
     - 0.000
     - 0.000
     - 0.001
     - 0.001

Idle power is almost all clock power. Of the 4,555 ``clk_dec`` flip-flops, 972
sit behind clock gates that stay closed while no beat arrives. The other 3,583,
the 8 SRAM clock pins and the tree in front of them keep switching at 140 MHz,
and the 84 ``clk_cfg`` flip-flops at 50 MHz.

The figure has these limits:

* Delays are not simulated, so glitches are not counted, as in sign-off.
* The internal power of a flip-flop depends on the state that it holds. The
  simulation holds the state right after reset and configuration, and another
  history leaves other states.
* The SRAMs' Liberty models give no power for a clock edge while the macro is
  disabled, so the idle SRAMs count as leakage only.
* Leakage is taken at 25 C only. It was not measured at the slow corner's
  125 C, where it is far higher.
* The scaling assumes that the method reads idle and workload by the same
  ratio.

Scan
----

Every flip-flop is a scan flip-flop, and eight chains are stitched inside the
block. They do not invert, and a bit entered on ``scan_in[k]`` appears on
``scan_out[k]`` after as many rising edges of the chain's clock as the chain
has flip-flops.

.. list-table:: Chains, run 32
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_dec``
     - 651 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_dec``
     - 649
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 84

The chains hold 4,639 flip-flops. The lengths follow the placement, so take
them from the database that you receive. To shift, set ``scan_mode`` and
``scan_en`` to 1, hold both reset pins high and run both clocks at 25 MHz
(40 ns) in any phase. A full load of the longest chain takes 651 cycles,
26.04 us. ``scan_mode`` bypasses the reset synchronizers, so that the reset
pins reach the flip-flops directly, and ``scan_en`` opens every clock gate.
Neither is timed as a switching signal in either mode, so change them only
while the clocks are stopped. In functional operation hold both at 0.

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
     - The layout tool's abstract of the final database, with each layer's
       obstruction cleared around the pins on that layer (see *Keep-out*)
     - ``scripts/check_lef.py`` against the final DEF, the timer, which
       reads it under the top, and the router in a top of its own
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
differs between the corners (``clk_dec`` about 1.8 ns slow, run 32), so each corner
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
gives (``clk_dec``: 1.63 to 1.80 ns slow, 0.72 to 0.79 ns fast, run 32). A neighbour
clocked at the block's clock pin instead loses that arrival: the scan outputs
then miss setup by 0.34 ns at the slow corner, and the syndrome inputs miss
hold by 0.61 ns at the fast corner.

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

The record of run 31 gives the read-back figures and what the read-back does
not check, such as readers other than the open timer and KLayout and timing of
shift mode in the models.
