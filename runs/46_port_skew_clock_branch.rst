Run 46: the late decoder clock branch, brought forward in metal
===============================================================

Run 42's base misses one figure of release 1.2: the ``clk_dec`` port registers spread 0.164 ns from their mean
at the slow corner, against the bar of 0.147 ns (run 45 tried two new trees against it). This run measured the
tree of the patched layout register by register and found where the spread comes from, then changed the
metal-only stage to remove it.

The cause
---------

A scratch timing session (the patched DEF of run 44 with its slow-corner parasitics and the func constraints)
listed the clock arrival at every register in the fan-out of an input port or the fan-in of an output port.
Eight of them arrive together about 0.14 ns after the rest: the decoder reset synchronizer's two stages, three
``pair_stage_slot`` registers of the weight fetch, ``out_det[5]`` of the compactor, the ingress ``accepted_reg``
and the sequencer's ``esc_reg``. All hang on five leaves below one branch buffer, ``clkbuf_8_6__f_clk_dec``
(``sg13g2_buf_4``), which the tree builder feeds through a chain buffer of its own,
``clkbuf_7_5_0_clk_dec`` (``sg13g2_buf_1``, one load), for balance. Its twin branch, ``clkbuf_8_5__f_clk_dec``,
has no wider spread of leaves but reaches its registers 0.1 ns earlier. The next registers from the mean lie
0.07 ns off (ingress ``defects_reg`` late, commit ``entry_read[2]`` early).

The change
----------

``flow/metal_eco.tcl`` now finds the branch by query, from the clock pin of the decoder reset synchronizer's
first stage up through its leaf and branch buffers, checks that the branch's input is a buffer with that one
load, and connects the branch buffer's input to the chain buffer's input net. The chain buffer keeps its input
and drives nothing; no cell is added, removed, moved or resized. Two clock nets gain or lose a pin and are routed
again with the others.

The figures were taken in a scratch copy of run 44's build (commit c445d22's database) with the stage changed,
then ``make final eco-report test-eco-report spare-check`` and
``signoff run signoff/salal.toml --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure (bar)
     - Run 44
     - Run 46
   * - Port-register skew, ``clk_dec``, slow corner (0.147 ns)
     - 0.164 ns
     - 0.088 ns
   * - Port-register skew, ``clk_dec``, typical / fast corner
     - 0.083 / 0.042 ns
     - 0.053 / 0.033 ns
   * - Setup slack, sign-off (0.201 ns)
     - +0.3125 ns
     - +0.3125 ns
   * - Hold slack, fast corner, sign-off (0.089 ns)
     - +0.0899 ns
     - +0.0899 ns
   * - Clock slew, typical corner (150 ps)
     - 107.45 ps
     - 107.45 ps
   * - Matcher loop, slow setup / fast hold (0.438 / 0.482 ns)
     - +0.546 / +0.511 ns
     - +0.546 / +0.511 ns

::

    eco: clkbuf_8_6__f_clk_dec/A from clknet_7_5_0_clk_dec to clknet_6_0_0_clk_dec
    eco: 0 router markers, 0 antenna violations
    eco: nets 19 new, 0 gone, 24 with new pins, 0 rerouted with the same pins
    ECO REPORT PASS
    PASS  slack        39 of 39 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 238 s
    port_skew/func/slow_1p08V_125C/clk_dec 0.088008 ns (at most 0.5), u_compactor.out_seq[5]$_DFFE_PP0P_/CLK at 1.909, mean 1.821

A second partial run on the same layout, ``--only structure,routing,placement,constrained,parasitics,corners,
frozen,equiv,sdc,exceptions``, passed all ten checks: the chain buffer's net, left with a driver only, is neither
an open nor a floating input to them. Power, IR drop, DRC, LVS and antennas were not run here.

The worst port register at the slow corner is now ``out_seq[5]`` of the compactor, 0.088 ns late. Before the
change, the eight registers' nearest hold margins at the fast corner were 0.19 ns (the synchronizer's second
stage, whose launch moves with it) and 0.20 ns (a scan path to ``ready_reg``), and their nearest setup margin at
the slow corner 0.47 ns (into ``esc_reg``). The same scratch session on the changed layout gives 0.16 ns (the
scan path to ``ready_reg``), 0.19 ns (the synchronizer) and 0.39 ns (into ``esc_reg``): far from the block's
worst paths, which sign-off finds elsewhere, unchanged.

The change was committed as a088381. A record run begun on the commit before it (382ddb1) was stopped before
sign-off's own checks ran, so that the release candidate would carry the change; it gave no figure.
