022: release 1.3, read-only writes refused, as a metal-only ECO on both grades
==============================================================================

Commit 459b437 was cloned into an empty folder with an empty build folder, and ``make signoff RELEASE=1`` and
``make signoff GRADE=1000 RECORD=1`` were started side by side, their sign-off runs taking the lock in turn.
The first attempt stopped when the disk filled (see Problems); its layouts were complete, and the runs were
started again on the same clone after it was fast-forwarded to b1116ff, which only adds the development run's
record rows of ``pifo_sched-metal850`` that the release run compares with. Each ``make signoff`` rebuilt
releases 1.1 and 1.2, checked their final DEFs against ``eco/released.md5``, applied both patches to a copy of
the sources, synthesized it, resolved the fragment and proved it, bound and routed it on the release 1.2
final database, signed off the release 1.3 layout, ran the own checks and the own equivalence on it, and
wrote the record (``make metal-record``). The recording run of the 1 GHz grade wrote its rows, which were
committed (84fc80f), the clone was fast-forwarded to that commit, and the 1 GHz grade's release run followed on
the same clone into a folder of its own. The further DRC draws ran beside it, each into a folder of its own
(the command of ``make metal-drc-draw`` without its lock, at ``-j 4``).

- ``make signoff RELEASE=1`` (850 MHz), exit 0; the final DEFs of releases 1.1 and 1.2 equal the released
  ones (``build/850/layout/6_final.def: OK``, ``build/850/eco/layout/6_final.def: OK``)::

      SIGNOFF PASS pifo_sched-metal850: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``make signoff GRADE=1000 RECORD=1``, exit 0; both earlier final DEFs OK::

      SIGNOFF PASS pifo_sched-metal1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``signoff run signoff/pifo_sched_metal.toml -D grade=1000 --release``, 37 minutes, exit 0, with the record
  check against the rows of the recording run::

      SIGNOFF PASS pifo_sched-metal1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

- Every own check passed on both release 1.3 layouts: utilization, clock report, census (spares used and
  left), idle ratio, macro hold, scan flush (16 of 16 chains) and the resets from random starts (9 of 9 runs
  on the twice-patched RTL and bench). ``make METAL=1 equiv`` proved each grade's final netlist equal to the
  twice-patched RTL (1,569 of 1,569 compare points, every output and macro pin, from any start state).

The release 1.3 final DEFs of the clone are byte-identical to those of the development builds (md5 9b429da0
for the 850 MHz grade, 1882e708 for the 1 GHz grade), on which ``make METAL=1 layout-views`` wrote and checked
the views of both grades (``PASS check_views: 0 failed``, 232 of 232 timed ports in both modes), and the
development sign-off of the 850 MHz grade (``SIGNOFF PASS pifo_sched-metal850: 29 passed``) wrote the record
rows.

The release 1.3 layouts (``make METAL=1 picture`` on the development builds), the 15 spare gates used in
cyan and the spare cells left in magenta, the 850 MHz grade's first:

.. image:: 022-layout-metal-850.png

.. image:: 022-layout-metal-1000.png

The fragment
------------

The change sets the next state of ``response_error`` and ``response_data[1:0]`` of ``u_csr``. The slack of
each was read on both release 1.2 layouts first (the flow's extraction, SS setup and FF hold, in ps):

==========================  ===================  ===================
register                    850 MHz grade        1 GHz grade
==========================  ===================  ===================
``response_error``          +63.3 / +45.2        +127.5 / +39.7
``response_data[0]``        +380.0 / +49.5       +135.7 / +61.8
``response_data[1]``        +318.4 / +41.2       +102.5 / +47.6
==========================  ===================  ===================

``eco/readonly.fragment`` writes the new logic in spare kinds alone. Its inputs are the QN nets of
``access_address[5:2]``, ``access_write`` and ``decode_pending``, and nets found by function in the release
1.2 netlist (``scripts/metal_fragment.py``, which simulates each cone over all 16,384 values of
``access_address[15:2]`` and random values of the rest):

- ``accepted``, the global page's branch of ``response_error``'s cone: the net equal to the global page and a
  known register, or failing that to a known register, in either polarity. At 850 MHz it is ``eco_net97``
  (global page and known, 2 stages before the D pin); at 1 GHz ``eco_net47`` (not known, 3 stages). The
  fragment keeps an access there only when it is no write or a write to ``LEVEL_EDF``: four gates of index
  decode and write, one NOR2, and an inverter for the polarity.
- The ID term ``decode_pending`` and index 0 (four gates) sets ``response_data[1]`` and clears
  ``response_data[0]`` at an entry: the net nearest the register whose driver has at least 120 ps of setup
  slack, where OR-ing the term (NOR2 and INV) or AND-ing its complement (INV and NOR2) gives the new next
  state and every load leads to that register alone. At 850 MHz both entries are the D nets (+380.0 and
  +318.4 ps); at 1 GHz bit 0 takes its D net (+135.7 ps) and bit 1 ``eco_net61``, two stages back
  (+297.5 ps), since its D net has +102.5 ps.

Each grade's fragment is 15 gates (5 INV, 3 NAND2, 7 NOR2) and rewires 3 pins. The rewired netlist, with the
gates as free cells, was proved equal to the twice-patched RTL by the project's own equivalence check before
any gate was bound (1,569 of 1,569 compare points at both grades, 46 s and 64 s in the closing runs). No old gate is left unloaded:
each replaced net feeds the gate that takes its place.

Binding and route
-----------------

Each gate went to the nearest free spare of its kind, from the mean of its neighbours, the gates nearest the
rewired pins first (``eco/metal.tcl``; ``reports/metal_binding.txt`` of each grade):

==========================  ==========================  ==========================
gate (function)             850 MHz grade               1 GHz grade
==========================  ==========================  ==========================
``a3_true`` (INV)           ``spare_7_2``               ``spare_9_1``
``index_high`` (NAND2)      ``spare_12_4``              ``spare_10_3``
``index_low`` (NAND2)       ``spare_12_3``              ``spare_9_4``
``index_zero`` (NOR2)       ``spare_12_5``              ``spare_5_6``
``index_zero_inverse``      ``spare_13_2`` (INV)        ``spare_5_2`` (INV)
``id_load`` (NOR2)          ``spare_13_5``              ``spare_5_5``
``level_edf_low`` (NAND2)   ``spare_7_4``               ``spare_9_3``
``level_edf`` (NOR2)        ``spare_7_6``               ``spare_10_5``
``read_only_write`` (NOR2)  ``spare_7_5``               ``spare_9_6``
``accepted_kept`` (NOR2)    ``spare_8_5``               ``spare_9_5``
accepted polarity (INV)     ``spare_8_2`` (input)       ``spare_9_2`` (output)
``id_bit0`` entry           ``spare_8_1`` INV,          ``spare_4_1`` INV,
                            ``spare_8_6`` NOR2          ``spare_4_5`` NOR2
``id_bit1`` entry           ``spare_13_6`` NOR2,        ``spare_4_6`` NOR2,
                            ``spare_13_1`` INV          ``spare_4_2`` INV
==========================  ==========================  ==========================

Distances from the gates' neighbours were 0.6 to 16.4 um at 850 MHz and 1.1 to 19.4 um at 1 GHz. The census
counts, at each grade, 15 spare gates used, each off its tie (5 INVx2, 3 NAND2x1, 7 NOR2x1) and 385 left, each
on it.

The 28 nets whose pins changed at each grade (the 15 new ones, the register and entry nets that gained or
lost a load, and the tie nets of the groups used) lost their wires; ``eco/metal_route.tcl`` read the patched
DEF in a scratch session, turned every other net's wires into special wires (55,698 and 59,195 nets),
routed the 28 on M2 to M7, and ``scripts/def_splice.py`` spliced their wiring back (0 routing violations,
0 antenna violations; 3 violations in the first pass of the detailed route, 0 after the second). Sign-off's
``[frozen]`` passed all 11 items at both grades, ``base_layers`` included:

==================================  ===============  ===============
``[frozen]`` figure                 850 MHz grade    1 GHz grade
==================================  ===============  ===============
cells_added, removed, resized       0, 0, 0          0, 0, 0
cells_moved                         0                0
nets_rerouted                       28               28
==================================  ===============  ===============

Times of the closing pass (machine clock): rebuilding releases 1.1 and 1.2 and building the release 1.3
layout took about 20 minutes for each grade, side by side; each whole sign-off run 34 to 37 minutes (the
850 MHz release run, the 1 GHz recording run and the 1 GHz release run, one after the other on the lock),
the own checks, own equivalence and record about 4 minutes after each ``make signoff``, and each further draw
14 to 18 minutes at ``-j 4``. From the restart to the last draw took 1 hour 46 minutes. Stage times of the
metal ECO (850 MHz grade): slack of the cones 7 s, fragment 9 s, proof before binding 46 s,
binding 7 s, scratch route 11 s, splice 2 s, load 3 s, finish 10 s, GDS 2 minutes.

Figures
-------

==================================  ===========================  ===========================
Figure (release 1.3)                850 MHz grade                1 GHz grade
==================================  ===========================  ===========================
Setup slack, func SS / TT / FF      +68.4 / +248.8 / +329.6 ps   +50.2 / +211.9 / +248.4 ps
                                    (release 1.2: +68.5)         (release 1.2: +50.2)
Hold slack, func SS / TT / FF       +27.7 / +16.5 / +9.0 ps      +28.4 / +16.0 / +9.4 ps
Setup slack, shift SS               +882.8 ps                    +723.4 ps
Worst macro input hold, FF          +22.8 ps (1.2: +22.1)        +28.0 ps (1.2: +28.0)
Clock skew, insertion at SS         31.4, 259.1 ps               34.6, 271.9 ps
Clock slew at SS                    47.8 ps (limit 60)           48.6 ps (limit 53)
Enqueue, dequeue (workload)         850.3, 850.3 Mpps            1,000.0, 1,000.0 Mpps
One flow, eight credits             680.4 Mpps                   800.1 Mpps
Request to descriptor               4 cycles                     4 cycles
Cells after synthesis (patched)     46,821                       48,241
Cells placed (fill aside)           54,902                       58,410
SLVT share                          4.6%                         18.9%
Utilization routed                  55.5%                        57.1%
Idle ratio at TT (at SS)            7.2% (11.9%)                 7.1% (14.1%)
Static drop VSS, VDD                1.45%, 1.30%                 1.60%, 1.43% (goal 2.55%)
Coverage, lines and branches        100%, 99.7%                  100%, 99.7%
Mutants, all and control            96.7%, 85%                   96.7%, 85%
rtl points left to random cycles    203 of 32,391                283 of 32,391
==================================  ===========================  ===========================

The clock skew, insertion and slew equal release 1.2's at both grades: no clock wire moved.

Slack of the changed registers and by class
-------------------------------------------

``make metal-record`` times the release 1.2 and 1.3 layouts of a grade on the flow's own extraction (setup at
SS, hold at FF, functional mode), both layouts alike, with each changed register a class of its own. A path is
touched when one of its nets is a changed net or joins a used spare. The changed registers (setup at SS and
hold at FF in ps; the class takes every data pin, so its hold is the scan input's):

========================  ================================  ================================
register, setup / hold    850 MHz, 1.2 and 1.3              1 GHz, 1.2 and 1.3
========================  ================================  ================================
``response_error``        +63.3 / +22.3, +60.1 / +22.3      +127.5 / +24.3, +126.6 / +24.5
``response_data[0]``      +380.0 / +34.8, +246.6 / +34.6    +135.7 / +61.8, +39.4 / +68.7
``response_data[1]``      +318.4 / +27.3, +210.2 / +27.2    +102.5 / +19.4, +75.3 / +19.4
========================  ================================  ================================

``response_error`` keeps its slack within 3.2 ps: its new term enters on the global page's branch, and the
worst path still runs through the shaped-flag select, whose gates are the same. The data bits lose what the two
added stages and the wires to the spare groups cost; each entry had at least 120 ps before. Every other class
of the 1 GHz grade moved by 0.4 ps or less, setup and hold. The 850 MHz grade's setup:

::

   setup at SS: worst slack in ps by class, frozen (release 1.2) and ECO (release 1.3) layout
     class       frozen      ECO   change  path of the ECO layout
     macro         51.2     51.0     -0.2  untouched: u_csr.now[1]$_SDFF_PP0_/QN to u_head.u_shaper_mem.u_macro/wdata_in[59]
     other         93.3     93.3     +0.0  untouched: u_rank.s4_desc[5]$_DFF_P_/QN to scan_out[1]
     patch         54.1     48.4     -5.7  untouched: u_rank.s1_valid$_SDFF_PP0_/QN to u_csr.response_data[8]$_DFFE_PP_/D
     u_csr        120.1    117.4     -2.7  untouched: u_csr.access_address[8]$_DFFE_PP_/QN to u_csr.cfg_rate_request$_SDFFE_PP0P_/D
     (every other unit class +0.0)

Hold at FF moved by 0.5 ps or less in every class of the 850 MHz grade. The record flags one loss over 5 ps
on an untouched path, ``patch`` (release 1.2's 13 registers) at 850 MHz, read from the path reports of both
layouts: the cells and wires of the path are the same, and the extracted load of ``eco_net101`` rose from 3.1
to 3.2 fF, which slows ``eco_85`` by 2.9 ps and the slews after it. New wires of the changed nets run beside
it, and the extraction counts their coupling; ``u_csr`` (-2.7 ps) is the same effect.

DRC windows
-----------

Sign-off's DRC checks 44 of the die's 216 windows (an 18 x 12 grid of 9.84 by 9.225 um, named (column, row)
from the south-west corner). ``make metal-record`` lists the windows that either ECO changed, release 1.1's
final DEF against release 1.3's (a cell that release 1.1 lacks, or a wire of a net whose routing differs),
marks those over a register file, and maps each draw's window clips to the grid by the middle of the cells in
them. A window over a register file is never counted as checked: the GDS holds the register files as empty
cells, so no run of the GDS sees a wire that ends short of their pins or supply bars (review row M-2).

The draws barely move with the seed on these layouts. Seeds 1 to 12 on the 850 MHz layout and 1 to 8 on the
1 GHz layout were read from the clips that each draw writes before its deck runs (the deck then stopped): the
13 draws of the 850 MHz grade, its own included, reach only 45 distinct windows. The further draws were chosen
greedily by the changed windows off the register files that each adds to the closing run's own draw, until no
read seed added one; each passed with 0 judged markers (15 to 18 minutes each at ``-j 4`` beside the release
run):

====================  ==============================  =================================================
grade                 draws                           changed windows off the register files checked
====================  ==============================  =================================================
850 MHz               closing run, seeds 8, 3, 7      17 of 116 (43 of the 216 windows drawn)
1 GHz                 closing run, seeds 2, 5         12 of 110 (42 of the 216 windows drawn)
====================  ==============================  =================================================

The deck did not check the following changed windows. For them the detailed router's own check of the final
routing stands in: 0 violations after the route of the 28 changed nets at each grade (this run), and 0 after
release 1.2's ECO route (run 021); sign-off's ``routing`` check, which holds every net to the technology LEF's
rules over the whole die, passed.

- 850 MHz grade, over a register file (15): (1,0) (1,1) (2,0) (2,1) (3,0) (3,1) (4,1) (5,1) (6,1) (7,1) (8,1)
  (9,1) (10,1) (12,0) (12,1).
- 850 MHz grade, off the register files and not drawn (99): (0,4) (1,2) (1,3) (1,4) (1,5) (1,6) (1,7) (1,8)
  (1,10) (2,4) (2,5) (2,6) (2,7) (2,8) (3,2) (3,3) (3,4) (3,5) (3,6) (3,7) (3,8) (3,9) (3,11) (4,4) (4,5) (4,6)
  (4,7) (4,8) (4,9) (4,10) (4,11) (5,4) (5,5) (5,6) (5,7) (5,8) (5,9) (5,10) (5,11) (6,4) (6,5) (6,6) (6,7)
  (6,8) (6,9) (6,11) (7,4) (7,5) (7,6) (7,7) (7,8) (7,9) (7,11) (8,4) (8,5) (8,6) (8,7) (8,8) (8,9) (8,11)
  (9,4) (9,5) (9,6) (9,7) (9,8) (10,2) (10,4) (10,5) (10,6) (10,7) (10,8) (10,9) (10,11) (11,5) (12,5) (12,6)
  (12,8) (12,10) (13,6) (13,7) (13,11) (14,4) (14,5) (14,6) (14,8) (14,10) (15,4) (15,7) (16,1) (16,3) (16,4)
  (16,5) (16,6) (16,8) (16,10) (17,5) (17,6) (17,8) (17,10).
- 1 GHz grade, over a register file (7): (1,0) (1,1) (2,0) (2,1) (5,1) (6,1) (12,1).
- 1 GHz grade, off the register files and not drawn (98): (0,7) (0,8) (1,2) (1,3) (1,4) (1,5) (1,6) (1,7) (1,8)
  (1,9) (1,10) (1,11) (2,4) (2,5) (2,6) (2,7) (2,8) (2,9) (2,10) (2,11) (3,2) (3,4) (3,5) (3,6) (3,7) (3,8)
  (3,9) (3,10) (3,11) (4,4) (4,5) (4,6) (4,7) (4,8) (4,9) (4,10) (4,11) (5,4) (5,6) (5,7) (5,8) (5,9) (5,10)
  (5,11) (6,4) (6,5) (6,6) (6,7) (6,8) (6,9) (6,10) (6,11) (7,4) (7,6) (7,7) (7,8) (7,9) (7,10) (7,11) (8,4)
  (8,6) (8,7) (8,8) (8,9) (8,10) (8,11) (9,7) (9,8) (9,9) (9,10) (10,4) (10,6) (10,7) (10,8) (10,9) (10,11)
  (11,7) (12,5) (12,6) (12,7) (12,8) (12,10) (14,5) (14,6) (14,8) (14,10) (15,9) (16,1) (16,3) (16,5) (16,6)
  (16,8) (16,10) (17,5) (17,6) (17,7) (17,8) (17,10).

Most of these windows were changed by release 1.2's ECO, whose spares and rerouted nets spread over the die.
The wires of release 1.3's own 28 nets lie in 14 windows at 850 MHz ((2,5) (3,5) (3,6) (3,7) (3,8) (4,5) (4,6)
(4,7) (4,8) (5,6) (5,7) (5,8) (6,6) (6,7)) and 21 at 1 GHz (columns 1 to 6, rows 5 to 11), and no draw reached
any of them; the scratch session's detailed route of those nets ended with 0 violations.

CI
--

``.ci/run`` passed on a clean clone of 0592b38 with an empty HOME in 845 s, alone on the machine but for the
equivalence mutants: ``ci: layout checks exit 0, function checks exit 0, ECO checks exit 0``. Its release 1.3
part ran sign-off's lock, design, bench, coverage and mutants checks of the twice-patched copy at 1.176 ns and
the same but mutants at 1.000 ns, the drift runs at both grades, the 13 hand-made mutants (``13 of 13 mutants
failed the bench as expected, in 9 s``) and release 1.2's ``eco-bad-case``.

Problems
--------

- The disk filled during the first closing attempt (probes of DRC draws, two development sign-offs and the
  clone's builds): the development sign-off of the 1 GHz grade and the clone's sign-offs stopped with
  ``OSError: [Errno 28] No space left on device``. Old build folders were removed and the runs started
  again; the clone's layouts, built before the disk filled, were checked byte for byte against the
  development builds (DEF, netlist and SPEF; the GDS differ only in their time stamps, at equal size).
- The clone first had no copy of the locked limits beside it, and sign-off's ``lock`` read N/A; a link to
  them was put beside the clone and the run started again, and ``lock`` then passed.
- Rows M-9 to M-11 of doc/design_review.rst record the fragment's first form (an XOR at each data register's
  D pin, which missed setup at 1 GHz), the entry chosen by slack alone (behind a weak driver), and the
  spares' dont-touch flag.
- ``make equiv-mutants`` first stopped on a ValueError in ``tests/equiv/mutants.py`` (9faf245).
- The release 1.3 layouts lose up to 5.7 ps of setup on untouched paths at 850 MHz (``patch`` class,
  ``u_rank.s1_valid`` to ``response_data[8]``): the cells and wires of that path are the same, and the
  extracted load of ``eco_net101`` rose from 3.1 to 3.2 fF, which slows ``eco_85`` by 2.9 ps and the slews
  after it; the new wires run beside it, and the extraction counts them.

Not run or unchecked
--------------------

- DRC on the changed windows that no draw reached, and on every changed window over the register files (listed
  under DRC windows): the deck did not check them, and the detailed router's check of the final routing stands
  in for them.
- ``make METAL=1 equiv-mutants`` ran on the 850 MHz grade's release 1.3 netlist in the development build
  (DEF and netlist byte-identical to the clone's), beside the other runs at two threads: 26 of 28 tied pins
  caught (87 to 458 s each); ``u_sched.level_count[1][2]`` and ``u_elig.entry_data[12][35]``, the list's
  two listed misses, ended with no answer (exit 2) after 1,047 and 1,012 s, so the target fails
  (``FAIL mutants: 2 not caught``). It was not run on the 1 GHz netlist.
- Sign-off drew no mutant in the new logic of either ECO; the 13 hand-made mutants of ``eco/mutants.txt``
  (release 1.2's six and one more, release 1.3's six) each fail their named test at 1.176 ns (``make METAL=1
  hand-mutants``, 22 s) and at 1.000 ns in a scratch run of the same script; CI runs them at 1.176 ns only.
- Mutant 109 survived in the development sign-off of the 850 MHz grade (control share 80%), run beside other
  jobs, and not in the closing runs; it has no test of its own.
- The twice-patched bench's random runs write no read-only register; the cycle count of a refused write is
  checked only against the read that follows it.
- The register-file figures are estimates, as in earlier releases (typical timing view only, no power
  characterization, no layout).

