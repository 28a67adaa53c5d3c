Run 44: metal-only change on the base, built and checked
========================================================

From a clean clone of commit c445d22, in an empty build folder, ``make final`` rebuilt the base layout of
commit 1e69895 under ``build/base`` (its routed DEF byte for byte run 42's, md5 0cd40fa0) and ran the
metal-only change of ``flow/metal_eco.tcl``. Then ``make eco-cones eco-report test-eco-report
equivalence-final spare-check scan-sim check-floorplan`` and a partial sign-off,
``signoff run signoff/salal.toml --only frozen,equiv,structure,placement,crossings,slack,clocks,electrical,
constrained,exceptions,antenna,routing,sdc,corners,parasitics``. This is not a release run: the testbench,
coverage, mutants, gate-level simulation, power, IR, DRC and LVS were not run on the patched layout here.

The patch
---------

The new RTL's registers, synthesized, and the registers their cones reach (``make eco-cones``)::

    cones: new register u_regs.request_taken, from u_regs.request_taken u_regs.state[0] u_regs.state[1] u_regs.u_request_level.stage2 u_regs.u_request_sync.stage2
    cones: new register u_regs.tbl_addr_set, from rst_dec_n scan_mode u_dec_reset.stage2 u_regs.state[0] u_regs.state[1] u_regs.tbl_addr_set
    cones: new register u_regs.u_request_level.stage1, from u_cfg_port.request_reg
    cones: new register u_regs.u_request_level.stage2, from u_regs.u_request_level.stage1
    cones: 4 new registers reach 58 registers; 33 other cones differ in structure only

The 58 are the register file's state, done flag, control and status bits, ``TBL_ADDR``, table request, 32 reply
bits and three clock gates, and five ingress registers behind ``CTRL``'s enable and flush, all through the access
condition, and the table write flag through ``tbl_addr_set``. The patch therefore joins the base at the
synchronized request (replaced at its loads by ``request_act``), at the inputs of ``state[1]`` and ``done_reg``
and the reply clock gate's enable (ORed with ``reply_again``), and at the table write flag's input (ANDed with
``tbl_addr_set``). The header of ``flow/metal_eco.tcl`` gives each term.

It used 19 spare cells, nine of cluster 05 and ten of cluster 14, both about 125 um from the register file:
two AND-OR, two AND-OR-invert, five inverters, two multiplexers, four NOR2 and four flip-flops. The flip-flops
took the nearest clock leaves with room: ``clknet_leaf_128_clk_dec`` (two), ``clknet_leaf_134_clk_dec`` and a
leaf behind the ``TBL_ADDR`` clock gate.

Results
-------

::

    eco: 101301 cells in the base, 0 changed or removed, 0 added
    eco: nets 19 new, 0 gone, 22 with new pins, 0 rerouted with the same pins
    eco: 0 router markers, 0 antenna violations
    PASS  frozen       6 of 6 items passed, 144 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41
    PASS  equiv        6 of 6 items passed, 90 s
    SPARES PASS: every register within 150 um of a complete cluster
    SCAN PASS: 8 chains shift with their stitched lengths
    SIGNOFF PARTIAL salal (not signed off): 15 passed

``make equivalence-final`` proved the patched netlist equal to the new RTL, with exit status 0.

.. list-table:: Slack before and after the change (flow's extraction; sign-off's in the last rows)
   :header-rows: 1

   * - Scene or path
     - Setup before / after
     - Hold before / after
   * - func, slow corner
     - +0.256 / +0.256 ns
     - +0.247 / +0.247 ns
   * - func, fast corner
     - +2.679 / +2.679 ns
     - +0.094 / +0.094 ns
   * - shift, slow corner
     - +0.996 / +0.996 ns
     - +0.247 / +0.247 ns
   * - shift, fast corner
     - +4.629 / +4.629 ns
     - +0.094 / +0.094 ns
   * - matcher loop, slow corner
     - +0.546 / +0.546 ns
     - +1.383 / +1.383 ns
   * - matcher loop, fast corner
     - +4.452 / +4.452 ns
     - +0.511 / +0.511 ns
   * - sign-off, worst of func and shift
     - +0.3125 / +0.3125 ns
     - +0.0899 / +0.0899 ns

No worst slack moved: the new paths are short and lie away from the block's worst ones. Sign-off's clock check
gives the base's clock slew (107.45 ps) and port skew (0.164 ns) again.

Two attempts on the way, on this base, failed sign-off's checks and were mended in the stage: hanging the three
new ``clk_dec`` flip-flops on the request synchronizer's leaf gave it nine clock pins (limit eight), and the
``TBL_ADDR`` flag on the clock gate's own output saw 197 ps of clock slew (limit 150). Before them, a first
form of the change that forced bit 3 of the request address missed setup by 0.94 ns, since that bit enters the
register file's slow decoding, and a second that gated the request with the decoder reset missed by 1.49 ns,
since the reset net arrives 3 ns into the cycle. The RTL was rewritten so that the new logic joins the old
where the synchronized request does.

The testbench and the cases against release 1.2
-----------------------------------------------

``git diff --stat 4af50c3 -- tb tests/cases model`` at commit 8593a1e::

    model/salal_model.py                               |  50 ++++
    model/test_model.py                                |  51 ++++
    tb/salal_tb.sv                                     | 283 ++++++++++++++++++++-
    tests/cases/bench_release_1_2/run.sh               |  27 ++
    tests/cases/eco_moved_cell/run.sh                  |  30 +++
    tests/cases/handoff_broken_views/run.sh            |  37 ++-
    tests/cases/release_change_outside/run.sh          |  41 +++
    .../marker_fifo_gate.patch                         |  43 ----
    .../marker_fifo_gate_no_count_up.patch             |  43 ----
    tests/cases/release_gate_missing_load/run.sh       |  48 ----
    tests/cases/spare_cluster_removed/run.sh           |  30 +++

No directed case of the testbench changed. The testbench keeps every check of release 1.2. It narrows one: a
table write cut by a decoder reset must leave pair-cost entry 0 unchanged, where old or new data passed before.
The rule that a write's ``cfg_rdata`` is 0 does not apply to a ``TBL_DATA`` write while ``TBL_ADDR`` is
unselected, a case that only the new checks reach, where the caller checks the exact reply instead. The other
changes add checks: the sweeps of the reset over a ``TBL_DATA`` and a ``TBL_ADDR`` write, unselected accesses
after a decoder reset and after power-up, and a write raised during the reset. ``make test-bench-release``
runs ``regs`` and ``reset_dec`` on release 1.2's RTL, and both fail::

    BENCH FAIL [3343300] regs: pair-cost entry 0 reads 604b77ff, as returned to the TBL_DATA write after the power-up reset
    BENCH FAIL [91443300] reset_dec: pair entry 0 keeps its old data (00000169, old a5c30e01)
    test: PASS, the testbench refuses release 1.2's unselected write and its write that lands twice

The release gate case that compared with release 1.0 went with that comparison; the release check's own failure
case now changes ``cfg_rdata`` in the register port.

A second partial sign-off on the same database,
``signoff run signoff/salal.toml --only rtl,gatesim,power,ir,lvs,macros,grid,size``, passed ``rtl`` (6 of 6),
``gatesim`` (24 of 24), ``power`` (4 of 4: 6.778 mW at the workload against the base's 6.755 mW, bar 7.20), ``ir``
(0.065%), ``macros``, ``grid`` and ``size``. Its ``lvs`` stopped at once,
since this trial never streamed ``build/flow/final.gds``: LVS and DRC of the patched layout are left to the
release's sign-off runs.
