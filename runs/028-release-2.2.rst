028: closing runs of release 2.2, standard-cell power cut on release 2.0's outline
==================================================================================

Release 2.2 changes the RTL (133 clock gates below the root gates), the flow (power recovery after routing, the
tree's slew aim and the macro feeds' margin), the layout check's outline bound, the own checks (gate pulse check,
power breakdown) and the documents; the bench, model and sign-off configuration are release 2.1's. Commit b210e0b
was cloned into an empty folder with an empty build folder, and both grades were built and signed off there, the
recording runs one after another on one lock, each with ``-j 8``:

- ``make signoff RECORD=1`` (850 MHz), from the empty folder (flow 17:25 to 17:36; sign-off's own run 17:36 to
  18:07; own checks, equivalence and record to 18:12), every own check passed (the gate pulse check among them),
  the own equivalence proved 1,968 of 1,968 points, and ``make record`` ran::

      SIGNOFF PASS pifo_sched-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make signoff GRADE=1000 RECORD=1``, its flow beside the other grade's, its sign-off run after the other's on
  the lock (18:07 to 18:46), then every own check and the own equivalence (1,968 of 1,968 points)::

      SIGNOFF PASS pifo_sched-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``signoff run signoff/pifo_sched.toml -D grade=850 --release`` (18:27 to 19:04, beside the 1 GHz grade's
  recording run and own checks; mutants 86.7% and control 80% (survivor 110 as well)), each release run into a
  folder of its own, with the release bars set and the record compared with the new rows of
  ``runs/signoff.csv``::

      SIGNOFF PASS pifo_sched-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run ... -D grade=1000 --release`` (18:47 to 19:26, beside the 850 MHz grade's release run)::

      SIGNOFF PASS pifo_sched-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two release runs ran beside the other grade's recording run or own checks, not on the lock.

The final DEFs are md5 ba7be05b (850 MHz) and eb6a2bc0 (1 GHz), byte-identical to the layouts of run 027's
attempt 3, on which the power and clock figures below were taken.

Three earlier closing clones ended without a verdict for the release. The first, of ec06a9e, gave ``SIGNOFF PASS
pifo_sched-850: 28 passed``, but its own clock report failed on skew (40.4 ps against 40 ps), which led to
attempt 3 of run 027. The second, of 6f199a5, ran both grades' sign-off side by side beside CI; the machine ran
out of memory and killed the 850 MHz run after 1,218 s (21 checks passed). The own outline check of that 1 GHz
layout reads 66.5% against its bound of 66% (run 029's own checks), which commit c01957a widens by one point for
release 2.2's gates on release 2.0's outline (review row P-13). The third, of c01957a, was stopped before any
verdict, because two make processes of one grade ran in it at once. A whole sign-off run takes up to 14 GB, so
the recording runs waited on one lock.

Release 2.1 against release 2.2
-------------------------------

======================================  ==============  ==============  ==============  ==============
figure                                  850 MHz 2.1     850 MHz 2.2     1 GHz 2.1       1 GHz 2.2
======================================  ==============  ==============  ==============  ==============
standard cells at full load, TT         11.363 mW       9.640 mW        13.742 mW       11.215 mW
the same at SS                          9.634 mW        8.330 mW        11.884 mW       9.871 mW
idle at TT, ratio                       0.809 mW, 7.1%  0.632 mW, 6.6%  1.013 mW, 7.4%  0.830 mW, 7.4%
sign-off's power (macros' estimate in)  68.89 mW        67.66 mW        76.24 mW        74.42 mW
setup at SS (sign-off)                  +65.3 ps        +65.25 ps       +62.9 ps        +50.1 ps
hold at FF (sign-off)                   +8.0 ps         +9.6 ps         +8.8 ps         +8.0 ps
hold into the macros at FF              +23.0 ps        +26.2 ps        +27.4 ps        +29.7 ps
clock skew, insertion at SS             33.4, 272.2 ps  35.7, 270.8 ps  27.7, 269.4 ps  31.0, 277.8 ps
clock slew at SS (limit)                52.1 ps (60)    58.6 ps (60)    47.5 ps (53)    52.3 ps (53)
cells placed, after synthesis           55,274, 46,821  59,488, 48,778  57,508, 48,241  61,168, 49,245
cell area                               7,700.9 um2     8,053.0 um2     7,900.8 um2     8,194.3 um2
SLVT share                              4.0%            6.0%            13.8%           12.7%
wire length                             352,562 um      371,804 um      354,773 um      402,830 um
static drop, VSS and VDD                1.27%, 1.09%    1.27%, 1.09%    1.40%, 1.20%    1.40%, 1.20%
mutants, all and control (recording)    96.7%, 85%      86.7%, 85%      96.7%, 85%      86.7%, 80%
rtl check points left to random cycles  169             220             290             253
======================================  ==============  ==============  ==============  ==============

The release 2.1 figures are runs 024 and 025's. Setup at 1 GHz fell by 12.8 ps: the worst paths are the take loop
(``u_sched.entries[0]`` to the insert register, 50.0 ps in the team's timer), whose candidate lookup reads count
and next-rank flops that now launch behind the flow gates, and the head stage's charge (50.8 ps). The 850 MHz
grade's power recovery spent slack down to the flow's 40 ps margin, and its sign-off setup stayed where it was.
The hold buffers that the deeper gated tree needs grew from 2,726 to 4,350 and from 2,508 to 4,115. The layout
pictures are ``runs/028-layout-850.png`` and ``runs/028-layout-1000.png``. Run times: the flow about 11 minutes a
grade with both grades side by side, sign-off 31 and 39 minutes, the own checks about 5 minutes.

``make power-breakdown`` on the same layouts and dumps gives the clock network (root gates, clock gates, tree
buffers and the flops' clock-only internal power) as 7.696 to 5.902 mW at TT and 6.289 to 4.849 mW at SS at 850
MHz, and 9.260 to 6.698 mW and 7.557 to 5.501 mW at 1 GHz; the flops' clock pins alone went from 3.410 to 2.015
mW and from 4.008 to 2.366 mW at TT. The report's first lines at 850 MHz::

    TOTALS                                   TT load   TT idle   SS load   SS idle
      standard cells (session total)           9.640     0.632     8.330     1.075
      standard cells (sum of the classes)      9.640     0.632     8.330     1.075
    1. CLOCK NETWORK                                   TT load  share   SS load
      clock gates                        1114          0.705   7.3%     0.675
      tree buffers                        696          3.168  32.9%     2.507
      register clock pins (clock only)  10279          2.015  20.9%     1.656

Setup at SS and hold at FF by class of endpoint, worst slack in ps (``make record``, the team's timer):

=======  =========  ========  ========  =======
class    850 setup  850 hold  1G setup  1G hold
=======  =========  ========  ========  =======
macro    79.3       26.2      52.5      29.7
u_flowq  101.0      9.7       61.9      10.2
u_head   61.8       9.8       50.8      9.9
u_rank   71.2       9.7       66.8      7.9
u_sched  74.2       10.0      50.0      8.8
=======  =========  ========  ========  =======

Power by class at TT full load (the per-instance session of run 026 on the same layouts and dumps, mW): registers
4.245 to 2.854 (850 MHz) and 4.969 to 3.336 (1 GHz); clock tree buffers 3.588 to 3.168 and 4.464 to 3.571;
synthesis, root and new gates 0.697 to 0.720 and 0.787 to 0.761; all other cells 2.833 to 2.897 and 3.522 to
3.547. Hold buffers: 2,726 to 4,350 (0.119 to 0.156 mW) and 2,508 to 4,115 (0.162 to 0.168 mW).

What was not run or stays open
------------------------------

- ``make equiv-previous`` on the release RTL (19:35, both grades) ended with no answer: ``verdict INCONCLUSIVE
  (not_checked): no proof and no difference was found: no relation between the registers was found``, 0 of 1,569
  points. It had proved 1,569 of 1,569 points on commit 353ec68's RTL, before commit 39b1a88 moved each flow's
  registers into its generate block (review row P-15). ``make equiv-previous-bad`` failed at ``ahb_hrdata[1]``,
  as it must. The synthesized netlists of these runs are byte-identical to the closing runs'.
- ``make equiv-mutants`` and ``make equiv-bounded`` were not run on release 2.2's netlists: their tied pins name
  release 2.1's netlists.
- The metal-only ECO demonstration (run 029) ran on the layouts of commit 39b1a88, before attempt 3 changed the
  clock tree (md5 96817daf and 1a3a4f3e), not on these; the released layouts' spare grid is the same (40 of 40
  groups, 400 gates on their ties).
- The 850 MHz grade meets its power target by 0.01 mW.
