Run 01: balanced clock tree
===========================

The first clock tree balanced every ``clk_dec`` register and SRAM clock pin at a fanout of at most 8
(1,091 buffers, latency 1.19 to 1.63 ns at the slow corner). Timing was then repaired on placement estimates.

Hold into the SRAMs missed by 0.72 ns at the slow corner before repair, as the macros ask 0.3 to 1.0 ns of
input hold. Repair closed it with 502 hold cells, 448 of them in the rows in front of the pin edges. Setup
got worse during repair and stopped at -0.267 ns on the read path of ``u_pmask3``::

    u_pmask3.u_macro/A_CLK      clock network delay 1.347
    u_pmask3.u_macro/A_DOUT[38]  5.466
    rebuffer3540/X (buf_1, 137 fF)   0.670
    u_pmask3.read_data[38]/CLK  clock network delay 1.199
    slack -0.267

The macro was clocked 0.15 ns after its read register, and the register had been placed 340 um south of
the pin, beyond ``u_pmask2``. Clocking the SRAMs earlier helps both problems at once: the read path gains the
time, and the input hold checks gain it too, at the cost of setup into the SRAM inputs, which have about 5 ns
to spare. Run 02 lets the tree do that.

=================  ==================  ==================
Figure             Before repair       After repair
=================  ==================  ==================
func slow WNS       -0.074 ns           -0.267 ns
func slow hold      -0.716 ns           +0.208 ns
func fast hold      -0.351 ns           +0.100 ns
Hold cells          0                   502
=================  ==================  ==================

Unchecked: routing. This run was stopped at the tree.
