Run 07: ECO with a higher price on slack
========================================

The ECO of run 05 gave up with the note that further steps gained less than they cost, with free rows
worth 88% of the cell area. This run sets the area that the ECO's repairs may spend for each unit of slack to 20
through the tool layer (``PNR_ECO_OPT_CONFIG``), keeps the 0.3 ns aim and allows four rounds.

The first round took the flow's slow corner from -0.338 ns to +0.189 ns by resizing 43 cells, then stalled
at the read path of ``u_pmask1`` (``read_data[24]``), whose time is set by the macro's access and the tree.
Rounds 3 and 4 gained nothing. The first round's setup repair also left the SRAM inputs short of hold, and
hold repair added 746 cells there (``u_rqueue.u_macro/A_WEN`` the worst).

Sign-off still read the slow corner 0.41 ns slower than the flow::

    fail setup/func/slow_1p08V_125C: -0.22047 ns, u_back.u_matcher.pair_weight[45]/Q to
         u_back.u_matcher.log_word_reg[38]/D; 28 of 9801 endpoints miss, by 2.137 ns in all
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pair_store.macros[3].din_reg[38]/Q 311.5 fF

========================  ==================  ==================
Figure                    Run 05              Run 07
========================  ==================  ==================
Flow setup WNS, final      +0.119 ns           +0.189 ns
Sign-off setup WNS         -0.129 ns           -0.220 ns
Sign-off hold WNS          +0.086 ns           +0.111 ns
Ends that miss             24                  28
Hold cells, final          861                 1,367
Cell area                  not kept            1,071,869 um2
========================  ==================  ==================

The RTL of the sequencer and weight fetch changed between runs 05 and 07, so the two columns are not the
same netlist. Margins alone cannot close a gap that grows from 0.25 to 0.41 ns: run 09 finds its cause.
