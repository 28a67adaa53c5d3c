Integration notes
=================

``salal`` is one flat hard macro of 2,886.72 by 646.38 um in IHP SG13G2. You
place it twice on the chip, once for each stabilizer type, and both instances
use the same GDS. Its ports, records and registers are specified in
*Salal-QEC interface*.

Every figure on this page names the database that it was measured on.
``make integration-figures`` measures them on the routed database in
``build/flow`` and writes them to ``build/integration/figures.rpt``, in about
seven minutes. The figures marked "run 47" were measured on the routed
database of run 47, the recorded candidate of release 1.3, and those marked
"sign-off, run 47" are the figures that the sign-off command reports on that
database. A comparison with an earlier release cites that release's recorded
candidate: run 40 for release 1.2, run 36 for release 1.1 and run 32 for
release 1.0.

Release 1.3 keeps the RTL of release 1.2 but for one change of the register
file, which adds four registers and is made in metal only, on spare cells. The
outline, pins, macros and supply straps are those of release 1.2. The base
layers add 39 clusters of spare cells and equal groups of ``sg13g2_buf_8``
buffers at the matcher's clock tap, the hand-off adds timing models for scan
shift, and the metal-only change also rewires one branch of the ``clk_dec``
tree (see *Spare cells and metal-only changes*). The clock, timing and power
figures change with it.

Placement
---------

The block is a rectangle of about 4.5 to 1 with its long axis east to west.
In its own orientation (R0) it abuts the readout discriminator bank on its
north edge and the Pauli-frame unit on its south edge.

.. list-table:: Pins, run 47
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

The static drop figure of sign-off, run 47 (0.065%, or 0.775 mV, on the worse
rail), assumes that each net is fed where the chip's TopMetal2 straps cross its
TopMetal1 straps, at two heights.

.. list-table:: Assumed feed points, run 47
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
     - 6.780 mW
     - 5.65 mA
     - 0.074 mA
     - sign-off, run 47
   * - Idle, clocks running
     - 4.106 mW
     - 3.42 mA
     - 0.045 mA
     - sign-off's power check over the idle window, run 47 (see *Power*)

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
functional interface. ``clk_dec`` has 314 of them in run 47, as in releases
1.1 and 1.2 (runs 36 and 40), against 445 in run 32 (release 1.0), because the
load enables of many banks drive clock gate enables instead of flip-flop data
inputs. The flip-flop counts include the four spare flip-flops that the
metal-only change clocks from ``clk_dec`` leaves, and leave out the unused
spares, whose clock pins are tied off.

.. list-table:: Clock insertion delay in ns, run 47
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
     - 4,559
     - 1.559
     - 1.829
     - 2.141
     - 0.581
   * - ``clk_dec``
     - slow
     - port registers
     - 314
     - 1.783
     - 1.852
     - 1.920
     - 0.137
   * - ``clk_dec``
     - slow
     - SRAMs
     - 8
     - 0.812
     - 0.844
     - 0.870
     - 0.058
   * - ``clk_dec``
     - fast
     - flip-flops
     - 4,559
     - 0.592
     - 0.735
     - 0.837
     - 0.245
   * - ``clk_dec``
     - fast
     - port registers
     - 314
     - 0.701
     - 0.740
     - 0.770
     - 0.068
   * - ``clk_dec``
     - fast
     - SRAMs
     - 8
     - 0.333
     - 0.355
     - 0.385
     - 0.051
   * - ``clk_cfg``
     - slow
     - flip-flops
     - 84
     - 1.374
     - 1.408
     - 1.440
     - 0.066
   * - ``clk_cfg``
     - slow
     - port registers
     - 77
     - 1.374
     - 1.406
     - 1.440
     - 0.066
   * - ``clk_cfg``
     - fast
     - flip-flops
     - 84
     - 0.625
     - 0.639
     - 0.663
     - 0.039
   * - ``clk_cfg``
     - fast
     - port registers
     - 77
     - 0.627
     - 0.640
     - 0.663
     - 0.036

The SRAMs are clocked about 1.0 ns ahead of the flip-flops by design (0.81 to
0.87 ns against a mean of 1.83 ns at the slow corner), because their input
hold times are long (see *Salal-QEC specification*, section *Clock plan*).

To balance ``clk_dec`` with the readout bank and the Pauli-frame unit, make
the clock reach their interface registers at the mean arrival of the block's
port registers, 1.85 ns after the edge at ``clk_dec`` at the slow corner and
0.74 ns at the fast corner (run 47). The port registers then spread by
0.137 ns and 0.068 ns around that point. The pin columns of *Port timing*
include this insertion delay.

Over all ``clk_dec`` flip-flops the spread at the slow corner is 0.581 ns
(run 47), against 0.564 ns in release 1.2 (run 40), 1.106 ns in release 1.1
(run 36) and 0.712 ns in release 1.0 (run 32). The clock plan moves every gate
to the centre of its registers and drives the matcher's 33 gates from one
balanced level of buffers, which keeps the gated subtrees together.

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

.. list-table:: Port budgets and worst slack in ns, run 47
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
     - +1.052
     - +0.116
   * - Syndrome link
     - ``syn_ready``
     - ``clk_dec``
     - 2.6
     - +3.009
     - +0.345
   * - Correction link
     - ``cor_ready``
     - ``clk_dec``
     - 2.9
     - +0.446
     - +0.150
   * - Correction link
     - ``cor_valid``, ``cor_data``, ``esc_flag``
     - ``clk_dec``
     - 2.9
     - +1.945
     - +0.213
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 10.0
     - +6.088
     - +0.217
   * - Register port
     - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 10.0
     - +6.010
     - +0.617
   * - Scan, mode shift
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_dec``
     - 16.0 (40%)
     - +21.151
     - +0.156
   * - Scan, mode shift
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 16.0 (40%)
     - +21.547
     - +0.380

The next two tables give the block's own timing at each port group, with its
parasitics and the 5% OCV derate but without clock uncertainty, so that you
can add your own. The pin columns count from the clock edge at the block's
clock pin, as the Liberty models do. The mean columns count from the mean clock
arrival at the block's flip-flops (1.829 ns slow and 0.735 ns fast for
``clk_dec``, 1.408 ns and 0.639 ns for ``clk_cfg``, run 47). A negative hold
time means that the input may change before the edge, and a negative setup
time that it may settle after the edge.

.. list-table:: Input setup and hold in ns, run 47
   :header-rows: 1

   * - Inputs
     - Corner
     - Setup, pin
     - Hold, pin
     - Setup, mean
     - Hold, mean
   * - ``syn_valid``, ``syn_bits``, ``syn_round``
     - slow
     - 1.346
     - 1.335
     - 3.175
     - -0.495
   * - 
     - fast
     - 0.504
     - 0.540
     - 1.239
     - -0.195
   * - ``cor_ready``
     - slow
     - 1.652
     - 1.228
     - 3.481
     - -0.601
   * - 
     - fast
     - 0.572
     - 0.506
     - 1.307
     - -0.229
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - slow
     - 1.815
     - 0.669
     - 3.222
     - -0.738
   * - 
     - fast
     - 0.600
     - 0.348
     - 1.239
     - -0.291
   * - ``scan_in[6:0]`` (shift)
     - slow
     - 0.013
     - 1.129
     - 1.842
     - -0.700
   * - 
     - fast
     - -0.078
     - 0.492
     - 0.657
     - -0.243
   * - ``scan_in[7]`` (shift)
     - slow
     - 0.368
     - 0.134
     - 1.776
     - -1.274
   * - 
     - fast
     - 0.014
     - 0.180
     - 0.653
     - -0.459

.. list-table:: Clock to output in ns, run 47
   :header-rows: 1

   * - Outputs
     - Corner
     - Max, pin
     - Min, pin
     - Max, mean
     - Min, mean
   * - ``syn_ready``
     - slow
     - 3.273
     - 2.871
     - 1.444
     - 1.042
   * - 
     - fast
     - 1.254
     - 1.101
     - 0.519
     - 0.366
   * - ``cor_valid``, ``cor_data``, ``esc_flag``
     - slow
     - 4.037
     - 2.401
     - 2.208
     - 0.572
   * - 
     - fast
     - 1.524
     - 0.969
     - 0.789
     - 0.234
   * - ``cfg_ack``, ``cfg_rdata``
     - slow
     - 4.887
     - 3.122
     - 3.479
     - 1.714
   * - 
     - fast
     - 1.877
     - 1.282
     - 1.238
     - 0.643
   * - ``scan_out[6:0]`` (shift)
     - slow
     - 4.570
     - 2.751
     - 2.741
     - 0.922
   * - 
     - fast
     - 1.680
     - 1.065
     - 0.946
     - 0.330
   * - ``scan_out[7]`` (shift)
     - slow
     - 3.086
     - 2.682
     - 1.679
     - 1.274
   * - 
     - fast
     - 1.245
     - 1.092
     - 0.606
     - 0.453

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

After any reset, write ``TBL_ADDR`` before the first table write, because
``TBL_DATA`` stores nothing until then. A decoder reset never stores a table
write twice or at an entry that was not selected for it. Repeat every request
that was not acknowledged before ``rst_dec_n`` fell, as the interface
specification's Resets section describes.

Power
-----

.. list-table:: Power of one instance
   :header-rows: 1

   * - Operating point
     - Corner
     - Power
     - Source
   * - Workload, the testbench's stream of 12 residual defects per round
     - typical (1.2 V, 25 C)
     - 6.780 mW
     - sign-off, run 47
   * - Idle, both clocks running, no beats, after configuration
     - typical (1.2 V, 25 C)
     - 4.106 mW
     - sign-off's power check over the idle window, run 47
   * - Leakage alone
     - typical (1.2 V, 25 C)
     - 0.0083 mW
     - sign-off, run 47
   * - Leakage alone
     - slow (1.08 V, 125 C)
     - 0.0381 mW
     - run 47
   * - Idle as measured by the method below
     - typical (1.2 V, 25 C)
     - 4.113 mW
     - run 47
   * - Workload as measured by the method below
     - typical (1.2 V, 25 C)
     - 11.300 mW
     - run 47

The idle window is the stretch of the testbench's workload run from 135100 to
137100 ns (280 ``clk_dec`` cycles). Both clocks run there, the block is
configured and enabled, no beat arrives and no register access is under way.
Sign-off's own power check counts the activity over that window, and
``make idle-power`` repeats it on the routed database in ``build/flow``. The
slow-corner leakage comes from ``make leakage-slow``, which sums the leakage of
every instance of the final netlist in the slow Liberty models. The SRAMs take
0.0042 mW of it (run 47).

.. list-table:: Power by group in mW, sign-off, run 47
   :header-rows: 1

   * - Group
     - Workload
     - Idle
   * - Flip-flops
     - 1.962
     - 0.932
   * - Clock tree and clock gates
     - 3.554
     - 3.170
   * - Logic
     - 0.416
     - 0.004
   * - SRAMs
     - 0.848
     - 0.001
   * - Total
     - 6.780
     - 4.106

The groups are sign-off's own split (sequential, clock, combinational and
macro power). Of the clock tree's 3.554 mW at the workload, 1.044 mW is drawn
by the shared tree above the gates, and the rest by the gates and the
subtrees behind them (``make power-by-unit``, run 47).

Most of the flip-flop power is drawn at the clock pins, 1.674 mW at the
workload and 0.911 mW in idle (run 47). The block has 181 clock gates, and
4,409 of the 4,559 ``clk_dec`` flip-flops and 73 of the 84 ``clk_cfg``
flip-flops sit behind them (run 47). Each gate closes while its bank does not
load. In idle the clock power that is left goes to the tree ahead of the
gates, the gates themselves and the flip-flops without a gate (150 on
``clk_dec`` and 11 on ``clk_cfg``). The eight SRAM clock pins keep toggling as
well, but count no power (see the limits below).

As a cross-check, ``make integration-figures`` measures power by a method of
its own, from a gate-level simulation of the final netlist, untimed, with the
PDK's cell and SRAM models. The simulation resets both domains, writes 16
entries of each cost table, sets ``CTRL.ENABLE``, checks that ``STATUS.IDLE``
and ``syn_ready`` are 1, and then records every net and pin in a VCD over 1,000
``clk_dec`` cycles (7.14 us), with ``clk_cfg`` at 50 MHz, no beats,
``cor_ready`` high and no register access. The timer reads that activity,
which annotates every pin, and reports power at the typical corner with the
parasitics extracted from the routed database. The idle figures of the two
agree (4.113 mW against 4.106 mW). The same method on the testbench's workload,
recorded from the first beat to the end of the run, reads 11.300 mW where
sign-off reads 6.780 mW. Sign-off uses its own extraction and its own workload
window.

.. list-table:: Idle power by group in mW, the method above, run 47
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Flip-flops
     - 0.928
     - 0.000
     - 0.003
     - 0.931
   * - Clock tree and clock gates
     - 1.672
     - 1.505
     - 0.001
     - 3.177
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

.. list-table:: Chains, run 47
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

The chains hold 4,639 flip-flops, every one but the spares. The spare
flip-flops are on no chain, neither the four that the metal-only change uses,
which *Clocks* counts, nor the unused ones. The lengths follow the placement,
so take them from the database that you receive. To shift, set ``scan_mode`` and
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
differs between the corners (``clk_dec`` about 1.9 ns slow, run 47), so each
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
gives (``clk_dec``: 1.74 to 1.92 ns slow, 0.70 to 0.77 ns fast, run 47). A
neighbour clocked at the block's clock pin instead loses that arrival: the scan
outputs then miss setup by 0.29 ns at the slow corner, and the syndrome inputs
miss hold by 0.61 ns at the fast corner (run 47).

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

The block's base layers hold 39 clusters of spare cells, so that a functional
change found after the base masks are made needs new metal and via masks only.
Each cluster holds three inverters, two NAND2, two NOR2, an AND-OR, an
AND-OR-invert, an XOR2, a MUX2, a buffer and two scan flip-flops with reset,
with its own tie cells, all named ``spare_NN_*``. The clusters sit where the
registers are, and every register of the base layout has a complete cluster
within 150 um (*Salal-QEC specification*, section *Spare cells*, gives the mix,
the ties and the lattice). The GDS and the DEF show them, and the netlist
carries them with their inputs tied and their outputs open.

A later change uses them as release 1.3 does:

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

Release 1.3 uses 19 spares of clusters 05 and 14, about 125 um from the
register file: two AND-OR, two AND-OR-invert, five inverters, two MUX2, four
NOR2 and four scan flip-flops, whose clocks come from ``clk_dec`` leaves. The
other 37 clusters are unused. 290 registers of the east end around the
register file are now more than 150 um from an unused cluster, the farthest
227 um (run 47, ``make spare-check SPARE_CHECK_ARGS=--unused``). A second
change there would reach farther, or use the two clusters' remaining cells.

The same change also rewires the ``clk_dec`` tree, in metal only: the branch
buffer ``clkbuf_8_6__f_clk_dec``, which clocks the decoder reset synchronizer
and six other port registers, takes its input from ahead of the chain buffer
``clkbuf_7_5_0_clk_dec`` that the tree builder had put in front of it. That
buffer stays in place with its input on the tree and no load.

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

After a metal-only change, the chip team must take the new GDS, netlist,
SPEF and timing models, and rerun at the top:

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
