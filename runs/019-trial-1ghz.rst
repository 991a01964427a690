019: the present RTL at 1 GHz
=============================

The RTL of release 1.0 was synthesized and laid out at a core period of 1,000 ps
(``make finish GRADE=1000``), with the flow, outline and floorplan of the 850 MHz grade. The first pass
(flow of commit 91c07ef) gave +45.6 ps after placement and +15.1 ps after the clock tree. The figures below
are from the second pass, at commit a65eb94, whose flow gives the register files' inputs 10 ps more hold
margin.

Placement by class
------------------

``make layout-script GRADE=1000 SCRIPT=scripts/path_classes.tcl`` with ``CLASS_STAGE=3_place`` and
``CLASS_MARGIN=100`` timed the placed layout at SS in functional mode, with scan flops, clock gates,
derates and uncertainty, and sorted every endpoint within 100 ps of failing by class:

=====================  =========  ===============  ===============  ==================================================
Class                  Worst ps   Endpoints < 0    Endpoints < 100  Worst path
=====================  =========  ===============  ===============  ==================================================
``u_flowq`` other      +46.8      0                3                ``shaped[45]`` to ``shaped_count[5]``
Sorter insert loop     +51.4      0                50               ``u_sched.insert[18]`` to ``u_head.h0_flow[6]``
Macro writes           +53.0      0                10               ``u_csr.now[11]`` to the shaper macro's write data
``u_rank`` other       +74.2      0                4                ``s2_desc[32]`` to ``s3_increment[22]``
Head stage             +83.1      0                5                ``h2_length[2]`` to ``h3_charge[35]``
Finish tag (s3 to s4)  none       0                0
Ports, crossings       none       0                0
=====================  =========  ===============  ===============  ==================================================

No endpoint is below zero. Synthesis gave 48,310 cells (46,304 at 850 MHz) and estimated the 1,000 ps clock
missed by 37 ps, on an output path that placement then buffered. Placement gave 55,126 cells with 14.8% SLVT,
WNS +46.8 ps, TNS 0 and hold +21.1 ps.

.. image:: 019-trial-placement.png

The placement keeps the plan: macro row on the south, ``u_rank`` and ``u_head`` over the west macros, the
sorters in the middle, dequeue logic toward the east.

Decision
--------

The bar for leaving the RTL step was +45 ps placed, or zero after a trial clock tree. Both are met, so the
RTL is unchanged and the grade went on to routing. The finish tag, which limited release 1.0 beside the
insert loop, is not among the 72 endpoints within 100 ps at 1,000 ps. Which mapping of synthesis made the
difference was not studied.

Routed
------

=================================  ===============  ===============
Stage (flow's own timing)          Setup WNS        Hold
=================================  ===============  ===============
Placement                          +46.8 ps         +21.1 ps
Clock tree, hold repair            +3.1 ps          +10.0 ps
Global route, repair               +34.7 ps         +10.0 ps
Detailed route                     +39.0 ps         +8.6 ps
ECO, final                         +39.0 ps         +6.6 ps
=================================  ===============  ===============

The clock tree cost 44 ps at placement's estimate, the same as in release 1.0 (runs 004 and 005), and
repair at global route won 31 ps back. Sign-off's quick run (``make signoff-quick GRADE=1000``) on this
layout passed ``slack`` and ``electrical``: setup +45.3 ps at SS, +196.6 at TT, +241.8 at FF; hold +26.7 ps at
SS, +14.6 at TT, +8.4 at FF (a scan input). The macro-hold check on its FF extraction gave a worst register
file input of +13.2 ps (``u_flowq.u_desc_mem_1`` write data), against 10.
