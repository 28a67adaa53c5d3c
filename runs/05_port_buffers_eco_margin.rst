Run 05: port buffers and an ECO that aims at sign-off
=====================================================

The clock tree stage now puts a ``sg13g2_buf_4`` on every port (160 inputs, 76 outputs). The four ports
under case analysis (``scan_mode``, ``scan_en``, both resets) are buffered by hand where they reached logic,
which was needed only for ``scan_mode``. Global route runs ``repair_design`` before timing repair, which found
299 load faults there and added 314 buffers. The ECO repairs loads too, keeps 0.3 ns of setup in hand and
pads hold to 0.05 ns.

The timer counts 280 load faults that cannot be mended: the SRAM views give ``A_DOUT``'s limit as 6.4e-14
in picofarads, which it takes as zero, while sign-off reads 64 fF and passes those pins. The ECO therefore
decides on rounds by slack and slew alone.

=======================  ==================  ==================
Figure                   Run 04              Run 05
=======================  ==================  ==================
Sign-off setup WNS        -0.263 ns           -0.129 ns
Ends that miss            141                 24
Sign-off hold WNS         +0.130 ns           +0.086 ns
Slew faults               7                   0
Load faults               13                  1 (306.5 fF)
Ports without a buffer    123                 0
Hold cells, final         about 1,700         861
Flow setup WNS            +0.002 ns           +0.119 ns
=======================  ==================  ==================

The worst path is the matcher's weight broadcast::

    u_back.u_matcher.pair_weight[18]/Q       0.373
    rebuffer14709/Y (inv_1, 188 fF)          0.889   slew 1.18 ns
    rebuffer2739/X (buf_1, 114 fF)           0.959
    u_back.u_matcher._09764_/Y (inv_2, 83 fF) 0.578
    u_back.u_matcher.g_row[15].u_row.cost_reg[6]/D   slack -0.129

Weak cells drive the broadcast at the slow corner's slew limit of 2.5 ns, and such nets are where a larger
capacitance costs most. The ECO stopped at +0.119 ns after three rounds, short of its 0.3 ns aim. Run 06 has
every repair after the tree aim at a slew of 0.5 ns.
