Closed items
============

Each finding on ``salal`` that has been closed is listed here with what closed
it, the figure that shows it and the run or commit that gave the figure. The
newest items come first. The items that are still open, unchecked or left out
are listed in *Salal-QEC* (Open items), and *Release history* gives each
release's changes in full.

.. list-table:: Closed items
   :header-rows: 1
   :widths: 16 44 24 16

   * - Item
     - How it was closed
     - Figure
     - Source
   * - Release 1.4, a 150 MHz grade in the same outline and pinout
     - Release commit e107dfa. One layout, built again from the RTL with the
       spare plan and closed at 150 MHz, signed off with
       ``signoff/salal.toml`` and ``signoff/salal_150mhz.toml``. The hand-off
       views carry an SDC for each grade, and the LEF's outline and pins
       equal release 1.3's.
     - 150 MHz setup +0.335 ns, 140 MHz setup +0.809 ns, hold +0.1015 ns,
       loop +0.547 / +0.534 ns, 80 hold cells, port skew 0.103 ns, 7.09 and
       6.58 mW, ``SIGNOFF PASS`` at both grades
     - Runs 51 and 52
   * - Late reply after a decoder reset
     - The crossing argument, case by case, found that a reply to a request
       taken before a decoder reset could reach the register port after it
       had finished and acknowledge its next request. The reply now waits 15
       ``clk_dec`` cycles after the reset. ``make crossing-check`` fails on
       release 1.3's RTL and passes on release 1.4's.
     - Eight runs of 5,000 requests at both periods, no failure
     - Commit cbdebc4, run 51
   * - Spares for a second change near the register file
     - Release 1.4 is a new base with every cluster unused.
     - 36 clusters, 684 cells, every register within 145.6 um of an unused
       cluster
     - Run 51
   * - README length
     - The README holds the design, the targets of both grades, the releases,
       the open items and the main commands. The closed items and the full
       command list are in *Closed items* and *Commands*.
     - Under 8,000 characters
     - Commit 6633a9a
   * - Release 1.3
     - Release commit 3124100. The spare-cell base of commit 1e69895 is
       rebuilt and the register file's change is made on it in metal only.
       The hand-off views are rebuilt and read back.
     - Loop +0.546 / +0.511 ns, setup +0.313 ns, hold +0.0899 ns, 33 hold
       cells, port skew 0.088 ns, 6.78 mW, ``SIGNOFF PASS``
     - Runs 47 and 48
   * - Spare cells in the base layers
     - 39 clusters of 14 cells and their ties sit on a lattice that follows
       the registers, and every register is within 150 um of one. The base
       commit 1e69895 was recorded in c97a062 and signed off.
     - 741 cells, 10,684 um2 (0.58% of the core), 0.12 uW, ``SIGNOFF PASS``
     - Runs 42 and 43
   * - Port-register skew
     - Closed in release 1.3. The base hung eight port registers on a branch
       that the tree builder delayed through a chain buffer for balance. The
       metal-only change feeds that branch from the chain buffer's input.
     - 0.088 ns against the bar of 0.147 ns (release 1.2 0.135 ns, the base
       alone 0.164 ns, sign-off's limit 0.5 ns)
     - Runs 46 and 47, and runs 42 and 45 for the base
   * - Decoder reset meeting a register request
     - A request taken before the reset is answered with 0 and is not carried
       out again, and ``TBL_DATA`` stores nothing until ``TBL_ADDR`` is
       written. The testbench fails on release 1.2's RTL.
     - All 12 testbench runs pass, and ``make equivalence-release`` confines
       the difference to the change's registers
     - Commits 1888459 to a494e4d, run 47
   * - Metal-only change of the register file
     - 19 spares of clusters 05 and 14 are rewired and one clock branch is fed
       from its chain buffer's input. No cell of the base is added, removed,
       moved or resized. The patched netlist is proved equal to the new RTL,
       and sign-off's frozen check passes on the base's routed database.
     - 19 nets new and 24 with new pins (43 rerouted in sign-off's count),
       slack of every scene and of the loop unchanged
     - Runs 44, 46 and 47
   * - Timing models for scan shift
     - One model per mode and corner, each read back under a top.
     - 506 arcs a model
     - Run 42
   * - Release 1.2 clock structure
     - Release commit 4af50c3. ``clk_dec`` is built to the clock plan of the
       specification, with the gates at their registers, hand-built leaves
       for the compact banks and the matcher, the matcher's gates on one
       balanced tap and the SRAMs on an early branch of their own. The scan
       chains are stitched bank by bank.
     - Loop +0.706 / +0.502 ns, setup +0.266 ns, 50 hold cells, 6.54 mW,
       ``SIGNOFF PASS``
     - Runs 38 to 41
   * - Matcher loop slack
     - The cost rows are clocked within 0.23 ns at the slow corner (release
       1.1 1.05 ns), with no skew on purpose.
     - Slow setup +0.706 ns (release 1.0 +0.438 ns), fast hold +0.502 ns
       (release 1.0 +0.482 ns)
     - ``make loop-slack`` and ``make clock-tree`` in run 40, and run 39
   * - Hold cells
     - The SRAMs are clocked about 1.1 ns ahead of the registers, and shift
       paths cross between subtrees only between banks.
     - 33 after the clock tree (release 1.0 209, 1.1 360, 1.2 50)
     - Run 47, and runs 38 and 39 for the causes
   * - Block setup slack
     - The routed ECO repairs setup to 0.25 ns.
     - +0.313 ns (release 1.0 +0.201 ns, 1.1 +0.105 ns, 1.2 +0.266 ns)
     - Run 47
   * - Release names
     - Releases are named by commit in ``runs/releases.csv``, and the release
       procedure uses no tag.
     - Four releases and the base of release 1.3 listed
     - Commit c7addab, ``runs/releases.csv``
   * - Release 1.1 clock power
     - Release commit c303670. 181 clock gates are enabled by the banks' own
       load conditions, and the RTL is equivalent to release 1.0's.
     - 7.00 mW at the workload (at most 18.0 mW), 4.29 mW idle (at most
       8.0 mW), ``SIGNOFF PASS``
     - Runs 36 and 37, and run 34 for the measurement
   * - Idle power
     - Idle power is taken from sign-off's own power check over an idle
       window of the locked workload run, no longer by the project's scaled
       method.
     - 3.87 mW (release 1.1 4.29 mW, release 1.0 31.46 mW in the same window)
     - ``make idle-power`` in run 40, and runs 34 and 36
   * - Leakage at the slow corner
     - Measured beside the typical figure.
     - 0.0381 mW at 125 C, 0.0083 mW typical
     - ``make leakage-slow`` in run 47
   * - Edge pins in the hand-off LEF
     - The obstructions are cleared around each pin on the pin's own layer,
       and a top routes to every pin from the LEF.
     - 254 of 254 pins reached, 0 router markers
     - ``make handoff-pin-access`` in run 47, commit 040b558
   * - Starting utilization of the frozen outline
     - The check holds the netlist to at most 0.50 of the outline sized at RTL
       freeze, in place of 0.50 within 0.01.
     - 0.482
     - ``make check-floorplan`` in run 40, commit 9841e69
   * - Global route crowding
     - Pair masks 1 and 2 moved over the south macros, so that no unit
       straddles a macro.
     - 1 track over the adjusted capacity at the end of global routing
       (release 1.1 5), none over the real capacity
     - Run 40, run 30 with commit 0f74311, and runs 22 to 29 for the cause and
       the trials
   * - Unknown values in the equivalence reference
     - Twelve x constants were traced and none reached a register or an
       output. The RTL now leaves none, and equivalence compares every value
       as defined.
     - 0 x findings
     - Commit 80a2c32
   * - Release 1.0 signs off from its own checkout
     - The release is commit e788f2b, which carries run 32's record. The
       release procedure is written down in *Release history* (Building a
       release).
     - ``SIGNOFF PASS``, 16 of 16 recorded figures within bounds
     - Run 33
   * - Die area goal of the locked limits
     - Met.
     - 1,865,918 um2 against at most 1,865,920 um2
     - Run 40
   * - Hand-off views usable on other machines
     - Self-contained SDC for each mode and corner, a LEF with open supply
       straps and cleared edge pins, and Liberty for modes func and shift with
       the die area, written one corner to a session and each read back.
     - A top with the models is within 0.091 ns of the block at each port
       group
     - Run 47
