029: a metal-only ECO on release 2.2's layouts, the ID bumped as a demonstration
=================================================================================

Release 2.2 keeps release 2.0's spare grid (40 groups of ten gates, each group on its own tie cell), and no
patch has yet been made for its layouts. To show that ``make METAL=1`` still works on them, we made a small
change that needs spare gates and took it through the metal targets at both grades. The change sets the
``ID`` register to 0x5046_0103 (``eco/demo_id.patch``, RTL and bench, and ``eco/demo_id.fragment``). It is a
test of the targets and no release change. The patch and fragment are held in commit 938dc57; release 2.3 took
them out of ``eco/``, which holds ECO scripts only (run 030). ``rtl/`` on the branch is main's, and the patch applies only to
the copy of the sources in ``build/GRADE/metal/src``.

Synthesis folds the ID constant into the response's read multiplexer, so no tie or constant net is left to
restrap, and bit 0 must be set in ``u_csr.response_data[0]``'s cone by new gates. That takes seven spare gates
at each grade.

Release 2.2's final layouts were not rebuilt here. Both grades' folders were copied from a finished build of
the same layout inputs, made at 39b1a88, whose RTL, constraints and flow are main's. ``make GRADE=850 finish``
and ``make GRADE=1000 finish`` on this branch then ran nothing and printed no ``inputs changed``. The frozen
final DEFs have md5 96817daf (850 MHz) and 1a3a4f3e (1 GHz). These ran on this branch, with the scripts of
18248c0 and the patch and fragment of 26cbdae, one heavy run at a time, each with eight threads:

- ``make METAL=1 METAL_PATCH=eco/demo_id.patch METAL_FRAGMENT=eco/demo_id.fragment
  METAL_REGISTERS='u_csr.response_data[0]$$_DFFE_PP_' finish`` at both grades, after the patched copy's
  ``design.json`` had been made (see Problems). The dollar is doubled because make expands the word before
  it is exported to the layout session.
- ``make METAL=1 ... GRADE=1000 signoff``, with sign-off's own run from 15:48 to 16:29::

      SIGNOFF FAIL pifo_sched-metal1000 (not signed off): 29 passed; failed: record; not applicable: antenna,
      rebuilt, levels, faults

- At 850 MHz the first whole run was stopped from outside after four minutes (see Problems), so a subset ran
  into a folder of its own, ``signoff run signoff/pifo_sched_metal.toml -D grade=850 --only
  frozen,bench,equiv,lvs,routing,slack,placement,goals -j 4 --out build/850/metal/signoff/demo``, in 14
  minutes::

      SIGNOFF PARTIAL pifo_sched-metal850 (not signed off): 8 passed; not run: lock, design, coverage, mutants,
      gatesim, size, rtl, structure, crossings, macros, grid, antenna, power, ir, drc, corners, parasitics,
      clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

- A second whole run at 850 MHz (``make METAL=1 ... signoff``, from 16:31) passed the 21 checks that it
  finished, ``frozen``, ``equiv``, ``slack``, ``lvs`` and ``routing`` among them. The kernel's out-of-memory
  killer then stopped it at 16:52, while two sign-off runs of other worktrees ran beside it on locks of their
  own, and it gave no verdict. Its own checks, the own equivalence and ``make record`` ran after it.
- ``make METAL=1 ... metal-record`` at 1 GHz. At 850 MHz, where no sign-off run reached its DRC, the same
  margin sessions and ``scripts/eco_windows.py`` without a draw were run outside the target.

The record item fails because ``runs/signoff.csv`` holds release 1.3's rows for ``pifo_sched-metal850`` and
``-metal1000``, on the release 1.x outline (die area 19,607 um2 against 15,796 um2 here). We did not record
this run, since the demonstration is no release.

.. image:: 029-layout-metal-850.png

.. image:: 029-layout-metal-1000.png

The used spares are drawn in cyan and the rest in magenta, the 850 MHz grade first.

The fragment
------------

The fragment decodes index 0 from the QN nets of ``access_address[5:2]`` and ANDs it with
``decode_pending``. No page term is needed, because every page loads the response with the register of its
index, and an access to the flow page overwrites it later. An entry then ORs the term into ``response_data[0]``'s cone
at the net nearest the register with at least 120 ps of setup slack. At both grades that is the D net itself
(``_031096_`` with +314.2 ps at 850 MHz, ``_033230_`` with +263.1 ps at 1 GHz):

::

   metal_fragment: id_bit0 is _031096_, the entry of id_load (or), 0 stages before the pin, 1 load(s), 314.2 ps of setup slack
   metal_fragment: 7 gates (2 INV, 2 NAND2, 3 NOR2), 1 pins rewired

The rewired netlist, with the gates as free cells, was proved equal to the patched RTL before binding (1,968
of 1,968 compare points, 67 s and 70 s). No old gate was left unloaded.

Binding and route
-----------------

Each gate went to the nearest free spare of its kind (``reports/metal_binding.txt``, distance from the mean
of the gate's neighbours):

=======================  ============================  ============================
gate (kind)              850 MHz grade                 1 GHz grade
=======================  ============================  ============================
``index_high`` (NAND2)   ``spare_14_4``, 7.3 um        ``spare_7_4``, 8.5 um
``index_low`` (NAND2)    ``spare_14_3``, 7.5 um        ``spare_7_3``, 8.1 um
``index_zero`` (NOR2)    ``spare_15_5``, 12.7 um       ``spare_7_5``, 1.2 um
``index_zero_inverse``   ``spare_14_2``, 1.8 um        ``spare_7_2``, 1.9 um
(INV)
``id_load`` (NOR2)       ``spare_14_6``, 6.0 um        ``spare_7_6``, 11.3 um
``id_bit0_nor`` (NOR2)   ``spare_14_5``, 7.3 um        ``spare_8_6``, 2.0 um
``id_bit0_kept`` (INV)   ``spare_14_1``, 10.2 um       ``spare_8_1``, 6.2 um
=======================  ============================  ============================

At 850 MHz the gates used all of group 14's NOR2 gates, so ``index_zero`` went to group 15. The census counts
7 spare gates used at each grade, each off its tie (2 INVx2, 2 NAND2x1, 3 NOR2x1), and 393 left, each on it.

The 15 nets whose pins changed lost their wires: the 7 new nets, the QN nets of ``access_address[5:2]`` and
``decode_pending``, the old D net, and the tie nets of the two groups used. The scratch session held the
other 60,330 (850 MHz) and 62,369 (1 GHz) nets as special wiring and routed the 15 on M2 to M7. The detailed
route ended with 0 violations (1 after its first pass at 850 MHz, 2 and then 1 at 1 GHz) and 0 antenna
violations, and the splice added no via. The target took about 6 minutes at 850 MHz, in two parts (see
Problems), and 7 minutes at 1 GHz, synthesis of the patched copy and the GDS included.

Frozen layers
-------------

Sign-off's ``[frozen]`` check passed all 11 items at both grades, ``base_layers``, ``clock_tree`` and
``placement`` among them, against the frozen final DEF:

==================================  ===============  ===============
``[frozen]`` figure                 850 MHz grade    1 GHz grade
==================================  ===============  ===============
cells_added, removed, resized       0, 0, 0          0, 0, 0
cells_moved                         0                0
nets_rerouted                       15               15
==================================  ===============  ===============

Slack
-----

The changed register, on the flow's extraction, setup at SS and hold at FF in ps:

==============================  ======================  ======================
``response_data[0]``            850 MHz grade           1 GHz grade
==============================  ======================  ======================
frozen layout                   +314.2 / +40.9          +263.1 / +30.1
ECO layout                      +182.2 / +57.0          +173.8 / +41.0
==============================  ======================  ======================

The new worst path at 850 MHz runs from ``access_address[5]`` through the old cone and the two entry gates
(``spare_14_5``, ``spare_14_1``). The QN net of ``access_address[5]`` now carries 4.6 fF instead of 1.1 fF,
since it reaches the spare group, which costs 22 ps at that flop.

The flow's finish reports the same worst slack before and after the ECO, setup +38.3 ps and hold +9.5 ps at
850 MHz, and +38.5 ps and +9.7 ps at 1 GHz. ``make metal-record`` found no loss over 5 ps on an untouched path at
either grade. The largest change is in the ``u_csr`` class (setup -0.7 ps at 850 MHz and -0.3 ps at 1 GHz),
and hold moved by 0.0 ps in every class. On sign-off's own extraction the ECO layouts have:

==================================  ===================  ===================
Figure (ECO layout)                 850 MHz grade        1 GHz grade
==================================  ===================  ===================
Setup slack, func SS                +53.5 ps             +49.3 ps
Hold slack, worst corner            +9.4 ps              +8.5 ps
Static drop                         not run              1.40%
Bench at RTL (patched copy)         16 of 16             16 of 16
Bench on the netlists (gatesim)     not run              24 of 24 items
==================================  ===================  ===================

Own checks
----------

Every own check passed at both grades but the clock report, and at 1 GHz the utilization check. Both fail on
the frozen layouts as well:

- ``clock_report``: the core clock's skew at SS is 40.4 ps at 850 MHz and 43.5 ps at 1 GHz, over the 40 ps
  target of ``flow/settings.tcl``. ``make GRADE=850 own-clock-report`` and ``GRADE=1000`` on the frozen
  layouts give the same figures, and no clock wire moved.
- ``utilization`` at 1 GHz: 66.5% of the core used at the floorplan, against 65% planned. The figure comes
  from the frozen build's floorplan record, so ``make GRADE=1000 own-utilization`` fails the same way.

The census, idle ratio, idle clock-gate check, gate pulse check, macro hold, scan flush (16 of 16 chains) and
the resets from random starts (9 of 9 runs) passed, and the own equivalence proved each final netlist equal
to the patched RTL (1,968 of 1,968 compare points). The gate pulse check's runs of the bench on the final
netlists read ID as 0x5046_0103 (``BENCH PASS`` in its ``final/registers`` run at each grade).

Problems
--------

- The binding stopped on the first spare pin. Release 2.0's flow marks each group's tie net dont-touch, as well
  as the spares, and ``eco/metal.tcl`` cleared the mark only on the spare. It now lifts the net's mark for
  each pin that it takes off the net and puts it back (6314772).
- The own utilization check failed every used spare, since its spare-grid item wants every spare input on
  its tie. ``make METAL=1 own-utilization`` now gives it the binding report, and the bound spares are held to
  their group and grid point only (18248c0): ``PASS spares: 40 of 40 groups, 7 spares bound by the ECO``.
  The first 850 MHz ``make METAL=1 signoff`` still ran the old check.
- ``make METAL=1 finish`` in a fresh build folder needs ``build/GRADE/metal/design.json`` first, since the
  RTL file list is read from it when the Makefile is parsed. It was made with ``make METAL=1 ...
  build/GRADE/metal/design.json``. Release 1.3 had a ``metal-sources`` target for this, which the current
  Makefile lacks. Release 2.3 mends it: make makes the copy and its description first (run 030).
- The first whole sign-off of the 850 MHz grade ended with exit 143 (SIGTERM) at 15:07, four minutes in, from
  outside this run. Other sign-off runs on the machine then held the lock until 15:48. The second ended with
  exit 137 at 16:52, killed for memory, and a third could not finish by 17:30, so the 850 MHz grade has no
  whole sign-off run.
- ``make metal-record`` stops without sign-off's DRC clips, so at 850 MHz its steps ran outside the target.

Not run or unchecked
--------------------

- DRC of the changed windows (16 x 10 windows of 10 um). At 850 MHz seven windows hold new wiring, (4,6)
  (4,7) (4,8) (5,6) (5,7) (5,8) (5,9), and no deck ran on that layout. At 1 GHz six do, (1,4) (2,4) (3,4)
  (3,5) (3,6) (4,5), and sign-off's draw reached none of them. For both the detailed router's check of the 15
  routed nets (0 violations) and sign-off's ``routing`` check over the whole die stand in. No further draw
  (``make metal-drc-draw``) was made.
- At 850 MHz sign-off's ``bench``, ``gatesim``, ``rtl``, ``mutants``, ``power``, ``ir``, ``drc``, ``goals``
  and ``record`` were not reached by a whole run. ``bench`` and ``goals`` passed in the subset, and the gate
  pulse check ran the bench's ``registers`` test on the final netlist. The others were not run.
- No hand-made mutant of the new logic and no ``equiv-mutants`` run. The patched RTL and bench ran only in
  sign-off's bench, gate-level and mutant checks and in the own checks.
- No release run (``--release``) and no recording run. CI was not run on this branch.
- The spares' dont-touch marks after the DEF round trip of the metal stages were not read back. They matter
  only to a later ECO on this layout.
