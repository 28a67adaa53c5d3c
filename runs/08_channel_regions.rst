Run 08: exclusive regions over the pair-mask channels (placement trial)
=======================================================================

Runs 03 to 05 leave 1,100 to 1,500 tracks over the adjusted capacity, most of them at the west mouth of the
channel between ``u_pmask2`` and ``u_pmask3`` (run 03). This trial, in a scratch folder, tested the cure at
placement: before global placement, each channel between stacked pair-mask macros became an exclusive region
that holds only its macro's unit and the pair store's registers for it (``u_pmask3.*`` and
``u_pair_store.macros[3].*`` in the east, 331 cells; ``u_pmask0.*`` and ``u_pair_store.macros[0].*`` in the
west, 374 cells). The rest of the flow was unchanged, on the netlist of run 04.

=========================  ==================  ==================
Figure                     Run 04              With the regions
=========================  ==================  ==================
Placement setup WNS         -0.009 ns           +0.214 ns
Clock tree setup WNS        +0.347 ns           +0.308 ns
Over adjusted capacity      1,325 tracks        309 tracks
Tightest area               131%, east mouth    135%, west edge at y 432 um
Global route setup WNS      -0.596 ns           -0.400 ns
Global route wire length    4.68 m              5.00 m
=========================  ==================  ==================

The east mouth is no longer the tightest spot, and the overflow against the adjusted capacity falls by three
quarters. The regions belong to the floorplan and placement scripts, which this change would touch, so the
trial was not carried into the flow. Not checked: detailed routing and sign-off on this placement.
