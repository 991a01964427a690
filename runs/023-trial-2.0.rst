023: trial of release 2.0 on the 65% outline
=============================================

The folded sources (commit bf99b7c) were synthesized for both grades and placed and globally routed on the
release 2.0 outline, 158.976 x 99.36 um, with the flow of commit 3030fc1 (before the keep-out term of the
spare grid, which moves no group on this outline: the rerun on bba83a7 gave a byte-identical final DEF,
md5 b54c930e at 850 MHz). ``make groute GRADE=1000`` started first, ``make groute`` beside it, eight threads
each. The settings were fixed before the trial from the row budget (specification, Floorplan): placement
density 0.80, fit cap 71%, no region or padding over ``u_sched``, channel 6.372 um.

Rows and fill
-------------

==========================================  ===================  ===================
Figure (flow's logs and floorplan record)   1 GHz                850 MHz
==========================================  ===================  ===================
Rows beside the macro row                   10,980.3 um2         10,980.3 um2
Cells with scan flops at the floorplan      7,134.7 um2          7,016.8 um2
Fill of the rows at the floorplan           65.7%                64.7%
Core used at the floorplan                  65.8%                65.0%
Fill after placement (legalized)            69.2%                67.6%
Fill at global route                        70.7%                69.4%
Cells at global route                       57,313               55,063
==========================================  ===================  ===================

Congestion
----------

The global route of both grades ended with no overflow (1 GHz: 2,073 tracks short after the first routes,
then 66, 10, 1 and 0; 850 MHz: 1,776, 45, 3 and 0). Its own summary (GRT-9011) put the tightest spot at
109% of what detailed routing can fill at (82.1, 52.4) um in the sorter area at 1 GHz, with 0.6% of the die
above 100%, and at 110% at (70.7, 36.5) um at 850 MHz, just above the macro row, 0.5% above 100%. The busiest
layer was M4 at 30.1% (1 GHz) and 29.5% (850 MHz). Wire length 466,805 um and 461,699 um.

``make congestion`` (heat map of the global route in gcells of 0.57 um, drawn by
``scripts/congestion_map.py``; the heat map's values stop at 100%):

==========================================  =================================  =================================
Tightest gcell                              1 GHz                              850 MHz
==========================================  =================================  =================================
overall                                     100% over the rank-state macro     100% over the rank-state macro
in the five macro channels                  86% at (61.0, 31.9) um             86% at (61.0, 31.9) um
beside the macro pin columns                86%, the same gcell                86%, the same gcell
3 um above the macro row                    97% at (74.7, 37.0) um             94% at (72.4, 37.6) um
==========================================  =================================  =================================

The channels are not where the wires crowd: the band where the macros' wires turn out of the channels into
the rows above is. The 1 GHz map:

.. image:: 023-trial-congestion-1000.png

Worst paths at SS
-----------------

``make layout-script SCRIPT=scripts/path_classes.tcl`` with ``CLASS_STAGE=5_1_groute`` and
``CLASS_MARGIN=100`` timed each global-routed layout at SS in functional mode, with scan flops, clock gates,
the 5% derates and the setup uncertainty, on placement's wire estimate (the flow's own figure at that stage,
on the global route's wires, is +44.1 ps at 1 GHz and +34.6 ps at 850 MHz), and sorted every endpoint within
100 ps of failing by class:

=====================  ==============================  ==============================
Class                  1 GHz: worst ps, < 100 ps       850 MHz: worst ps, < 100 ps
=====================  ==============================  ==============================
``u_rank`` other       +53.9, 8                        none
Ports                  +65.4, 2                        none
Macro inputs           +66.0, 18                       +57.1, 5
Sorter insert loop     +69.7, 64                       +76.6, 20
Finish tag             +73.5, 7                        +74.6, 2
Head stage             +81.8, 24                       +98.5, 1
``u_flowq`` other      +88.1, 2                        +73.2, 4
Other (sched, elig)    +93.9, 1 (sched)                +97.6, 1 (elig)
=====================  ==============================  ==============================

No endpoint is below zero. The insert loop, the known risk of the smaller outline, has +69.7 ps at 1 GHz
(release 1.1's trial, at placement: +51.4 ps).

The 1 GHz layout at global route:

.. image:: 023-trial-groute-1000.png

Decision
--------

The floorplan reaches the targets as drawn: no overflow, the channels at most 86%, every class above +50 ps
on the global route, and the tree's cost (flow's figure: +47.8 ps placed, +4.7 ps after the tree and hold
repair, +44.1 ps after repair at global route, at 1 GHz) as in release 1.x. The detailed route was started
on both grades, which ended with 0 violations (no violation at the macro pins), 0 antenna violations and
the flow's setup at +47.4 ps (1 GHz) and +50.6 ps (850 MHz), hold +9.4 ps and +8.8 ps. The channel keeps
its 6.372 um (review row O-8), and no second attempt was needed.

=================================  ===============  ===============  ===============  ===============
Stage (flow's own timing)          1 GHz setup      1 GHz hold       850 MHz setup    850 MHz hold
=================================  ===============  ===============  ===============  ===============
Placement                          +47.8 ps         +18.8 ps         +55.6 ps         +20.9 ps
Clock tree, hold repair            +4.7 ps          +10.0 ps         +3.0 ps          +10.0 ps
Global route, repair               +44.1 ps         +10.0 ps         +34.6 ps         +10.0 ps
Detailed route                     +47.4 ps         +8.8 ps          +51.0 ps         +8.8 ps
ECO, final                         +47.4 ps         +9.4 ps          +50.6 ps         +8.8 ps
=================================  ===============  ===============  ===============  ===============
