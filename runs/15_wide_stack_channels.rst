Run 15: wider pair-mask channels and the matcher region after scan insertion
============================================================================

Run 13 ended global routing 1,242 tracks over the adjusted capacity, about 800 of them at the open end of the
channel between ``u_pmask2`` and ``u_pmask3``. Each stacked channel is closed by the two macros, which block
Metal1 to Metal4, and by the die edge, so every net between the read registers in the channel and the rest of
the block leaves through the channel's open end. At 80 um that end carries about 320 tracks, against 440 to
680 nets (run 14). The stacked pair masks now keep 170 um between them. The same run moves the matcher region
from the floorplan to global placement: scan insertion replaces every flip-flop, so the region made in the
floorplan held none of the matcher's registers. The outline is the frozen one, unchanged.

=============================  ==============  ==============
Figure                         Run 13          Run 15
=============================  ==============  ==============
Overflow, tracks over the      1,242           46
adjusted capacity
Flow setup WNS, func slow      +0.059 ns       +0.029 ns
Flow setup WNS, shift slow                     +0.107 ns
Flow hold WNS, fast            +0.089 ns       +0.094 ns
Hold cells after the tree      598             172
Router markers                 0               0
Antenna violations             0               0
=============================  ==============  ==============

The remaining 46 tracks lie on 37 gcell edges that all still have free tracks, so detailed routing saw no
shortage. They are not yet located. The full sign-off run on this database is run 16.
