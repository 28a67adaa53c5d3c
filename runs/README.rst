Layout runs
===========

Run 00 chose ``SLOTS`` at the first synthesis, and its record holds its own table. Each run below went from the
placed design (``6_place_detail``) through the clock tree, routing and the ECO, or stopped where its record says. The records (``NN_name.rst``) give the cause, the fix and the reports.
``runs.csv`` holds the same figures for scripts.

Slack is the slow corner's setup and the fast corner's hold in mode func, in ns. Until run 09 the flow timed
routed wires with nominal capacitance and 2 ohm vias, so its figures for runs 04 to 07 read 0.25 to 0.41 ns
better than sign-off. From run 09 on the flow extracts as sign-off does. Overflow is the number of tracks over
the global router's adjusted capacity. No run had a gcell edge over its real track count. DRC is the router's
count of markers after detailed routing. Area is the cell area of the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS
     - TNS
     - Hold (fast)
     - Sign-off WNS / hold
     - Overflow
     - DRC
     - Area (um2)
     - Hold cells
   * - 00
     - first synthesis, SLOTS chosen
     - synth
     -
     -
     -
     -
     -
     -
     -
     -
   * - 01
     - balanced tree
     - cts
     - -0.267
     - -1.479
     - +0.100
     -
     -
     -
     - 1,056,105
     - 502
   * - 02
     - SRAM clocks early
     - cts
     - +0.347
     - 0.000
     - +0.100
     -
     -
     -
     - 1,050,089
     - 126
   * - 03
     - lower layer adjustments
     - grt
     - -0.596
     - -0.632
     - +0.034
     -
     - 1,148
     -
     - 1,056,218
     -
   * - 04
     - first routed database
     - final
     - +0.002
     - 0.000
     - +0.141
     - -0.263 / +0.130
     - 1,325
     - 0
     -
     -
   * - 05
     - port buffers, ECO margin
     - final
     - +0.119
     - 0.000
     - +0.117
     - -0.129 / +0.086
     - 1,495
     - 0
     -
     - 861
   * - 06
     - slew target 0.5 ns
     - grt
     - failed (GRT-0232)
     -
     -
     -
     -
     -
     -
     -
   * - 07
     - ECO price on slack
     - final
     - +0.189
     - 0.000
     - +0.115
     - -0.220 / +0.111
     - 1,285
     - 0
     - 1,071,869
     - 1,367
   * - 08
     - channel regions (trial)
     - grt
     - -0.400
     - -5.817
     - +0.057
     -
     - 309
     -
     -
     -
   * - 09
     - extraction as sign-off
     - final
     - -0.290
     - -4.100
     - +0.113
     - -0.220
     -
     -
     -
     -
   * - 10
     - routed design aligned
     - final
     - -0.093
     - -1.040
     - +0.092
     - -0.095 / +0.090
     - 1,285
     - 0
     - 1,061,193
     - 352
   * - 11
     - margin before routing
     - final
     - -0.029
     - -0.042
     - +0.092
     - +0.022 / +0.090
     - 1,279
     - 0
     - 1,078,443
     - 663
   * - 12
     - slew and load margins
     - final
     - +0.031
     - 0.000
     - +0.089
     - +0.093 / +0.088
     - 1,271
     - 0
     - 1,079,929
     - 679
   * - 13
     - scan controls free in repair
     - final
     - +0.059
     - 0.000
     - +0.089
     - +0.112 / +0.088
     - 1,242
     - 0
     - 1,079,555
     - 598
   * - 14
     - channel regions in the flow
     - grt
     - failed (GRT-0116)
     -
     -
     -
     -
     -
     -
     -
   * - 15
     - 170 um pair-mask channels
     - final
     - +0.029
     - 0.000
     - +0.094
     -
     - 46
     - 0
     -
     - 172
   * - 16
     - whole sign-off of run 15
     - signoff
     - +0.029
     - 0.000
     - +0.094
     - +0.041 / +0.090
     - 46
     - 0
     - 640,888
     - 172
   * - 17
     - make signoff, clean checkout, recorded
     - signoff
     - +0.029
     - 0.000
     - +0.094
     - +0.041 / +0.090
     - 46
     - 0
     - 640,888
     - 172
   * - 18
     - reset synchronized in assertion, make signoff, clean checkout
     - signoff
     - +0.021
     - 0.000
     - +0.091
     - +0.085 / +0.088
     - 4,858
     - 0
     - 644,616
     - 146
   * - 19
     - setup repair after the tree on few cells
     - route_global
     - -1.707
     - -146.148
     - +0.050
     -
     - 6,277
     -
     -
     -
   * - 20
     - placement density 0.56
     - route_global
     - -3.036
     - -1,064.344
     - +0.100
     -
     - 2,926
     -
     -
     -
   * - 21
     - back-half cells padded
     - route_global
     - -6.850
     - -5,602.281
     - +0.092
     -
     - 5,739
     -
     -
     -
   * - 22
     - run 18 and run 15 rebuilt, crowding measured
     - route_global
     - -0.632
     - -11.116
     - +0.101
     -
     - 5,471
     -
     -
     -
   * - 23
     - marker FIFO held in the south-west channel, own tie cells
     - route_global
     -
     -
     -
     -
     - failed
     -
     -
     -
   * - 24
     - as 23, west pins in the north-west channel
     - route_global
     -
     -
     -
     -
     - failed
     -
     -
     -
   * - 25
     - marker FIFO held east of the west macros
     - route_global
     - -2.858
     - -4.735
     - +0.077
     -
     - 157
     -
     -
     -
   * - 26
     - as 25, lower box
     - route_global
     - -1.079
     - -2.587
     - +0.092
     -
     - 441
     -
     -
     -
   * - 27
     - marker FIFO held across the south-west channel's mouth
     - route_global
     -
     -
     -
     -
     - failed
     -
     -
     -
   * - 28, 29
     - as 25 and 26, engine band held under the syndrome pins
     - route_global
     -
     -
     -
     -
     - failed
     -
     -
     -
   * - 30
     - pair masks 1 and 2 over the south macros, own tie cells
     - final
     - +0.136
     - 0.000
     - +0.088
     - +0.201 / +0.083
     - 4
     - 0
     - 656,149
     - 209
   * - 31
     - whole sign-off from a clean checkout, sixth survivor found
     - signoff
     - +0.136
     - 0.000
     - +0.088
     - +0.201 / +0.083
     - 4
     - 0
     - 656,149
     - 209
   * - 32
     - sign-off of release 1.0
     - signoff
     - +0.136
     - 0.000
     - +0.088
     - +0.201 / +0.083
     - 4
     - 0
     - 656,149
     - 209
   * - 33
     - plain sign-off of the release 1.0 commit
     - signoff
     - +0.136
     - 0.000
     - +0.088
     - +0.201 / +0.083
     - 4
     - 0
     - 656,149
     - 209
   * - 34
     - clock power of release 1.0 by unit and bank
     - power
     - +0.201
     -
     - +0.083
     - +0.201 / +0.083
     -
     -
     - 656,149
     - 209
   * - 35
     - release 1.1 candidate, stopped in the floorplan check
     - scripts
     -
     -
     -
     -
     -
     -
     -
     -
   * - 36
     - release 1.1 candidate, 181 clock gates, recorded
     - signoff
     - +0.056
     - 0.000
     - +0.091
     - +0.105 / +0.089
     - 5
     - 0
     - 625,184
     - 360
   * - 37
     - plain sign-off of the release 1.1 commit
     - signoff
     - +0.056
     - 0.000
     - +0.091
     - +0.105 / +0.089
     - 5
     - 0
     - 625,184
     - 360
   * - 38
     - release 1.1's clock tree measured (runs 36 and 37's layout)
     - report
     - +0.056
     - 0.000
     - +0.091
     -
     - 5
     - 0
     - 625,184
     - 360
   * - 39
     - clock plan: gates at their registers, matcher tap, SRAM branch, chains by bank
     - final
     - +0.253
     - 0.000
     - +0.104
     - +0.287 / +0.104
     - 1
     - 0
     - 612,568
     - 50
   * - 40
     - release 1.2 candidate, clock plan, recorded
     - signoff
     - +0.253
     - 0.000
     - +0.104
     - +0.266 / +0.104
     - 1
     - 0
     - 612,567
     - 50
   * - 41
     - plain sign-off of the release 1.2 commit
     - signoff
     - +0.253
     - 0.000
     - +0.104
     - +0.266 / +0.104
     - 1
     - 0
     - 612,567
     - 50
   * - 42
     - spare-cell base of release 1.3, equal tap groups of buf_8, recorded
     - sign-off
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 43
     - plain sign-off of run 42's base from a fresh clone
     - sign-off
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 44
     - metal-only change of release 1.3 on run 42's base, trial with a partial sign-off
     - final
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 45
     - trials on run 42's port skew: tree buffers of buf_4 and up, and a routed hold margin of 0.08 ns
     - final
     - +0.251
     - 0.000
     - +0.093
     - +0.302 / +0.0885
     -
     -
     -
     - 147
   * - 46
     - metal-only change also feeds the late decoder clock branch past its chain buffer (port skew 0.088 ns)
     - final
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 47
     - release 1.3 candidate: the metal-only change on the rebuilt base, recorded
     - sign-off
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 48
     - plain sign-off of release 1.3 from a fresh clone
     - sign-off
     - +0.256
     - 0.000
     - +0.094
     - +0.313 / +0.090
     - 1
     - 0
     - 620,839
     - 33
   * - 49
     - release 1.3's RTL and flow laid out from RTL at 150 MHz, measured (sign-off's figures at 150 MHz)
     - final
     - +0.260
     - 0.000
     - +0.097
     - +0.294 / +0.100
     - 2
     - 0
     - 631,947
     - 145
   * - 50
     - register file's settle count after a decoder reset, laid out with run 49's flow (150 MHz)
     - final
     - +0.269
     - 0.000
     - +0.106
     - +0.335 / +0.102
     - 13
     - 0
     - 627,625
     - 80
   * - 51
     - release 1.4 candidate, recorded at both grades (sign-off's figures at 150 MHz)
     - sign-off
     - +0.269
     - 0.000
     - +0.106
     - +0.335 / +0.102
     - 13
     - 0
     - 627,625
     - 80
   * - 52
     - plain sign-off of release 1.4 from a fresh clone, both grades
     - sign-off
     - +0.269
     - 0.000
     - +0.106
     - +0.335 / +0.102
     - 13
     - 0
     - 627,625
     - 80

Runs 05 and 07 differ in their RTL (sequencer and weight fetch), and run 09 is a new extraction of run 07's
database, not a run of its own. Up to run 13 the area is the flow's design area, which
includes the macros' 422,241 um2. Run 16 gives sign-off's cell area, without macros and fill. Runs 15 to 17 are built from the RTL of
commit 8efe756, run 18 from the RTL changed after the second review of the plan, runs 22 to 29 from run 18's RTL, and runs 30 to 33
from the RTL whose registers with exclusive loads leave no x in the equivalence reference, and runs 30 to 33
share one routed database. Run 34 measured release 1.0's database, and runs 35 to 37 are built from the RTL
with the clock gates of release 1.1, and runs 36 and 37 share one routed database. Runs 42 and 43 share the base layout of release 1.3: release 1.2's RTL with spare cells. Runs 44 and 46 to 48 are the metal-only change on it, with the RTL of release 1.3, and runs 47 and 48 share one routed database. Runs 50 to 52 share one routed database. From run 30 on the area is sign-off's cell area, but for runs 49 and 50, whose area is the flow's design area less the macros. From run 49 on, the flow closes at 150 MHz and the slack columns are at that grade. Run 22's overflow is
after the repair at global route; those of runs 30, 36 and 37 are the first route's (11 after the repair in each).

How to reproduce
----------------

``make final`` runs every stage whose inputs changed, ``make gds handoff picture`` writes the GDS, the hand-off
views and the picture, and ``signoff run signoff/salal.toml --only slack,electrical --out build/signoff/slack``
judges timing and limits as sign-off does. Each stage writes ``build/flow/STAGE.timing.rpt`` with the slack of
every mode and corner, and the clock tree stage writes ``7_cts.hold_cells.rpt`` with the hold cells in front of
each SRAM's pin edge.
