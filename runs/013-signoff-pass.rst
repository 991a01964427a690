013: whole sign-off passes
==========================

The layout of ``runs/012-macro-clock-feed.rst`` passed every check of the whole sign-off, and this run wrote
its figures to ``runs/signoff.csv`` (``make signoff RECORD=1``)::

    SIGNOFF PASS pifo_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: 013-layout.png

The picture shows M2 (grey), where the rows are full, M5 to M7 and the outlines of the ten register files.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup slack, func at SS             +61.7 ps (our extraction +47.9)
Hold slack, func and shift at FF    +9.5 ps (ours +9.4)
Setup slack, shift at SS            +951 ps
clk at the registers (SS)           226 ps mean, 38 ps skew
Ports against the mean              23 ps
Slowest clock edge (TT)             29.6 ps
Static drop, worse rail             1.46% (10.2 mV)
Power on the workload (TT)          69.3 mW, 62.3 of it in the macros
Cells placed, SLVT share            54,505, 3.9%
Utilization                         55.2% (52% at the floorplan)
Die                                 176.1 x 111.2 um
Wire                                374 mm, 588,700 vias
DRC markers judged                  0 (44 of 216 windows)
==================================  ==============================

The whole run took 31 minutes on 8 cores, and the RTL was the same as in run 011 (46,423 cells after
synthesis).

Not checked
-----------

- The deck ran on 44 of the die's 216 windows, as sign-off draws them; other draws were not run.
- The register file has no layout and only a typical view, so its inside, its timing at SS and FF and its own
  drop are estimates.
- Clock slews are judged by sign-off at TT only; the SDC sets no clock slew limit of its own.
