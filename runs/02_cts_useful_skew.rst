Run 02: SRAM clocks ahead of their registers
============================================

The tree was built again with up to 0.5 ns of skew on purpose (``PNR_CTS_OPTIONS`` in ``tools/tools.mk``), so
that the tree clocks each SRAM ahead of the registers that read it. Latency now spans 0.60 to 1.91 ns. The
registers on port paths stay together: 505 of them lie between 1.50 and 1.56 ns of the mean at 1.52 ns, with
only the two ingress clock gates earlier, which are not registers.

=================  ==================  ==================
Figure             Run 01              Run 02
=================  ==================  ==================
func slow WNS       -0.267 ns           +0.347 ns
func slow hold      +0.208 ns           +0.193 ns
func fast hold      +0.100 ns           +0.100 ns
shift slow WNS      +1.506 ns           +1.166 ns
Hold cells          502                 126
Cell area           1,056,105 um2       1,050,089 um2
Run time            98 s                about 150 s
=================  ==================  ==================

Of the 126 hold cells, 74 lie in the 60 um in front of a pin edge. The rest are on scan shift paths, whose
neighbouring flops now see more skew. Every scene met at the tree, so the run went on to global routing.
