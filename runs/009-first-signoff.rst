009: first whole sign-off
=========================

The layout of ``runs/006-macro-pin-access.rst`` (channels of 6.4 um with the pin blockage, the tree bounded to
20 ps of skew) went through the whole sign-off in 35 minutes. Timing, clocks, routing, LVS, placement, macros
and the crossings passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    figures: ... power_mw=68.455 period_ns=1.176 setup_slack_ns=0.043456 hold_slack_ns=0.007825

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack (SS) / hold (FF)    +43.5 / +7.8 ps
Our extraction                  +31.0 / +8.4 ps
clk at the registers (SS)       239 ps mean, 28 ps skew
Ports against the mean          18 ps
Slowest clock edge (TT)         27.2 ps
Cells placed, utilization       53,867, 55.5%
Power (workload, TT)            68.5 mW, 61.3 of it in the macros
==============================  ==================

Failures of the layout
----------------------

- ``grid`` and ``ir``: the ten macro clock buffers had no supply, since ``cts.tcl`` makes them after the grid
  was connected. Every stage now runs ``global_connect`` before it writes its database.
- ``electrical``: five hold cells drove slews of up to 0.3258 ns against 0.32, where our extraction read them
  just under. The ECO now repairs limits with 10% of each slew limit in hand.
- ``drc``: 1,186 markers of V6.S.1-2-3 (45 nm between V6 cuts) at every crossing of a rail and an M9 strap,
  where the stack had two cuts side by side, and 11 of M6.W.2 (at most 0.64 um of M6 across its direction) on
  the stacks from the macros' M5 straps to their M8 bars, whose M6 pads took the bar's full 1.6 um. The rail
  stacks now take one cut a layer, and the macro stacks six rows of cuts.
- ``structure``: five AHB inputs are unread, because the slave takes NONSEQ and SEQ alike and no register has a
  field above bit 27. They are listed under ``[[allow]]``.

Failures that are not the layout's
----------------------------------

- ``rtl``: 498 registers differ from the RTL, which had changed after this netlist was synthesized
  (``u_flowq``, ``u_clkctl``). The layout is rebuilt from the RTL at hand.
- ``gatesim``: ``+test=random +seed=62`` fails from two random start states on the synthesized netlist as on
  the final one (``flow 25 gave out more descriptors than it was given``).
- ``mutants`` (25 of 30 caught), ``goals`` (``bench_deq_mpps`` 849.8 against 850) and ``record`` belong to the
  bench and to the recorded run.
