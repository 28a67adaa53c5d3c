Run 03: global route capacity at the pair-mask channel
======================================================

The first global route used layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. It ended with 4,058 tracks over the adjusted capacity on 2,020 gcell edges, and the slow corner read
-1.65 ns after repair (-2.20 ns before). The worst paths all ended at the east end of the engine band::

    u_engine.cells[104].u_cell.paired_older/Q   0.363 pF  1.521 ns
    hold19377/X (dlygate4sd3_1)                 0.326 pF  2.753 ns
    _5725_/Y (a21oi_2)                          0.346 pF  2.675 ns
    u_compactor.mask[104]/D                     slack -1.804

Loads of a third of a picofarad mean wires of about 2 mm: the routes detour round a congested spot. The
congestion report, summed in 100 um squares, puts 1,287 of the overflow at x 2,100 to 2,200 um, y 500 to
600 um, which is the west mouth of the channel between ``u_pmask2`` and ``u_pmask3``. The channel's rows hold
about 1,000 cells, and only 233 belong to ``u_pmask3``: ingress (166), engine (64), pair store (182),
compactor (25) and about 500 repair buffers were placed there, and their nets leave the channel through its
west mouth together with the SRAM's own buses.

The second route lowered the adjustments to 0.45, 0.3, 0.1 and 0.1, which gives the horizontal layers in the
mouth about 40% more tracks.

======================  ==================  ==================
Figure                  Adjustments 0.65    Adjustments 0.45
======================  ==================  ==================
Over adjusted capacity  4,058 tracks        1,148 tracks
Over the track count    0                   0
Tightest area           136%                131%
func slow WNS           -1.648 ns           -0.596 ns
func fast hold          +0.034 ns           +0.034 ns
Wire length             4.84 m              4.68 m
Antenna violations      6                   0
Run time                about 3 min         about 1 min
======================  ==================  ==================

Every gcell edge stays within its tracks, and detailed routing closed with no violation in about a minute,
so the flow keeps the lower adjustments. The overflow against the adjusted capacity is still there, and the
cause is placement: the channel rows should hold only the macro's own registers and hold cells. A soft
placement blockage over each channel, with its registers placed first, is the fix to try in global placement.
