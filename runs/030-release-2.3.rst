030: release 2.3, release 2.2's open items closed on its layouts
==================================================================

Release 2.3 changes no RTL, constraint, flow script or setting. It adds the proof of the release RTL against
release 2.1's RTL, runs the equivalence mutants and the bounded check on release 2.2's netlists, takes the
demonstration patch out of ``eco/``, lets a metal-only ECO start in an empty build folder, mends the run records'
tables and adds a check of every document, and holds release 2.2's final DEFs to the released sums. Both grades'
final DEFs are release 2.2's byte for byte (md5 ba7be05b at 850 MHz, eb6a2bc0 at 1 GHz), and ``ID`` stays
0x5046_0102.

Equivalence with release 2.1's RTL
----------------------------------

Release 2.2's check (run 028) ended with no answer on the release RTL after commit 39b1a88 had moved each flow's
head, count and next rank from ``u_flowq``'s arrays into registers of the flow's generate block. The checker's
help was read first (its pages on jobs, pairing and hints are not installed here, tools/README.rst). Three jobs
on the 850 MHz synthesized netlist of the release RTL (md5 5e3d5b31, the same as the closing clone of release
2.2), each against release 2.1's RTL with release 2.2's job, six threads, beside other runs:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - job
     - verdict
     - time
   * - hints with the ladder's source names in release 2.1's names, netlist as synthesized
     - no answer, 7,002 registers without partner
     - about 7 min
   * - netlist with release 2.1's register names, hints renamed the same way
     - 1,569 of 1,569 points proved
     - 143 s
   * - netlist with release 2.1's register names, hints as synthesized
     - 1,569 of 1,569 points proved
     - 123 s

The checker pairs registers by name, and a hint that names the pairs does not lead it there; the renamed
netlist alone is enough. ``make equiv-previous`` is now a chain on the synthesized netlist of each grade:

1. the netlist is proved equal to the release RTL with the job of ``make equiv``;
2. ``scripts/rename_registers.py`` gives a copy of it release 2.1's names for the 2,944 moved registers (rules
   in ``tests/equiv/previous_names.txt``: 384 head, 512 count and 2,048 next-rank bits). It refuses the copy
   unless each renamed instance is a flip-flop, each rule renames as many as it expects, no two get one name, no
   new name is a name in the netlist already, and the copy with the renaming undone is the netlist byte for
   byte, with the same cells and pin lists;
3. the copy is proved equal to release 2.1's RTL (commit 83ec8fd) with release 2.2's job.

Each proof compares every output and every macro pin in every cycle, for every input sequence from any start
state of the netlist, with scan off, so the macros' address and data pins are compared in the cycles in which
their enables are asserted as well. Run in the clean clone of release 2.2 (close22d, fast-forwarded to this
release's scripts, which change no layout input), four threads, beside the equivalence mutants:

============================================  ======================  ======================
``make equiv-previous``                       850 MHz grade           1 GHz grade
============================================  ======================  ======================
1. netlist against the release RTL            1,968 of 1,968, 35 s    1,968 of 1,968, 52 s
2. registers renamed                          2,944, checked          2,944, checked
3. renamed copy against release 2.1's RTL     1,569 of 1,569, 116 s   1,569 of 1,569, 198 s
whole target                                  2 min 41 s              4 min 22 s
============================================  ======================  ======================

The lines of step 3 at 850 MHz::

    rename: 2944 registers renamed by 3 rules (384, 512, 2048), one to one, every connection as it was
    equiv: proved 91 outputs and 1460 macro pins, 1569 of 1569 compare points, for every input sequence from
    any start state of the netlist

Release 2.1's RTL has 1,569 points (91 outputs and 1,460 macro pins); the release RTL has 1,968, the 399 more
being the pins of its 133 gates. The release RTL is thus proved equal to the synthesized netlist, the netlist to
its renamed copy by construction and check, and the copy to release 2.1's RTL.

Bad cases (``make equiv-previous-bad``), each held to a found difference (exit 1):

- release 1.3's RTL (3df3b0b), another ``ID``: differs at ``ahb_hrdata[1]`` in frame 344 at both grades;
- a copy of the release RTL in which flow 5's count falls by two on a take
  (``tests/equiv/previous_bad_count.patch``), synthesized into a build folder of its own: differs at
  ``u_flowq.u_desc_mem_0.u_macro.wen_in`` in frame 326 at both grades.

The target took 15 min 52 s at 1 GHz. Its first run at 850 MHz found both differences but failed, since it read
the second case's status by a path that make had expanded before the folder existed (review row S-2); after the
fix (2bea936) it passed at 850 MHz in 13 min 27 s.

``make rename-bad`` (in CI) holds the renaming's checks to failing: two registers to one name, a name that is
taken, a count not met, a clock gate renamed, and a copy with two connections of a register traded.

Equivalence mutants and the bounded check
-----------------------------------------

``make equiv-mutants`` ties one pin for each entry of ``tests/equiv/mutants.txt`` in a copy of the final
netlist and requires the equivalence job of ``make equiv`` to find a difference. All 37 entries name instances
of release 2.2's netlists as they stand (each is found exactly once at both grades), so none needed renaming.
It ran in the clean clone of release 2.2 (close22d, b210e0b with this release's scripts, e8e52d8), on its final
netlists (DEFs ba7be05b and eb6a2bc0), two checks at a time with four threads each (``EQUIV_MUTANTS_JOBS=2``,
review row S-4), both grades side by side and beside the closing runs:

==========================================  ===================  ===================
``make equiv-mutants``                      850 MHz grade        1 GHz grade
==========================================  ===================  ===================
caught (a found difference)                 29 of 37             29 of 37
no answer (exit 2, 1,191 to 1,684 s each)   8                    8
missed (a pass)                             0                    0
run time                                    195 min              189 min
==========================================  ===================  ===================

The eight with no answer are the same at both grades: the four listed misses of release 2.1
(``u_sched.level_count[1][2]``, ``[0][0]`` and ``[2][0]``, ``u_elig.entry_data[12][35]``), and four that the
checker had caught on release 2.1's netlists (in 250 to 370 s) and now ends with no answer, thousands of
registers left without a partner (4,427 for the head-read slot at 850 MHz): ``u_flowq.head_read_q_slot[1]``,
``u_head.head_refusals[0]``, ``u_head.pending_next`` and ``u_head.picked_read``. The target fails on them, as it must, and they are listed in
``tests/equiv/mutants.txt``.

``make equiv-bounded`` decides listed misses by a bounded check from reset with the macros cut at their pins,
each trace replayed from an unknown power-up. Three entries were added for the new misses, each reached by the
fill run (13 shaped flows, two descriptors each, dequeues on): the head-read slot with every input scripted to
cycle 400 and the macros' read data left to the search, and the head stage's turn and picked-read registers
from a prefix that ends at the cycle where the fill run with the macros' own model already differs (375 and
363). Tried on the 850 MHz netlist before the entries were fixed: a prefix of 340 cycles with the enqueue port
held idle after it found no difference for the head-read slot and the picked read in 400 cycles, and
``u_head.head_refusals[0]`` showed no difference in the fill run of 13 flows to 2,000 cycles or of 64 flows to
1,500 cycles; its fault shows only after seven refused head reads in a row, which neither run makes. After the
closing runs a third run was tried on the 850 MHz netlist with a scenario that is not kept: one descriptor each
for 40 and for 100 flows with dequeues held, then dequeues on, so that takes and the head stage's reads meet
at descriptor macro 0; neither the run with the macros' model nor the search found a difference in 600 and 800
cycles. It has no entry and stays a listed miss of both checks.

``make equiv-bounded`` with the seven entries ran in the same clone at c1410f6, both grades side by side, four
threads for the equivalence run before it, beside the release runs:

=================================  ==================================  ==================================
entry                              850 MHz grade                       1 GHz grade
=================================  ==================================  ==================================
``u_sched.level_count[1][2]``      differs at cycle 153                differs at cycle 153
``u_sched.level_count[0][0]``      differs at cycle 153                differs at cycle 153
``u_sched.level_count[2][0]``      differs at cycle 153                differs at cycle 153
``u_elig.entry_data[12][35]``      differs at cycle 891, 753 s         differs at cycle 891, 796 s
``u_flowq.head_read_q_slot[1]``    differs at cycle 362, 298 s         differs at cycle 362, 304 s
``u_head.pending_next``            differs at cycle 375, 327 s         differs at cycle 375, 314 s
``u_head.picked_read``             differs at cycle 363, 317 s         differs at cycle 363, 301 s
whole target                       7 of 7, 42 min                      7 of 7, 43 min
=================================  ==================================  ==================================

The points: the three level counters at descriptor macro 0's ``wdata_in``, the eligibility entry at macro 1's
``ren_in``, the head-read slot at the shaper memory's ``wdata_in``, and the turn and picked-read registers at
macro 0's ``raddr_in``, each known and different in both designs in the replay from an unknown power-up. With
the 37 entries, 29 are decided by the equivalence check and 7 by the bounded check at each grade; one,
``u_head.head_refusals[0]``, by neither.

``make equiv-bounded-bad`` (the first entry's check on the untied netlist, search cut at 900 s) failed as it must
at both grades in the closing clone (``NOT DECIDED: no difference in the first 157 of 170 cycles; the search
ended at its time limit`` at 850 MHz, 21 min). In the same clone the four old entries were decided again at both
grades by the bounded check as it stood at 2bea936 (4 of 4, 32 and 34 min).

Metal-only ECO from an empty build folder
-----------------------------------------

``eco/demo_id.patch`` and ``eco/demo_id.fragment`` left the tree (they are in commit 938dc57; run 029 says so).
The Makefile now includes a file that make makes after the patched copy and its description, so a metal ECO in
an empty build folder needs no step by hand (review row S-5). It was tried once, at 850 MHz, in the clean clone
of release 2.2 with its final layout in place and no ``build/850/metal`` folder, with run 029's patch and
fragment copied to a folder outside the repository::

    make GRADE=850 METAL=1 METAL_PATCH=/var/cache/pifo/outside/demo_id.patch \
      METAL_FRAGMENT=/var/cache/pifo/outside/demo_id.fragment METAL_REGISTERS='u_csr.response_data[0]$$_DFFE_PP_' finish

It made the copy (``eco_copy: 18 files in build/850/metal/src, 2 patched``), synthesized it, proved the rewired
netlist equal to the patched RTL (1,968 of 1,968 points), bound 7 spare gates, routed the 15 changed nets with 0
violations and 0 antenna violations, and finished in 4 min 34 s with exit 0 (``flow: 6_final wns 45.1 ps tns 0.0
ps hold 9.7 ps``; final DEF md5 4b26f393). This time it ran on release 2.2's released layout (ba7be05b). No
sign-off run, own check or record of this layout was made: it is a test of the targets, not a release.

Documents
---------

The tables of runs 021 (the ``[frozen]`` figures), 027 (power by class) and 028 (release 2.1 against release
2.2, and slack by class) are mended, one row a line; the figures are those of the broken text. ``make
check-docs`` parses every .rst of doc/, runs/ and tools/ with docutils 0.19 and fails on any message of warning
level or above and on a row of a simple table that runs past the table's right edge with a gap of two spaces in
its last cell, which docutils takes into that cell without a word (review row S-3). On the records as they stood
it failed on runs 021, 027 and 028 (three malformed tables and four joined rows in run 028); it now passes all
35 files. ``make check-docs-bad`` holds the two bad cases of ``tests/rst`` (a malformed table, two rows joined)
to failing. CI runs both and installs docutils.

Releases
--------

``make rebuild-2.x`` and ``make rebuild-2.x GRADE=1000`` ran in the development checkout (at d14e96d, with the target and sums of 89622a0), whose
worktrees of releases 2.0 and 2.1 were stale (their git folder belonged to an earlier checkout), so all three
commits were checked out again and built from empty build folders, eight threads, beside the closing runs'
sign-off: 0960c3f, 83ec8fd and b210e0b, six layouts, each final DEF ``OK`` against ``releases/released.md5`` (23
min for each grade's three). Release 2.2's two sums are new in that file.

Closing runs
------------

Commit 2bea936 was cloned into an empty folder with an empty build folder (``/var/cache/pifo/close23``), and
both grades were built and signed off there, the whole sign-off runs one at a time on one lock, each with ``-j
8``. A first clone of 89622a0 was stopped in its 850 MHz sign-off run when the bad cases' status fault (row S-2)
was found, so that the closing commit holds the fix; it gave no verdict.

- ``make signoff RECORD=1`` (850 MHz), 21:08 to 22:18 (flow to 21:17, sign-off's own run 21:17 to 22:07, 3,084 s
  beside the equivalence mutants and the other grade's flow), every own check passing, the own equivalence
  proving 1,968 of 1,968 points (114 s), and ``make record``; exit 0::

      SIGNOFF PASS pifo_sched-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make signoff GRADE=1000 RECORD=1``, its flow beside the other grade's, its sign-off run after the other's on
  the lock (22:07 to 23:06), then every own check and the own equivalence (1,968 of 1,968 points); exit 0::

      SIGNOFF PASS pifo_sched-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``signoff run signoff/pifo_sched.toml -D grade=850 --release --out build/850/signoff/release -j 8``, on the lock
  after both recording runs (23:13 to 00:07; mutants 86.7% and control 80%, the same survivors; the record item
  22 of 22 against the rows of ``runs/signoff.csv``)::

      SIGNOFF PASS pifo_sched-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run ... -D grade=1000 --release``, after it on the lock (00:07 to 00:43; mutants 86.7% and control
  80%, the same survivors; record 22 of 22)::

      SIGNOFF PASS pifo_sched-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs are md5 ba7be05b (850 MHz) and eb6a2bc0 (1 GHz), release 2.2's. Both recording runs wrote their 20
figures to ``runs/signoff.csv``, and the file came out byte for byte as committed: no recorded figure moved.
Lines of the own checks, the same at both grades as in run 028 (850 MHz, then 1 GHz)::

    TT          0.632     9.640    6.6%        1.536       47.145
    TT          0.830    11.215    7.4%        1.580       55.230
    PASS clock_report: 12 of 12 clock figures within the targets of flow/settings.tcl
    PASS census: SLVT 3585 of 59488 logic instances, 6.0% (at most 25%)
    PASS census: SLVT 7782 of 61168 logic instances, 12.7% (at most 25%)
    PASS macro_hold: every input pin of the 10 macros holds 10 ps or more at FF in func and shift (worst 26.2 ps ...
    PASS macro_hold: every input pin of the 10 macros holds 10 ps or more at FF in func and shift (worst 29.7 ps ...

Sign-off's figures equal run 028's: setup at SS +65.25 and +50.1 ps, mutants 86.7% at both grades with the same
survivors (0, 14, 22, 26), and control 80% at both grades (survivors 91, 92, 106, 110), where run 028's 850 MHz
recording run read 85%; the control figure is not among the recorded ones.

CI
--

``.ci/run`` passed on a clean clone of 017b4d6 (release 2.3 with its records) with an empty HOME, after every
other run of this record had ended, in 1,164 s (19.4 minutes), under the aim of about 20 minutes, so no step was
shortened; at the last landing it had taken 1,144 s on commit 938dc57. Release 2.3 adds ``make check-docs``
(``rst: 35 of 35 files parse with no warning or error``), ``check-docs-bad`` and ``rename-bad`` to it. Its last
line::

    ci: layout checks exit 0, function checks exit 0

Not run or still open
---------------------

- ``u_head.head_refusals[0]`` tied to 1 is decided by neither the equivalence mutants nor the bounded check, so
  ``make equiv-mutants`` fails at both grades (8 with no answer, 7 of them decided by ``make equiv-bounded``).
- The equivalence with release 2.1's RTL was run on each grade's synthesized netlist, as the specification asks;
  the final netlists are proved equal to the release RTL by the own equivalence in ``make signoff`` and were not
  renamed and proved against release 2.1's RTL themselves.
- The checker's pages on jobs, register pairing and hints are not installed on this machine; only its help was
  read, and its ``search`` and ``open`` options were not tried.
- The metal-only ECO from an outside patch ran only at 850 MHz and only to ``finish``: no sign-off run, own
  check, record or DRC of that layout.
- ``make rebuild-1.x`` was not run again.
- The machine was loaded during every run of this record (load 15 to 27 on 15 cores): the run times are not
  those of a quiet machine, except the CI timing.
- Carried from release 2.2: the 850 MHz grade meets its power target by 0.01 mW (9.640 against 9.65 mW); the
  tree was not rebuilt with fewer buffers, chains not stitched again by branch, no macro bus held; the gate
  pulse check runs from a random known start; the flow gates' flow terms are not qualified by valid bits;
  sign-off's rtl check leaves 220 and 253 points to random cycles; its DRC draws 36 of 160 windows; the
  register-file figures are estimates; and the items that release 2.1 carried.
