021: release 1.2, the QUEUED register as an ECO on both grades
===============================================================

Commit f72a359 was cloned into an empty folder with an empty build folder, and ``make signoff RECORD=1`` and
``make signoff GRADE=1000 RECORD=1`` were started side by side, their whole sign-off runs taking the lock in
turn. During the first frozen sign-off the clone was fast-forwarded to 0e70346, which changes only how the own
clock report and macro hold count parasitic gaps (see Problems); no stage before the own checks reads those
files. Each ``make signoff`` built the frozen layout, signed it off and ran the own checks, then applied the
patch to a copy of the sources, synthesized it, ran the ECO stage on the frozen final database, signed off
the ECO layout with the ECO configuration, ran the own checks on it, and wrote the ECO's record (``make
eco-record``). Then the release runs ``signoff run signoff/pifo_sched_eco.toml -D grade=850 --release`` and
``-D grade=1000 --release`` ran on the same clone, each into a folder of its own, and further DRC draws
(``make eco-drc-draw``) on the 850 MHz ECO layout.

- ``make signoff RECORD=1``, 104 minutes with the waits for the lock, exit 0::

      SIGNOFF PASS pifo_sched-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pifo_sched-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``make signoff GRADE=1000 RECORD=1``, 130 minutes with the waits for the lock, exit 0::

      SIGNOFF PASS pifo_sched-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pifo_sched-eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Every own check passed on all four layouts: utilization, clock report, census (the ECO layouts with the
  spares as a group), idle ratio, macro hold, scan flush (16 of 16 chains) and the resets from random starts
  (9 of 9 runs, on the patched RTL and bench for the ECO layouts).
- The release runs: ``-D grade=850 --release`` 28 minutes, ``-D grade=1000 --release`` 28 minutes after its
  wait for the lock, with the release bars set and the record check against the rows that the recording
  runs wrote::

      SIGNOFF PASS pifo_sched-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS pifo_sched-eco1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

- The ECO configuration's own targets were then added as goals on the frozen figures (no frozen cell moved or
  resized, at most 85 cells removed; 43f108b), the clone was fast-forwarded to that commit, and the release
  runs were repeated into folders of their own: ``-D grade=850 --release`` gave ``SIGNOFF PASS
  pifo_sched-eco850: 30 passed`` with 8 of 8 goals in 27 minutes, and ``-D grade=1000 --release`` gave
  ``SIGNOFF PASS pifo_sched-eco1000: 30 passed`` with 11 of 11 goals in 28 minutes.

Both frozen final DEFs are byte-identical to release 1.1's (md5 4fe4d62e and 0a8b92fb), and the ECO final
DEFs to those of the work builds (md5 dd969a8f and 9630a501), on which ``make views`` wrote and checked the
ECO layouts' views (``PASS check_views: 0 failed`` for each, 232 of 232 timed ports in both modes) and ``make
ECO=1 equiv`` proved the 850 MHz ECO netlist equal to the patched RTL (1,569 of 1,569 points, every output and
macro pin, from any start state).

The ECO layouts, patch cells in magenta and spare groups in cyan, the 850 MHz grade's first:

.. image:: 021-layout-eco-850.png

.. image:: 021-layout-eco-1000.png

The patch
---------

The patch changes the next state of 13 registers of ``u_csr``: ``response_data[11:0]`` (the ``QUEUED`` and
``ID`` bits) and ``response_error`` (0x0028 is now known). Their cones in the patched netlist hold the 12-bit
subtract and the pipeline add, the response mux of those bits, and for ``response_error`` the refusal decode
with its 128-to-1 select of the shaped flags.

==================================================  ===============  ===============
ECO stage                                           850 MHz grade    1 GHz grade
==================================================  ===============  ===============
cells in the patched cones                          388              362
leaves (register, macro and port pins they read)    292              292
gates of the old cones swept                        81               85
repair: cells sized, buffers added                  16, 8 hold       36, 6 + 7 hold
spare gates, tie cells                              400, 40          400, 40
fillers displaced, then refilled                    2,636            2,584
nets with changed pins, of them rerouted            819, 360         791, 352
routed violations after the detailed route          0                0
cells after the ECO (flow's count, fill aside)      54,902           58,410
==================================================  ===============  ===============

Sign-off's ``[frozen]`` check of each ECO layout against its frozen final DEF passed on all 11 items (ports,
pins, pin order, outline, clock tree, placement, and the layers V7, M8, V8 and M9):

=====================================  ===============  ===============
``[frozen]`` figure                    850 MHz grade    1 GHz grade
=====================================  ===============  ===============
cells_added (patch, repair, spares)    836              815
cells_removed (swept, all excepted)    81               85
cells_resized                          0                0
cells_moved                            0                0
nets_rerouted                          1,037            960
=====================================  ===============  ===============

Of the cells added, 440 are spares (the census counts them as their own group: 440 RVT cells, no register,
clock gate or SLVT cell) and the rest the patch with its repair cells. The router reroutes more nets than the
ECO stage stripped, since it moves neighbours to fit the new wires.

Figures
-------

==================================  ===========================  ===========================
Figure (ECO layout; frozen)         850 MHz grade                1 GHz grade
==================================  ===========================  ===========================
Setup slack, func SS / TT / FF      +68.5 / +249.8 / +329.5 ps   +50.2 / +211.8 / +249.4 ps
                                    (frozen +75.9)               (frozen +50.1)
Hold slack, func SS / TT / FF       +27.7 / +16.5 / +9.0 ps      +28.4 / +16.0 / +9.4 ps
Setup slack, shift SS               +882.8 ps                    +723.4 ps
Worst macro input hold, FF          +22.1 ps (frozen +21.7)      +28.0 ps (frozen +26.5)
Clock skew, insertion at SS         31.4, 259.1 ps               34.6, 271.9 ps
Clock slew at SS                    47.8 ps (limit 60)           48.6 ps (limit 53)
Enqueue, dequeue (workload)         850.3, 850.3 Mpps            1,000.0, 1,000.0 Mpps
One flow, eight credits             680.4 Mpps                   800.1 Mpps
Request to descriptor               4 cycles                     4 cycles
Cells after synthesis (patched)     46,755                       48,977
SLVT share                          4.6%                         18.9%
Utilization routed                  55.5%                        57.1%
Idle ratio at TT (at SS)            7.2% (11.9%)                 7.1% (14.1%)
Static drop VSS, VDD                1.45%, 1.30%                 1.60%, 1.43% (goal 2.55%)
Coverage, lines and branches        100%, 99.7%                  100%, 99.7%
Mutants, all and control            96.7%, 85%                   96.7%, 85%
rtl points left to random cycles    221 of 32,391                220 of 32,391
==================================  ===========================  ===========================

Slack by class, frozen and ECO layout
-------------------------------------

``make eco-record`` times both layouts of a grade on each run's own extraction (setup at SS, hold at FF, in
functional mode) and gives the worst slack of each class of endpoint: the patched registers, the macros'
inputs, each unit, and ports (``other``). A path is marked touched when one of its nets joins a cell that the
frozen layout lacks. The session reads the constraints without the flow's extra macro margins, so its macro
figures differ from sign-off's; it is the same for both layouts. The 850 MHz grade's setup:

::

   setup at SS: worst slack in ps by class, frozen and ECO layout
     class       frozen      ECO   change  path of the ECO layout
     macro         88.1     62.6    -25.5  touched: u_csr.now[1]$_SDFF_PP0_/QN to u_head.u_shaper_mem.u_macro/wdata_in[59]
     other         94.4     78.2    -16.2  untouched: u_rank.s4_desc[5]$_DFF_P_/QN to scan_out[1]
     patch        298.2     87.7   -210.5  touched: u_rank.s1_valid$_SDFF_PP0_/QN to u_csr.response_data[8]$_DFFE_PP_/D
     u_ahb        954.1    958.9     +4.8  touched: u_csr.response_error$_DFFE_PP_/QN to u_ahb.error_first$_DFFE_PP_/D
     u_clkctl     200.5    191.5     -9.0  untouched: u_sched.insert[12]$_DFFE_PP_/QN to u_clkctl.enable_flowq$_SDFF_PP1_/D
     u_csr        168.4    141.5    -26.9  touched: u_csr.access_address[8]$_DFFE_PP_/QN to u_csr.cfg_rate_request$_SDFFE_PP0P_/D
     u_deq        183.7    182.9     -0.8  untouched: u_flowq.pop_q_valid$_SDFF_PP0_/QN to u_deq.request_count[4]$_SDFF_PP0_/D
     u_elig       154.2    153.9     -0.3  untouched: u_sched.insert[12]$_DFFE_PP_/QN to u_elig.entry_data[31][27]$_DFFE_PP_/D
     u_flowq       98.1     75.2    -22.9  touched: u_flowq.shaped[109]$_SDFF_PP0_/QN to u_flowq.shaped_count[5]$_SDFF_PP0_/D
     u_head        90.1     90.3     +0.2  untouched: u_head.h2_length[2]$_DFFE_PP_/QN to u_head.h3_charge[28]$_DFFE_PP_/D
     u_rank        75.9     75.8     -0.1  untouched: u_rank.s2_desc[36]$_DFF_P_/QN to u_rank.s3_increment[21]$_DFF_P_/D
     u_sched       80.2     78.7     -1.5  untouched: u_sched.entries[0][6]$_DFFE_PP_/QN to u_sched.insert[13]$_DFFE_PP_/D

Hold at FF changed by at most 0.4 ps in any class of the 850 MHz grade. The record flags two losses over
5 ps on untouched paths, and both were read from the path reports of the two layouts:

- ``other``, ``u_rank.s4_desc[5]`` to ``scan_out[1]``, -16.2 ps: the data path is the same to 0.1 ps
  (685.4 and 685.5 ps). The port budget's reference register changed from ``u_rank.s7_finish[44]`` to
  ``u_head.backlog_count[0]``, whose clock path shares less with the launch, so the reconvergence credit fell
  from 26.7 to 11.7 ps and the reference arrival by 1.2 ps. The constraints pick that reference from the
  registers' arrivals, which the rerouted clock-tree wires moved by fractions of a picosecond.
- ``u_clkctl``, ``u_sched.insert[12]`` to ``u_clkctl.enable_flowq``, -9.0 ps: the cells are the same; the
  nets of ``remap10208`` (34 loads, 29.3 to 29.7 fF) and ``_070145_`` (19.3 to 20.0 fF) were rerouted by the
  router as neighbours of new wires, and the slower slew into ``remap10209`` (136.6 to 150.5 ps) takes 6.3 ps.

The 1 GHz grade's setup:

::

   setup at SS: worst slack in ps by class, frozen and ECO layout
     class       frozen      ECO   change  path of the ECO layout
     macro         59.1     58.3     -0.8  untouched: u_csr.now[23]$_SDFF_PP0_/QN to u_head.u_shaper_mem.u_macro/wdata_in[58]
     other         94.4     94.4     +0.0  untouched: u_rank.s4_flow[6]$_DFF_P_/QN to clockgate$_277/ENA
     patch        271.6     82.7   -188.9  touched: u_rank.s0_valid$_SDFF_PP0_/QN to u_csr.response_data[10]$_DFFE_PP_/D
     u_ahb        730.5    723.4     -7.1  touched: u_csr.response_error$_DFFE_PP_/QN to u_ahb.ahb_hresp$_DFFE_PP_/D
     u_clkctl     131.9    131.7     -0.2  untouched: u_sched.insert[10]$_DFFE_PP_/QN to u_clkctl.enable_flowq$_SDFF_PP1_/D
     u_csr        142.9    139.5     -3.4  touched: u_rank.s4_drop$_DFF_P_/QN to u_csr.drop_count[31]$_SDFF_PP0_/D
     u_deq        195.5    196.6     +1.1  untouched: deq_ready to u_deq.read_pointer[1]$_SDFFE_PP0P_/D
     u_elig       121.5    111.1    -10.4  touched: u_csr.now[2]$_SDFF_PP0_/QN to u_elig.entry_data[31][32]$_DFFE_PP_/D
     u_flowq       74.6     63.6    -11.0  touched: u_flowq.shaped[44]$_SDFF_PP0_/QN to u_flowq.shaped_count[5]$_SDFF_PP0_/D
     u_head        96.7     96.7     +0.0  untouched: u_sched.insert[10]$_DFFE_PP_/QN to u_head.h0_flow[6]$_DFFE_PP_/D
     u_rank        79.3     79.0     -0.3  untouched: u_rank.s3_level[0]$_DFF_P_/QN to u_rank.s4_finish[46]$_DFF_P_/D
     u_sched       49.8     49.9     +0.1  untouched: u_flowq.count[10][2]$_SDFFE_PP0P_/QN to u_sched.insert[10]$_DFFE_PP_/D

Hold at FF changed by at most 1.5 ps in any class of the 1 GHz grade, and no untouched path lost more than
5 ps of setup. The losses on touched paths come from the loads that the patch's cones put on frozen nets:
the shaped flags (128 more loads for the refusal decode), ``now`` and the access address and data.

DRC windows
-----------

Sign-off's DRC checks 44 of the die's 216 windows (an 18 x 12 grid). ``make eco-record`` lists the windows
that hold a cell that the frozen layout lacks or a wire of a net whose routing changed, and maps each DRC run's
window clips to the grid by the middle of the cells in them (44 clips gave 43 distinct windows in most
draws, so the mapping is approximate at window edges).

In the closing runs, sign-off's own draw checked 28 of the 131 windows that the 850 MHz ECO changed and 25 of
the 116 of the 1 GHz ECO. The further draws were chosen from the windows that 16 seeds draw on the 850 MHz ECO
layout (read from the clips that each draw writes before its deck runs, with the deck stopped), greedily by
the changed windows that each adds, and run on the same clone with ``make eco-drc-draw`` (5 to 9 minutes
each at ``-j 12``). Every draw passed with 0 judged markers:

====================  ==============================  ===============================================
grade                 draws                           changed windows checked
====================  ==============================  ===============================================
850 MHz               closing run, seeds 11, 2, 6,    92 of 131 (138 of the 216 windows drawn)
                      7, 9, 8
1 GHz                 closing run, seeds 11, 6, 2     72 of 116 (111 of the 216 windows drawn)
====================  ==============================  ===============================================

Windows are named (column, row) from the south-west corner, 9.84 um wide and 9.225 um high. Changed and not
checked by any draw:

- 850 MHz grade (39): (1,0) (1,1) (1,2) (1,3) (2,0) (2,1) (2,2) (2,3) (3,0) (3,1) (3,2) (3,3) (4,1) (4,2)
  (4,3) (5,1) (6,1) (7,1) (7,9) (8,1) (8,3) (8,9) (9,1) (9,2) (9,3) (10,1) (10,2) (10,5) (10,9) (11,2) (11,3)
  (12,10) (14,1) (15,3) (15,7) (16,1) (17,1) (17,3) (17,6).
- 1 GHz grade (44): (1,0) (1,1) (1,2) (1,3) (1,5) (1,7) (1,9) (1,11) (2,0) (2,1) (2,2) (2,3) (2,8) (2,10)
  (3,2) (3,5) (3,7) (4,2) (4,4) (4,6) (5,1) (5,2) (5,3) (5,7) (6,1) (6,2) (6,3) (6,5) (6,11) (7,11) (8,11)
  (9,10) (10,9) (12,1) (12,8) (12,10) (14,1) (14,8) (14,10) (16,3) (16,5) (16,6) (17,1) (17,6).

Most of the 850 MHz grade's unchecked windows lie over the macro row (rows 0 to 3, columns 1 to 11), where
the changed wires cross the register files. No draw of the 17 seeds read reached a window of columns 1 to 4
in rows 0 to 3, so the draw may leave out windows that hold mostly a black box; that was not confirmed.

Problems
--------

- The ECO's 400 spare gates leave their outputs unconnected, which the timing sessions of the own checks
  count as unannotated drivers: 404 on the 850 MHz ECO layout against 4 on the frozen one, so the idle ratio,
  clock report and macro hold took the ECO's SPEF for another layout's. Each session now counts the outputs
  that drive no net and takes them off the gaps (416d519, 0e70346); the clone took 0e70346 before any own
  check ran.
- The test of review row E-1 as planned could not fail (row E-7); the hand-over test replaced it in
  ``registers``, and ``make ECO=1 eco-bad-case`` shows it failing a copy of the patched RTL without the
  pipeline terms (``BENCH FAIL: QUEUED, hand-over step 4: QUEUED reads 0 (00000000), expected 1 to 1``).
- Rows E-8 and E-9 of doc/design_review.rst record the first ECO stage's repair on estimated parasitics, the
  name clash of a spare group's tie cell and net in sign-off's netlist reader, and the ``[frozen]`` start that
  sign-off's OpenROAD could not read as a database.
- The legalizer moved 22 spare cells of the first column by up to 30 um, since the rows just above the first
  macro are full; they stay spare gates of that column.

Not run or unchecked
--------------------

- DRC on 39 of the 131 changed windows of the 850 MHz ECO layout and 44 of the 116 of the 1 GHz one (listed
  under DRC windows): the draws ran out of the session's time, and the next seeds of the 850 MHz grade add
  three windows or fewer each.
- ``make equiv-mutants`` was not run on the ECO netlists; ``make ECO=1 equiv`` ran on the 850 MHz ECO
  netlist only.
- Sign-off drew no mutant in the new logic. Six mutants of it made by hand (the pipeline term removed; the
  port-register term removed; the E4 term removed; dropped descriptors counted at E4; dropped descriptors not
  counted in E3; the result cut to 10 bits) each failed ``registers`` of the patched bench at 1.176, 1.174,
  1.000 and 0.998 ns in a scratch copy; they are not part of any make target.
