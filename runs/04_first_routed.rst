Run 04: first routed database and sign-off's view of it
=======================================================

The flow ran from the clock tree to the final database with the settings of runs 02 and 03. Detailed
routing closed with no violation and no antenna fault in 67 s. On the flow's own extraction the slow corner
missed by 0.402 ns on the matcher's step-log word (``u_back.u_matcher.log_word_reg[7]``), and one ECO round
brought it to +0.002 ns. That round also inserted 1,064 hold buffers, because it padded every end under the
0.1 ns hold margin, which the routed design no longer needs.

``signoff run --only slack,electrical`` on that database::

    fail setup/func/slow_1p08V_125C: -0.2628 ns, u_back.u_matcher.boundary_weight[7]/Q to
         u_back.u_matcher.g_row[15].u_row.cost_reg[0]/D; 141 of 9802 endpoints miss, by 12.43 ns in all
    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_pair_store.macros[3].din_reg[31]/SCE 2.609 ns
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_pmask3.read_data[35]/Q 349.3 fF
    fail port_buffers: 123 ports meet logic with no buffer or pad between

Sign-off reads the slow corner 0.26 ns slower than the flow. It extracts that corner with maximum RC, while
the flow has only the platform's nominal rules: the kit's minimum and maximum rule files gave -9.6 ns of
setup in the flow's extractor, so they are not read the same way and were dropped.

=======================  ==================  ==================
Figure                   Flow                Sign-off
=======================  ==================  ==================
func slow setup WNS       +0.002 ns           -0.263 ns
func fast hold WNS        +0.141 ns           +0.130 ns
Slew, load faults         not counted         20 pins
Ports without a buffer    not checked         123
=======================  ==================  ==================

Run 05 adds the port buffers, repairs slew and load at global route and in the ECO, keeps 0.3 ns of setup in
hand in the ECO and lowers its hold margin to 0.05 ns.
