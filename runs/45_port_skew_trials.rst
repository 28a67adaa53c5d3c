Run 45: trials on the base's port-register skew
===============================================

Run 42's base misses one figure of release 1.2: the ``clk_dec`` port registers spread 0.164 ns from their mean
at the slow corner, against the bar of 0.147 ns. The register that sets it, ``pair_stage_slot[2]`` of the weight
fetch (a scan chain's last flip-flop, so a port register through ``scan_out``), hangs below a chain of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` buffers that the tree builder adds to balance the levels of its branches
against the matcher tap's two levels of ``sg13g2_buf_8``. A weak buffer takes far longer per level than a strong
one, so the padded branches come out late.

Two trials ran on a copy of run 42's database from the clock tree stage on, on 6 threads, each judged by
``make loop-slack`` and ``signoff run signoff/salal.toml --only slack,clocks``. No flow file changed in the
repository.

.. list-table::
   :header-rows: 1

   * - Figure (bar)
     - Run 42
     - A: tree buffers ``sg13g2_buf_4`` and up
     - B: A, and the routed ECO repairs hold to 0.08 ns
   * - Port-register skew, slow corner (0.147 ns)
     - 0.164 ns
     - 0.122 ns
     - 0.122 ns
   * - Hold slack, fast corner, sign-off (0.089 ns)
     - 0.0899 ns
     - 0.0859 ns
     - 0.0885 ns
   * - Setup slack, func, slow corner, sign-off (0.201 ns)
     - 0.313 ns
     - 0.302 ns
     - 0.302 ns
   * - Matcher loop, slow setup / fast hold (0.438 / 0.482 ns)
     - 0.546 / 0.511 ns
     - 0.449 / 0.511 ns
     - 0.467 / 0.511 ns
   * - ``clk_dec`` insertion, sign-off (1.941 ns)
     - 1.821 ns
     - 1.763 ns
     - 1.763 ns
   * - Hold cells after the tree (209) / in the final design
     - 33 / 305
     - 147 / 312
     - 147 / 593

Trial A (``clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}``) brings the port skew
within its bar, and B's ECO margin moves the fast hold to within 0.5 ps of its bar, at the price of 281 more
hold cells. Sign-off's worst hold paths there run from the weight fetch's ``weight_reg`` to the matcher's
``pair_weight``, 0.0885 and 0.0909 ns. Neither trial meets every bar, so the base of runs 42 and 43 stands and
the port skew stays open. A base with trial A's tree and a hold repair aimed at those paths is the next step;
it would need the base, the metal-only change and their sign-off runs again.
