Run 13: slew repair with the scan controls free
===============================================

``repair_limits`` (``flow/route_settings.tcl``) lifts the case analysis on ``scan_en`` and ``scan_mode`` in mode
func for the length of ``repair_design`` and sets it again afterwards, so that the trees of both controls are
repaired like any other net. The rest of the flow is that of run 12.

At global route ``repair_design`` now found 32 slew and 329 load faults and inserted 280 buffers, and the
stage ended at -0.064 ns instead of -0.661 ns. Detailed routing read -0.449 ns, and the ECO met every target
in its first round::

    flow: every scene meets its setup target and hold
    final func_slow setup_wns 0.059 setup_tns 0.000 hold_wns 0.249 hold_tns 0.000
    final func_fast setup_wns 2.496 setup_tns 0.000 hold_wns 0.089 hold_tns 0.000

=========================  ==================  ==================
Figure                     Run 12              Run 13
=========================  ==================  ==================
Global route setup WNS      -0.661 ns           -0.064 ns
Detailed route setup WNS    -0.750 ns           -0.449 ns
Flow setup WNS, final       +0.031 ns           +0.059 ns
Flow hold WNS, final        +0.089 ns           +0.089 ns
Over adjusted capacity      1,271 tracks        1,242 tracks
Router markers              0                   0
Hold cells, final           679                 598
Cell area                   1,079,929 um2       1,079,555 um2
=========================  ==================  ==================

Of the 598 hold cells, 393 lie within 60 um in front of an SRAM's pin edge (162 at ``u_pmask3``, 78 at
``u_pmask2``, 69 at ``u_rqueue``).

``signoff run --only timing,layout,decks`` on this database passed slack (setup +0.112 ns at the slow corner,
hold +0.088 ns at the fast corner, both in mode func), electrical, placement, grid, antenna, macros, routing,
power, IR drop (0.09% on VDD and 0.15% on VSS, fed at 76 points on each net's TopMetal1 straps) and LVS. It
failed two checks::

    fail port_skew/func/slow_1p08V_125C/clk_dec: 0.62019 ns (at most 0.5),
         u_back.u_commit.pending_mask[104]/CLK at 2.424, mean 1.804; 1 of 457 port registers over
    fail input_delay/shift, output_delay/shift: no [[timing.port]] gives input_ns (the SDC has [0, 2.6] ns ...)

On placement estimates that register's clock arrives at 1.82 ns, next to the mean, and its leaf net is 39 um
long, so the 0.6 ns come from a routed clock net higher in the tree, near the crowded east macros where the
global router dropped the non-default rules of 19 clock nets. The shift-mode port checks concern the
constraints and the locked limits, not the layout.
