016: whole sign-off on the frozen outline
=========================================

``make signoff`` from a fresh clone of commit 5df76b8, with an empty build folder, rebuilt everything from
synthesis and ran the whole sign-off and then the own checks. It took 43 minutes on 8 cores::

    SIGNOFF PASS pifo_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against run 013's figures, and the outline goal passed
(``die_area_um2 | 19607 (at most 19650)``).

==================================  ==================  ==================
Figure                              run 013             run 016
==================================  ==================  ==================
Setup slack, func at SS             +61.7 ps            +68.9 ps
Hold slack, worst (FF)              +9.5 ps             +9.7 ps
Setup slack, shift at SS            +951 ps             +950 ps
Die                                 176.1 x 111.2 um    177.12 x 110.70 um
Worst clock slew, SS (own report)   94.1 ps             52.8 ps
``clk`` skew at SS (own report)     45.1 ps             23.5 ps
Static drop, VDD / VSS              1.46% (worse)       1.31% / 1.46%
Power on the workload (TT)          69.3 mW             69.4 mW
Cells placed, SLVT share            54,505, 3.9%        54,536, 4.0%
Utilization                         55.2%               55.3%
Idle ratio, TT / SS                 7.1% / 11.5%        7.3% / 11.9%
Wire                                374 mm              372 mm
==================================  ==================  ==================

The worst setup path is now inside ``u_rank`` (``s2_word[11]`` to ``s3_increment[22]``), where run 013 had a
macro's write data. The own checks all passed: utilization, the clock report (12 of 12 figures, and 12 of 12
trees read in full within 60 ps), census, idle ratio and the scan flush of all 16 chains.

The commit held the unit checks and testbench of before the random-start fix, so the resets from a random
start were not part of this run. The drop was computed with the feed points that ``scripts/power_sources.py``
wrote for this outline (325 points, five on every strap).

Not checked
-----------

- The deck ran on 44 of the die's 216 windows, as sign-off draws them.
- The register file has no layout and only a typical view, so its timing at SS and FF, its power and the drop
  near it are estimates.
