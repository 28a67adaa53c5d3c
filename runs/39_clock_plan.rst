Run 39: a clock plan for the gated block
========================================

Run 38 showed that release 1.1's tree set the loop's slack and most of its hold cells by chance. This run
built the clock plan of the specification's clocking section in steps, each judged at the clock tree stage
(arrivals from ``make clock-tree-cts``, hold cells and their kinds from the stage's list) and, because the flow
from the placed design to the final database takes four minutes, also on the routed database (``make
clock-tree``, ``make worst-paths``). Every step started from the same placed design, with the scan chains
stitched bank by bank. Figures are the flow's own unless marked as sign-off's.

Scan order
----------

Stitching the chains bank by bank (commit e111c5d) cut the neighbouring flip-flops behind different gates
from 3,395 to 296. With release 1.1's tree unchanged, the clock tree stage then added 255 hold cells instead
of 360: 9 at scan inputs, 143 at data inputs, 90 at SRAM inputs and 13 elsewhere. The shift paths were no
longer the problem. The SRAM inputs and the functional paths between subtrees were.

Attempts
--------

.. list-table:: Clock tree stage and routed figures of each attempt
   :header-rows: 1

   * - Attempt
     - Hold cells (functional, SRAM, scan)
     - Cost-row spread, slow
     - Loop setup / hold
     - Setup / hold, routed
   * - Release 1.1's tree, chains by bank
     - 255
     - 1.05 ns (run 38)
     - 
     - 
   * - 1. Gates at their registers, hand leaves for small banks, six region taps (marker FIFO, queue and
       commit, sequencer and weight fetch, matcher, engine and pair store, register file), SRAMs on the tree
       builder
     - 575 (226, 322, 27)
     - 0.241 ns
     - +0.723 / +0.508 ns
     - +0.144 / +0.108 ns
   * - 2. As 1, with the SRAMs on a branch of their own from the port (buffers 400 um apart)
     - 484 (228, 228, 28)
     - 0.205 ns (tree stage)
     - +0.853 / +0.502 ns (tree stage)
     - +0.057 / +0.110 ns
   * - 2a. As 2, with the pair masks' and cost SRAMs' read-data gates on the taps of their readers
     - 526
     -
     -
     - -0.178 / +0.114 ns
   * - 2b. As 2, with the SRAM branch's buffers 700 um apart
     - 459
     -
     -
     - +0.251 / +0.117 ns
   * - 3. Only the matcher on a tap, the rest and the SRAMs on the tree builder
     - 286 (41, 244, 1)
     - 0.229 ns
     - +0.519 / +0.465 ns
     - +0.253 / +0.064 ns
   * - 4. As 3, with the SRAM branch (700 um), every matcher bank with hand leaves
     - 26
     - 0.181 ns
     - +0.356 / +0.494 ns
     - +0.207 / +0.102 ns
   * - 5. As 4, with one leaf level for banks of up to 16 registers (the plan)
     - 50 (20, 27, 3)
     - 0.231 ns
     - +0.706 / +0.502 ns
     - +0.253 / +0.104 ns

Attempt 1 balanced the cost rows and gave the loop back its margin, but the region taps hung close to the root,
so the registers that drive the SRAMs' inputs were clocked as early as the SRAMs (0.73 against 0.64 to 0.85
ns at the fast corner, read at the clock tree stage), and 322 hold cells went to the SRAM inputs. A branch of its own clocked the SRAMs at
1.0 to 1.15 ns at the slow corner (attempt 2), still too late for the pair-store registers on the engine's
tap, whose SRAM inputs need 0.74 ns of lead at the slow corner. The pair masks' read registers were then
clocked well after the commit tap that reads them, which cost 159 functional hold cells in the commit unit.
Moving those read registers onto the commit tap (2a) broke setup on the read paths. Taps for whole regions
put every bank of a region at the depth of its deepest bank, and that could not be balanced against the
SRAMs' lead, so the plan keeps a hand-built tap only where the data flow needs one: the matcher.

With the tree builder balancing every other unit (attempt 3), the registers came together (0.70 ns over all
of ``clk_dec``) but the builder clocked the SRAMs with them, and 244 hold cells went to SRAM inputs. The
SRAM branch with buffers 700 um apart, two a side and one at each pin, clocks the SRAMs at 0.86 to 0.92 ns at
the slow corner, about 1.1 ns ahead of the registers, and the hold cells fell to 26 (attempt 4). Hand leaves
on every matcher bank had given the cost rows a second leaf level there, which spread the rows over more
divergent buffers, and the loop's setup slack fell to +0.356 ns. Keeping one leaf level for banks of up to 16
registers (attempt 5) restored +0.706 ns for 24 more hold cells.

Two uses of the tree builder's own options were tried at the clock tree stage and dropped: a bound on its
skew with the matcher's tap (310 to 458 hold cells, because it pulls the SRAMs back into line with the
registers), and, on attempt 1, latencies on the SRAM clock pins built as skew (708 and 808 hold cells, most
pins coming out later, not earlier).

The routed ECO repaired setup to 0.05 ns, as in attempts 1 and 2. Its target is now 0.25 ns: the block's worst
paths, the sequencer's enable and address into the step log and the commit's enable into the queue control,
end near +0.05 ns after routing, and two ECO rounds bring them to +0.25 ns (+0.051 to +0.252 on a variant of
attempt 2).

Result
------

The plan (attempt 5, commit 07dbe8e) at the flow's figures::

    tree: cost registers slow: 300 registers in 30 rows, 1.699 to 1.930 ns, spread 0.231 ns
    tree: cost registers fast: 300 registers in 30 rows, 0.655 to 0.738 ns, spread 0.083 ns
    tree: clk_dec slow: 4555 registers, 1.699 to 2.291 ns, spread 0.592 ns, mean insertion 2.026 ns
    tree: setup 1 slack +0.706 launch 1.900 capture 1.695 skew -0.205 from ...g_row[2]...cost_reg[1]/Q to ...g_row[14]...cost_reg[9]/D
    tree: hold 1 slack +0.502 launch 0.646 capture 0.717 skew +0.071 from ...g_row[8]...cost_reg[0]/Q to ...g_row[28]...cost_reg[0]/D
    tree: hold cells: 50 in total, 20 functional, 27 sram, 0 scan-same-gate, 3 scan-across-gates
    final func_slow setup_wns 0.253 setup_tns 0.000 hold_wns 0.298 hold_tns 0.000
    final func_fast setup_wns 2.778 setup_tns 0.000 hold_wns 0.104 hold_tns 0.000

Sign-off's slack and electrical checks on this database (``--only slack,electrical``) passed with +0.287 ns of
setup and +0.104 ns of hold. The tree has 1,514 ``clk_dec`` and ``clk_cfg`` buffers (1,771 in release 1.1):
1,256 from the tree builder, 240 leaf buffers, 6 on the matcher tap and 12 on the SRAM branch. The global
router left 1 track over capacity (5 in release 1.1), and detailed routing ended with 0 markers. The cell area
is 612,568 um2 (625,184).

The loop's worst setup path still carries 0.2 ns of skew, most of it the timer's early and late derates on
the 0.9 ns of clock path that two rows do not share below the matcher tap, and the rest the different wire
lengths from the tap's five buffers to the rows. A tap nearer the rows would shorten the divergent part. The
figures of the release come from run 40 on the same files.
