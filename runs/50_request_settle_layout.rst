Run 50: the register file's settle count, laid out at 150 MHz
=============================================================

The crossing argument of the specification (Clocks, register port crossing) found that release 1.3's register
file could acknowledge the register port's next request with a late reply after a decoder reset. The fix, in
commit cbdebc4, makes the reply to a request taken before the reset wait until the domain has been out of reset
for 15 ``clk_dec`` cycles: four flip-flops and one clock gate more in ``u_regs``. It is not a timing change, and
no path called for it. ``make equivalence-release`` against release 1.3 proves the two RTLs equal with the count
held full and different with it free, and the crossing check fails on release 1.3's RTL and passes on the new
one. The locked testbench passes all twelve runs.

This run laid the new RTL out with the flow of run 49, unchanged: a clean clone of cbdebc4 ran ``make final``
from synthesis, then the reports of run 49 and sign-off's ``--only slack,clocks,electrical`` for each grade.
Synthesis gave 30,438 cells against run 49's 30,283 (``u_regs`` 610 against 604); the other units' counts
moved as synthesis moved.

::

    eco   func_slow setup_wns 0.269 hold_wns 0.294     func_fast hold_wns 0.106
    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    salal_150mhz: PASS slack 39 of 39, PASS clocks 16 of 16, PASS electrical 19 of 19
    figures: period_ns=6.666 setup_slack_ns=0.33494 hold_slack_ns=0.10152
    salal: PASS slack 39 of 39, PASS clocks 16 of 16, PASS electrical 19 of 19
    figures: period_ns=7.14 setup_slack_ns=0.80894 hold_slack_ns=0.10152
    loop: slow setup slack 0.547 ns, fast hold slack 0.534 ns (150 MHz)
    tree: cost registers slow: 300 registers in 30 rows, 1.768 to 1.996 ns, spread 0.228 ns
    tree: hold cells: 80 in total, 31 functional, 46 sram, 0 scan-same-gate, 3 scan-across-gates
    SPARES PASS: every register within 150 um of a complete cluster (farthest 145.6 um)

.. list-table:: Setup slack by class, slow corner, 150 MHz (ns), scratch timing session as in run 49
   :header-rows: 1

   * - Class
     - Run 49
     - Run 50
   * - Matcher loop (cost to cost)
     - +0.412
     - +0.547
   * - Matcher, every end
     - +0.261
     - +0.306
   * - Commit
     - +0.293
     - +0.270
   * - Sequencer
     - +0.315
     - +0.293
   * - Step log
     - +0.264
     - +0.306
   * - Weight fetch
     - +0.459
     - +0.402
   * - SRAM outputs
     - +0.489
     - +0.584
   * - Syndrome inputs
     - +0.525
     - +0.549
   * - Correction input
     - +0.698
     - +0.867
   * - Register file
     - +1.903
     - +1.725

Sign-off's clock figures at 150 MHz: port-register skew 0.103 ns, clock slew at register pins 133.0 ps.
The hold cells fell from 145 to 80, and the SRAM class from 71 to 46. Nothing in the flow changed, so the
difference follows from the new netlist; its cause was not traced further. Every bar of the grade
holds, with the worst class margin in the commit (+0.270 ns). The fast hold margin over the 140 MHz grade's bar
of +0.089 ns is 0.013 ns. This database is the candidate of release 1.4.
