020: closing runs of both grades and release 1.1
================================================

Commit bce3492 was cloned into an empty folder with an empty build folder, and these ran in turn:
``make signoff RECORD=1`` (850 MHz grade), ``make signoff GRADE=1000 RECORD=1``, and then the release runs
``signoff run signoff/pifo_sched.toml -D grade=850 --release`` and ``-D grade=1000 --release``, each into a
folder of its own, with ``-j 8``. ``make worst-paths`` and ``make picture`` ran on the same clone for each
grade. The hand-off views were written by ``make views`` on a clone of fac5d6b, whose layout scripts,
constraints and settings are those of bce3492, from copies of the closing runs' final stages.

- ``make signoff RECORD=1``, 39 minutes (2,338 s) with the flow, then every own check passed::

      SIGNOFF PASS pifo_sched-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make signoff GRADE=1000 RECORD=1``, 47 minutes (2,820 s)::

      SIGNOFF PASS pifo_sched-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``signoff run ... -D grade=850 --release``, 32 minutes (1,919 s), with the release bars set::

      SIGNOFF PASS pifo_sched-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run ... -D grade=1000 --release``, 28 minutes (1,671 s)::

      SIGNOFF PASS pifo_sched-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make views`` and ``make views GRADE=1000``, 372 and 378 s: ``PASS check_views: 0 failed`` for each,
  every port with a budget timed in plain OpenSTA (232 of 232 in both modes; the five unconnected inputs
  have none).

The recording runs wrote ``runs/signoff.csv`` under each grade's name, and each release run's record check
then passed against it. The 1 GHz grade's final DEF is
byte-identical to the one of the work runs on the same flow (md5 0a8b92fb), and so is the 850 MHz grade's
(md5 4fe4d62e).

The 850 MHz grade's layout, then the 1 GHz grade's:

.. image:: 020-layout-850.png

.. image:: 020-layout-1000.png

Figures
-------

==================================  ===========================  ===========================
Figure                              850 MHz grade                1 GHz grade
==================================  ===========================  ===========================
Core period                         1,176 ps                     1,000 ps
Setup slack, func SS / TT / FF      +75.9 / +249.7 / +328.9 ps   +50.1 / +211.8 / +249.0 ps
Hold slack, func SS / TT / FF       +27.7 / +16.5 / +9.0 ps      +28.4 / +16.0 / +9.4 ps
Setup slack, shift SS               +882.8 ps                    +730.5 ps
Worst macro input hold, FF          +21.7 ps                     +26.5 ps
Enqueue, dequeue (workload)         850.3, 850.3 Mpps            1,000.0, 1,000.0 Mpps
One flow, eight credits             680.4 Mpps                   800.1 Mpps
Request to descriptor               4 cycles                     4 cycles
Cells after synthesis               46,304                       48,300
Instances placed (logic)            54,147                       57,680
SLVT share                          4.6%                         19.1%
Utilization routed                  55.1%                        56.8%
Die                                 19,607 um2                   19,607 um2
Clock slew, worst SS (limit)        47.8 ps (60)                 48.6 ps (53)
``clk`` skew / insertion, SS        31.1 / 258.8 ps              34.6 / 271.9 ps
Idle ratio TT / SS                  7.2% / 11.9%                 7.1% / 14.0%
Power on the workload               69.0 mW (61.9 macros)        76.4 mW (67.9 macros)
Static drop VSS / VDD (bar)         1.45% / 1.30% (3%)           1.60% / 1.44% (2.55%)
Line and branch coverage            100% / 99.7%                 100% / 99.7%
Mutants all / control               96.7% / 80%                  96.7% / 80%
==================================  ===========================  ===========================

Worst paths
-----------

From ``make worst-paths`` on sign-off's own extraction, functional mode (slack in ps). 850 MHz grade::

   setup at SS
   75.9 u_rank.s2_desc[36]$_DFF_P_/QN u_rank.s3_increment[21]$_DFF_P_/D u_rank
   77.1 u_rank.s2_desc[36]$_DFF_P_/QN u_rank.s3_increment[22]$_DFF_P_/D u_rank
   80.2 u_sched.entries[0][6]$_DFFE_PP_/QN u_sched.insert[13]$_DFFE_PP_/D u_sched
   hold at FF
   9.0 u_flowq.stored_rank[12][8]$_DFFE_PP_/QN u_flowq.stored_rank[127][11]$_DFFE_PP_/SI u_flowq
   9.5 u_flowq.stored_rank[3][0]$_DFFE_PP_/QN u_flowq.stored_rank[2][0]$_DFFE_PP_/SI u_flowq

1 GHz grade::

   setup at SS
   49.8 u_flowq.count[10][2]$_SDFFE_PP0P_/QN u_sched.insert[10]$_DFFE_PP_/D u_flowq,u_sched
   51.2 u_flowq.count[99][0]$_SDFFE_PP0P_/QN u_sched.insert[9]$_DFFE_PP_/D u_flowq,u_sched
   52.2 u_flowq.count[99][0]$_SDFFE_PP0P_/QN u_sched.insert[11]$_DFFE_PP_/D u_flowq,u_sched
   hold at FF
   9.4 u_flowq.stored_rank[28][9]$_DFFE_PP_/QN u_flowq.stored_rank[29][10]$_DFFE_PP_/SI u_flowq
   9.6 u_deq.fifo[3][0]$_DFFE_PP_/QN u_deq.fifo[1][16]$_DFFE_PP_/SI u_deq

At 1 GHz the clock is limited by the sorter's insert loop, now entered from a flow's count in ``u_flowq``
(whether the taken flow has a next descriptor), with 50 ps left; the shaper macro's write data from the time counter
has 59 ps. The worst hold paths are scan shifts between neighbouring flops, and every macro input holds
21.7 ps or more at FF. The synchronizers on ``clk`` have 763 to 857 ps of settling slack at SS in the 1 GHz
grade and 942 to 1,034 ps in the 850 MHz grade.

Not checked
-----------

- The deck ran on 44 of the die's 216 windows in each grade, as sign-off draws them.
- The register file has no layout and only a typical view: its timing at SS and FF, the hold margin into
  it, its power and the drop near it are estimates.
- Sign-off's rtl check left 196 (850 MHz) and 287 (1 GHz) of 32,391 compare points to 20,000 random cycles.
- Control mutants 91, 92, 105 and 109 and mutant 13 survive in both grades, as in release 1.0.
