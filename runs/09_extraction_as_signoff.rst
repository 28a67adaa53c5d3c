Run 09: the flow's extraction made to agree with sign-off
=========================================================

Sign-off's parasitics folder shows how it extracts: the same rules file as the flow (the platform's copy is
identical to the kit's), the technology LEF's cut resistances (20 ohm for Via1 to Via4, 22 for Cont), and a
SPEF unit of 1.12 pF at the slow corner and 0.88 pF at the fast one. The flow's database held 2 ohms for each
via, because the wire estimates of ``flow/rc.tcl`` store the platform's correlation value in the same field,
and the flow had timed both corners with nominal capacitance.

The extraction of every stage after routing now puts the LEF's cut resistances back, extracts once, and writes
a SPEF file for each corner with its capacitance unit scaled by 1.12 or 0.88. On the final database of run 07:

========================  ==================  ==================  ==================
Figure                    Flow, before        Flow, now           Sign-off
========================  ==================  ==================  ==================
func slow setup WNS        +0.189 ns           -0.290 ns           -0.220 ns
func fast hold WNS         +0.115 ns           +0.113 ns           +0.111 ns
========================  ==================  ==================  ==================

The flow now reads setup 70 ps worse than sign-off and hold within 2 ps, so the ECO's setup margin drops from
0.3 to 0.05 ns, and a round that gains under 5 ps ends the ECO. The first try read the corner files with
``read_spef -corner`` alone, which left the session's own corners without wires and stopped the detailed
route stage at its constraint check; the nominal file is now read for all corners first.
