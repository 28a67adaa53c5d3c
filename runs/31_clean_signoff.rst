Run 31: a whole sign-off from a clean checkout of commit 1f4e304
================================================================

``make signoff SIGNOFF_ARGS=--record HANDOFF_RUN="run 31" INTEGRATION_RUN="run 31"`` ran in a fresh clone of
commit 1f4e304 with an empty build folder. It built every stage, wrote the hand-off views, ran the project's
scripts with their read-back and failure demonstrations, and then the sign-off command, which rewrote
``runs/signoff.csv``. The routed DEF is the same, byte for byte, as run 30's, so the flow's figures, the
congestion map and the worst paths of run 30's record hold for this run. The limits include the locked goal on
the die area.

Project scripts::

    cells: PASS, 34013 synthesized cells against the planned 31000 (+9.7%, at most 15% either way)
    check_floorplan: 0 failures
    loop: slow setup slack 0.438 ns, from u_back.u_matcher.g_row[24].u_row.cost_reg[2]$_DFF_PP0_/Q to ...
    loop: slow hold slack 1.242 ns, from u_back.u_matcher.g_row[1].u_row.cost_reg[0]$_DFF_PP0_/Q to ...
    loop: fast setup slack 4.413 ns, ...
    loop: fast hold slack 0.482 ns, ...
    SCAN PASS: 8 chains shift with their stitched lengths
    XPROP PASS: 6 outputs known after reset
    RESET CHECK PASS
    INTERFACE CHECK PASS
    HANDOFF READBACK PASS
    integration: wrote build/integration/figures.rpt

The worst-path report equals run 30's, whose record lists the ten worst setup and hold paths by unit and cause. ``test-check-lef``, ``test-handoff-readback`` and ``test-picture`` each
showed their check failing on its broken input.

Lines of the sign-off report::

    PASS  crossings    7 of 7 items passed, 131 s
    PASS  slack        39 of 39 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 1465 s
            note: survivor 110 (control): rtl/salal_regs.v:155: '~table_go' stuck at 1, in the logic of u_regs.reply_reg
    PASS  gatesim      24 of 24 items passed, 1601 s
    PASS  power        4 of 4 items passed, 1662 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  drc          3 of 3 items passed, 3870 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS salal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===========================  ===========================
Figure                                     Run 18                       Run 31
=========================================  ===========================  ===========================
Flow setup WNS, func slow                  +0.021 ns                    +0.136 ns
Setup slack, func, slow / typical / fast   +0.085 / +1.846 / +2.652 ns  +0.201 / +2.199 / +2.873 ns
Setup slack, shift, slow                   +1.355 ns                    +1.438 ns
Hold slack, func, fast / typical / slow    +0.088 / +0.155 / +0.242 ns  +0.083 / +0.149 / +0.253 ns
Clock latency (slow), skew, port skew      1.846, 0.745, 0.209 ns       1.711, 0.716, 0.126 ns
Power (typical, workload)                  31.16 mW                     31.37 mW
Static drop, worst rail                    0.25% (2.97 mV)              0.26% (3.15 mV)
Synthesized cells, registers               34,401, 4,639                34,005, 4,639
Placed cells, cell area                    43,031, 644,616 um2          44,522, 656,149 um2
Routed wire                                                             3,392,385 um
Global route, tracks over adjusted         4,858 on 3,182 gcell edges   4 on 4 gcell edges
capacity, first route
Die area (goal at most 1,865,920 um2)      1,865,918 um2                1,865,918 um2
Router markers, DRC markers                0, 0                         0, 0
Line and branch coverage                   99.3%, 99.2%                 99.3%, 99.2%
Mutants caught, all and control            27 of 30, 18 of 20           27 of 30, 17 of 20
=========================================  ===========================  ===========================

The placed cells grew by 1,491, mostly by the 2,048 tie cells that now sit beside their loads, less the tie
tree's buffers. The mutant
check drew one new control mutant from the register file's rewritten reply load (``~table_go`` stuck at 1),
which loads 0 into the reply at the start of a table access. No port shows it, because the ``clk_cfg`` side
reads the reply only after the handshake, by which time the table access has loaded its own. Commit 0385e94
adds a sixth rule to the interface check for it, and run 32 signs off that commit.

Hand-off views
--------------

The chip team takes ``salal`` as a hard macro, so each view must stand on its own, without the sign-off helper
that the project's constraints source and without this machine's build folder. ``make handoff`` wrote them from
the routed database and ``make handoff-readback`` read each one back in the program that takes it.

*Constraints.* The project's SDC counts every port budget from ``at_mean_arrival``, which names a reference
register and needs the helper. The hand-off constraints are written by the timer from the routed database with
the project's SDC read, and each ``-reference_pin`` delay is replaced by a number: the budget plus the
reference register's late arrival for ``-max`` and its early arrival for ``-min``. That arrival moves with the
corner (``clk_dec`` 1.63 to 1.80 ns slow, 0.72 to 0.79 ns fast), so there is one file for each mode and
corner. A first version took the early arrival for output setup, as the capture clock would, and the check below
found every output group 0.185 ns (``clk_dec``) and 0.116 ns (``clk_cfg``) worse than with the project's SDC.
The timer takes the late arrival for any ``-max`` delay, outputs included, and the script now does the same.

Each file is checked in a session that reads only hand-off views (netlist, SPEF of the corner, the written
SDC) and the kit's libraries, against a session on the final DEF with the project's SDC. The design's worst
slacks and the worst slack of every port group matched to the fourth decimal::

    SDC CHECK PASS func slow: 10 lines equal
    SDC CHECK PASS func fast: 10 lines equal
    SDC CHECK PASS shift slow: 10 lines equal
    SDC CHECK PASS shift fast: 10 lines equal

=====================  ==============  ==============  ==============  ==============
Worst slack (ns)       func slow       func fast       shift slow      shift fast
=====================  ==============  ==============  ==============  ==============
Setup, both SDCs       +0.1362         +2.8606         +1.4014         +4.9665
Hold, both SDCs        +0.2666         +0.0883         +0.2666         +0.0883
=====================  ==============  ==============  ==============  ==============

*LEF.* The abstract writer emits the ``VDD`` and ``VSS`` TopMetal1 straps as pins (39 and 40 shapes, as in the
final DEF), but it closed all of TopMetal1 with one obstruction, pins included. The chip's grid drops its
TopVia2 onto those straps, so the LEF step replaces that obstruction with rectangles that leave every strap
open. ``scripts/check_lef.py`` checks the outline, the pin edges and layers, the straps against the DEF, the
obstructions and TopMetal2::

    PASS size 2886.720 x 646.380 um, die 2886.720 x 646.380 um
    PASS 124 pins matching ^(syn_|clk_dec$|rst_dec_n$) on the north edge
    PASS 35 pins matching ^(cor_|esc_flag$) on the south edge
    PASS 95 pins matching ^(cfg_|clk_cfg$|rst_cfg_n$|scan_) on the west edge
    PASS VDD: 39 TopMetal1 shapes for the DEF's 39 straps
    PASS TopMetal1 obstruction leaves all 79 straps open
    PASS nothing on TopMetal2

*Liberty.* The models carry the die's area, 1,865,918 um2, not the instances' cell area. At both corners
``scripts/check_liberty.py`` found the 254 pins of the DEF, ``clk_dec`` and ``clk_cfg`` as clocks with their
clock tree delays, setup and hold against the right clock at 176 data inputs, and a clock-to-output delay at
all 76 outputs. The reset pins have setup only, since hold from them is a false path, and ``scan_en`` and
``scan_mode`` have no checks, since the models are written in mode func, where both are held at 0.

*Top with the models.* ``tests/handoff/salal_host.v`` instantiates the block once. The timer reads the
technology LEF, the hand-off LEF and one corner's model in a session of its own, drives the inputs with
sg13g2_buf_4, loads the outputs with 10 fF, and applies the interface's budgets as external delays against the
top's propagated clocks, first at the clock edge and then at the block's mean register arrival. With ideal
clocks the timer moved every check by the model's clock tree delay as well, so the top's clocks must be
propagated.

=================  ==================================  ==================================
Port group         Setup, slow: block / top / diff     Hold, fast: block / top / diff
=================  ==================================  ==================================
syndrome in        +1.0504 / +1.0550 / +0.0046         +0.1074 / +0.1065 / -0.0009
``syn_ready``      +2.5174 / +2.5139 / -0.0035         +0.4905 / +0.4825 / -0.0080
``cor_ready``      +0.9488 / +0.9545 / +0.0057         +0.1301 / +0.1298 / -0.0003
correction out     +2.2765 / +2.2712 / -0.0053         +0.1831 / +0.1589 / -0.0242
register in        +6.2705 / +6.2732 / +0.0027         +0.1274 / +0.1271 / -0.0003
register out       +6.2612 / +6.3615 / +0.1003         +0.3902 / +0.3915 / +0.0013
scan in            +1.3756 / +1.3810 / +0.0054         +0.1104 / +0.1095 / -0.0009
scan out           +1.2443 / +1.2853 / +0.0410         +0.2829 / +0.2642 / -0.0187
=================  ==================================  ==================================

The top column is the top with the neighbours at the mean arrival, and the difference is the top less the
block's own slack. The differences stay within 0.10 ns at the slow corner and 0.025 ns at the fast one, and
come from the models' tables against the block's own slews. With the neighbours clocked at the block's clock
pin, the outputs lose the whole arrival at setup and the inputs at hold: the scan outputs then miss setup by
0.34 ns at the slow corner, and the syndrome inputs miss hold by 0.61 ns at the fast corner. *Integration
notes* states both.

*GDS.* KLayout read the hand-off GDS::

    PASS top cells ['salal'], salal wanted
    PASS bounding box (0.000, 0.000) to (2886.720, 646.380), die (0.000, 0.000) to (2886.720, 646.380)
    PASS 0 shapes on TopMetal2 (134/*)
    PASS 8 SRAM instances of 4 masters
    PASS 375 cells, none empty

``make test-handoff-readback`` showed the read-back failing on a GDS with a TopMetal2 rectangle, on a slow
model without ``cor_ready``'s checks (in the text check and in the top) and on a hand-off folder without one
constraints file, and ``make test-check-lef`` on a LEF with ``esc_flag`` on the east edge and on one with a
TopMetal2 obstruction.

Not checked
-----------

- Metal density: the configuration leaves sign-off's density deck off. Glitch power: sign-off's activity comes
  from a run without cell delays.
- The models cover mode func only. Scan shift at the chip is checked only on the netlist with the shift
  constraints, and ``scan_en`` has no timing in the models.
- The views were read by the open timer and KLayout only. No LVS of the abstract against the GDS and no DRC of
  the block placed in a top was run.
- The LEF obstructions over the edge pins on Metal2 and Metal3 are as the writer makes them. Whether a chip
  router reaches pins under an obstruction of the same layer was not tried.
- The five surviving mutants of sign-off's count are caught only by the project's interface check, which reads
  internal signals and so cannot be part of the sign-off testbench.
