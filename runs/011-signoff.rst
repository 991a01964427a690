011: whole sign-off with every layout check passing
===================================================

The layout with the fixes of runs 008 to 010, built from the RTL as it stood after the take-loop units were
finished (46,423 cells after synthesis), passed every check of the whole sign-off but ``record``, which needs
a recorded run::

    SIGNOFF FAIL pifo_sched (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

==================================  ========================
Figure                              Value
==================================  ========================
Setup slack (SS) / hold (FF)        +71.2 / +9.3 ps
Our extraction                      +60.2 / +9.5 ps
clk at the registers (SS)           225 ps mean, 37 ps skew
Ports against the mean              18 ps
Slowest clock edge (TT)             29.6 ps
DRC markers judged                  0 (44 of 216 windows)
Static drop, worse rail             1.46% (10.2 mV)
Power on the workload               69.4 mW, 62.3 in macros
Cells placed, utilization           54,524, 55.1%
Die                                 176.1 x 111.2 um
==================================  ========================

The whole run took 30 minutes on 8 cores.

Not checked
-----------

- The deck ran on a fifth of the die's windows, as sign-off draws them. Other draws (``--seed``) were not run.
- The register file has no layout and only a typical view, so its inside, its timing at SS and FF, and its
  own drop are estimates.
