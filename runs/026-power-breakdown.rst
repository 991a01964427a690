026: power breakdown of release 2.1's layouts at full load and idle
===================================================================

Release 2.2 is to cut the standard cells' power at full load by 15%. This run gives the breakdown it starts
from. The figures are from ``make power-breakdown`` (``scripts/power_breakdown.py`` driving
``scripts/power_breakdown.tcl``, commits e85ab35 to 8bd1000). It ran on release
2.1's layouts (commit 83ec8fd; the DEFs are byte-identical to release 2.0's, md5 b54c930e at 850 MHz and
aa6fc3d5 at 1 GHz, checked again here) with the netlist, the SPEF, the windowed dumps and the log of the idle
ratio, all copied into ``/var/cache/pifo/r21/850`` and ``/var/cache/pifo/r21/1000``::

    make power-breakdown POWER_FROM=/var/cache/pifo/r21/850 POWER_OUT=/var/cache/pifo/power-breakdown/r21-850
    make power-breakdown GRADE=1000 POWER_FROM=/var/cache/pifo/r21/1000 \
      POWER_OUT=/var/cache/pifo/power-breakdown/r21-1000

Each ran four sessions of the layout tool, four at a time with one thread each: TT and SS, each with the full-load
window and the idle window (850 MHz: 3,001 and 3,000 rising edges of ``clk`` at 1,176.0 ps; 1 GHz: 3,003 and
3,001 at 1,000.0 ps). They took 79 s and 81 s on a machine that was running sign-off and a release rebuild at
the same time. Each session reads the TT or SS Liberty list of the idle ratio, the DEF, the functional SDC, the
SPEF and one dump. It reports power by the tool's groups, and then every instance's internal, switching and
leakage power and the activity of the pins of the registers, clock gates and macros. A second pass holds every
flop's data pins and output still, each at the share of time high that the dump gave it, and reports the flops'
clock-only internal power. The reports are ``report.txt`` in the two ``POWER_OUT`` folders.

Every standard-cell total matches the idle ratio's log to the digit shown: 850 MHz TT 11.363 mW at full load and
0.809 mW idle, SS 9.634 and 1.132; 1 GHz TT 13.742 and 1.013, SS 11.884 and 1.567. In each of the eight
sessions, the registers, the macros, the clock network (root gates, clock gates and tree buffers) and the other
cells add up to the tool's sequential, macro, clock and combinational groups in every column, within the rounding
of the tool's seven printed digits. The script fails if any of these sums is off, if any section of a session is
missing, or if a control pass does not return the flops' internal power. For that pass the held pins are set back
to their own activity, and it returned 4.049 mW against 4.049 mW at 850 MHz TT. A 15% cut is 1.704 mW at
850 MHz and 2.061 mW at 1 GHz.

Totals and the clock network
----------------------------

Standard cells in mW. A net's switching power is counted with the cell that drives it. So a clock net's
switching goes with its root gate, clock gate or tree buffer, and that of the nets the macros drive goes with
the macros.

=================================  =========  =========  =========  =========  =========  =========
Figure                             850 load   850 idle   850 SS     1 GHz      1 GHz      1 GHz SS
                                   (TT)       (TT)       load       load (TT)  idle (TT)  load
=================================  =========  =========  =========  =========  =========  =========
internal                           6.323      0.491      5.279      7.713      0.608      6.496
switching                          4.982      0.257      3.872      5.923      0.296      4.599
leakage                            0.058      0.060      0.483      0.107      0.109      0.789
standard cells                     11.363     0.809      9.634      13.742     1.013      11.884
root gates (6)                     0.014      0.002      0.012      0.017      0.002      0.014
clock gates (982)                  0.683      0.036      0.646      0.770      0.041      0.729
tree buffers (324; 359 at 1 GHz)   3.588      0.385      2.826      4.464      0.478      3.519
register clock pins (10,279)       3.410      0.299      2.806      4.008      0.345      3.295
clock network                      7.696      0.721      6.289      9.260      0.866      7.557
clock network, share               67.7%      89.1%      65.3%      67.4%      85.5%      63.6%
=================================  =========  =========  =========  =========  =========  =========

"Register clock pins" is the flops' clock-only internal power. The gates' and buffers' rows hold the internal
power of their own clock pins. The macros' clock pins are inside the macros' modelled internal power (below).
The 2,726 hold buffers at 850 MHz (2,508 at 1 GHz) neither drive nor take a clock net: they are data-path cells
and stand with the buffer classes below, not in the clock network.

The tree at TT full load, by place (trunk ``clkbuf_N_N__f_*``, leaf ``clkbuf_leaf_*``, macro drivers
``clkbuf_macro_*``) and, for the leaves, by size:

============================  ==================  ==================
Tree buffers                  850 MHz             1 GHz
============================  ==================  ==================
leaf                          264 cells, 2.719    277 cells, 3.297
leaf BUFx12f                  74 cells, 1.378     120 cells, 2.037
leaf BUFx6f                   159 cells, 1.219    135 cells, 1.187
trunk                         40 cells, 0.467     62 cells, 0.701
macro drivers (BUFx24, feed)  20 cells, 0.402     20 cells, 0.466
switching of the tree's nets  2.430               2.883
============================  ==================  ==================

Registers
---------

================================  =========  =========  =========  =========
mW, TT                            850 load   850 idle   1 GHz      1 GHz
                                                        load       idle
================================  =========  =========  =========  =========
internal, clock only              3.410      0.299      4.008      0.345
internal, data part               0.639      0.008      0.743      0.009
switching of the nets they drive  0.167      0.002      0.189      0.002
leakage                           0.029      0.030      0.029      0.030
registers                         4.245      0.338      4.969      0.387
================================  =========  =========  =========  =========

The largest register groups at 850 MHz TT full load, by name with the indices stripped. Kind is the synthesis
suffix: SDFFE is a synchronous reset with an enable, SDFF a synchronous reset only. "Clocked" is the share of
cycles in which the flop's clock rises (CLK activity over twice the frequency); "toggles" is output changes a
cycle. The 1 GHz column is the same group's clock-only power there. The flags are ``shaped[]``,
``clear_shaped[]``, ``in_elig[]``, ``in_head[]`` and ``pending[]``, 128 flops each. In ``u_csr``, all but 40
flops (``level_edf[]`` and ``overflow_count[]``, never clocked here) are clocked every cycle:

=========================  =====  =====  =============  =======  =======  ==========  ==========  ===========
Group                      kind   flops  behind a       clocked  toggles  internal    clock only  clock only
                                         clock gate                                               (1 GHz)
=========================  =====  =====  =============  =======  =======  ==========  ==========  ===========
u_flowq.count[][]          SDFFE  512    0%             1.000    0.006    0.531       0.527       0.619
u_flowq.head[][]           SDFFE  384    0%             1.000    0.005    0.388       0.386       0.453
u_flowq.stored_rank[][]    DFFE   2048   100%           0.003    0.001    0.239       0.005       0.007
u_sched.entries[][]        both   3072   96%            0.063    0.002    0.221       0.202       0.243
u_flowq flags (5 groups)   SDFF   640    0%             1.000    < 0.01   0.676       0.676       0.794
u_deq.fifo[][]             DFFE   220    100%           0.250    0.060    0.090       0.056       0.066
u_rank.s2_word[]           DFF    64     0%             1.000    0.269    0.087       0.065       0.076
u_sched.level_count[][]    SDFF   64     0%             1.000    0.011    0.068       0.068       0.079
u_csr (24 groups)          mixed  288    some           1.000    < 0.08   0.269       0.260       0.307
=========================  =====  =====  =============  =======  =======  ==========  ==========  ===========

Clocked in at least 90% of cycles with outputs changing in fewer than 5% of them: 86 groups and 1,958 flops.
Their clock-only power is 1.987 mW at 850 MHz, 17.5% of the standard cells, and 2.328 mW (16.9%) at 1 GHz. By
kind that is SDFFE 948 flops (0.968 mW at 850 MHz), SDFF 823 (0.867), DFFE 170 (0.135) and DFF 17 (0.017).

Logic by unit
-------------

Every cell but the registers and macros takes a unit. The rule: the unit of the registers, macros and clock
gates nearest in its fan-out cone, by fewest cells between. A clock gate counts as the unit of the registers and
macros that its clock reaches. A register's or macro's unit is the first part of its name. Where the nearest are
of several units, each passes on its share evenly and the largest share wins. A cell whose fan-out reaches none
takes its unit the same way from its fan-in cone. The clock network's cells are unit "clock". At 850 MHz this
placed 43,072 cells by fan-out and 171 by fan-in, and left 440 with none (the spare cells, which draw nothing).
TT full load, mW:

==========  =======  =======  =======  =======  =======  =======  =======  =======  =========
Grade       clock    u_flowq  u_sched  u_rank   u_head   u_deq    u_elig   u_csr    u_clkctl,
                                                                                    others
==========  =======  =======  =======  =======  =======  =======  =======  =======  =========
850 MHz     4.286    1.279    0.646    0.402    0.265    0.171    0.048    0.018    0.003
1 GHz       5.252    1.524    0.842    0.495    0.364    0.204    0.063    0.025    0.005
==========  =======  =======  =======  =======  =======  =======  =======  =======  =========

``u_ahb`` and the reset synchronizers draw under 0.5 uW of logic power at full load.

Switching, leakage and the buffer classes
-----------------------------------------

At TT full load, switching is 43.8% of the standard cells' power at 850 MHz and 43.1% at 1 GHz. It is 60.9% and
58.9% of the clock network cells' power, 3.9% and 3.8% of the registers', and 77.8% and 75.0% of the other
cells'. Leakage is 0.058 mW (0.5%) and 0.107 mW (0.8%) at TT, 0.483 and 0.789 mW at SS. By threshold voltage at
TT full load, the leakage is 0.037, 0.002 and 0.018 mW (LVT, RVT, SLVT) at 850 MHz, and 0.039, 0.002 and
0.066 mW at 1 GHz. The 1 GHz layout has 7,943 SLVT cells against 2,225.

Classes by instance name, TT full load, mW (share of the standard cells):

=============================  ======  ==============  ======  ==============
Class                          cells   850 MHz         cells   1 GHz
=============================  ======  ==============  ======  ==============
rebuffers (``rebuffer*``)      4,187   1.535 (13.5%)   4,421   1.757 (12.8%)
synthesis logic (``_N_``)      33,704  1.066 (9.4%)    33,902  1.313 (9.6%)
hold buffers (``hold*``)       2,726   0.119 (1.0%)    2,508   0.162 (1.2%)
remaps (``remap*``)            1,825   0.074 (0.7%)    3,805   0.234 (1.7%)
output, load-slew and input    285     0.038           290     0.056
buffers
=============================  ======  ==============  ======  ==============

Of the rebuffers' 1.535 mW at 850 MHz, 1.338 mW is switching; by unit, 0.790 mW lies in ``u_flowq`` and 0.423 mW in
``u_sched``. The nets of most switching power are all clock nets. First come the ten ``clkbuf_macro_N_clock`` nets
(BUFx24 to one macro each, 21.2 to 21.6 uW each at 850 MHz, 24.9 to 25.3 uW at 1 GHz), then the BUFx12f leaf nets at
14 to 19 uW. Outside the clock network the largest draw at most 12.0 uW (850 MHz) and 8.4 uW (1 GHz), all in
``u_flowq``. Among them are the rebuffered copies of the descriptor macros' shared write address and data: in the
netlist, ``rebuffer345``'s net takes ``waddr_in`` of all eight descriptor macros.

Macros
------

=================================  =========  =========  =========  =========
mW, TT                             850 load   850 idle   1 GHz      1 GHz
                                                         load       idle
=================================  =========  =========  =========  =========
modelled internal power            45.790     0.247      53.867     0.291
switching of the nets they drive   0.060      0.000      0.065      0.000
leakage                            1.289      1.289      1.289      1.289
ten macros                         47.139     1.536      55.221     1.580
sign-off's estimate, ten macros    30.0       --         30.0       --
=================================  =========  =========  =========  =========

The modelled figures are the register file's Liberty view's own, and the kit gives the macro no characterized
power (Integration notes, Estimates). Sign-off's estimate is its locked 3.0 mW a macro, the 850 MHz figure;
the specification puts the macros at 3.53 mW at 1 GHz (Specification of pifo_sched, Speed grades). The
standard-cell figures and the 15% target leave the macros out whole, and with them the nets the macros drive,
whose switching (59.8 uW at 850 MHz, 65.4 uW at 1 GHz) the tool counts in the macro group.

From the 850 MHz report
-----------------------

::

    1. CLOCK NETWORK
                                        cells internal switching  leakage  TT load  share  TT idle  SS load  SS idle
      --------------------------------------------------------------------------------------------------------------
      root gates                            6    0.007     0.008    0.000    0.014   0.1%    0.002    0.012    0.002
      clock gates                         982    0.505     0.174    0.004    0.683   6.0%    0.036    0.646    0.072
      tree buffers                        324    1.157     2.430    0.001    3.588  31.6%    0.385    2.826    0.321
      register clock pins (clock only)  10279    3.410                       3.410  30.0%    0.299    2.806    0.247
      clock network                                                          7.696  67.7%    0.721    6.289    0.643
    ...
      Clocked in at least 90% of cycles with outputs changing in fewer than 5% of them: 86 groups, 1958 flops, 1.987 mW of
      clock-only internal power (17.5% of the standard cells), 1.998 mW internal. The largest:
        u_flowq.count[][] (SDFFE, 0% behind a clock gate): 512 flops, clocked 1.000, toggles 0.0059, clock only 0.527 mW
        u_flowq.head[][] (SDFFE, 0% behind a clock gate): 384 flops, clocked 1.000, toggles 0.0045, clock only 0.386 mW
    power_breakdown: every table adds up to the session's figures; report /var/cache/pifo/power-breakdown/r21-850/report.txt

Levers
------

Ranked by what the figures show at TT full load (850 MHz, then 1 GHz). None of them was tried here, so no figure
below is a saving.

1. Register groups that are clocked every cycle but rarely load: 1,958 flops, 1.987 and 2.328 mW of clock-only
   power, more than the 15% on their own. The largest are ``u_flowq.count[][]`` and ``u_flowq.head[][]`` (896
   flops, 0.913 and 1.072 mW), the five per-flow flag vectors of ``u_flowq`` (640 flops, 0.676 and 0.794 mW),
   ``u_sched.level_count[][]`` (64 flops, 0.068 and 0.079 mW) and the ``u_csr`` counters. None of these is behind
   a synthesis clock gate. ``count`` and ``head`` are 4 and 3 bits a flow, each flow with an enable of its own,
   below the groups of eight bits that synthesis gates (Tools, Files). The flags are whole vectors written every
   cycle. At idle the ``u_csr`` groups alone keep 0.195 mW of clock-only power at 850 MHz (24% of the idle
   figure), since their clock is not gated.
2. The clock tree: 3.588 and 4.464 mW, of which 2.430 and 2.883 mW is the switching of the clock nets. The
   leaves hold most of it (2.719 and 3.297 mW): BUFx12f and BUFx6f take about half each at 850 MHz, and BUFx12f takes
   nearly two thirds at 1 GHz. The ten macro drivers with their feeds take 0.402 and 0.466 mW. Leaves that feed only
   the groups of lever 1 would also stop with those groups' clock.
3. Rebuffers: 1.535 and 1.757 mW, 85 to 87% of it switching, half of it in ``u_flowq``.
4. Synthesis clock gates: 0.683 and 0.770 mW, in 982 gates. The registers' data part comes next at 0.639 and
   0.743 mW, then synthesis logic at 1.066 and 1.313 mW spread over 34,000 cells.
5. Small: hold buffers (0.119 and 0.162 mW), remaps (0.074 and 0.234 mW), leakage at TT (0.058 and 0.107 mW).

Checks that fail
----------------

On the same inputs, each of these made the script fail, as it must:

- the 850 MHz dumps read with ``GRADE=1000``: ``FAIL power_breakdown: could not run: the clk period in the dumps
  is more than 1% off the SDC (idle 1176.0 ps, workload 1176.0 ps), so they are another grade's activity``;
- the 850 MHz layout against the 1 GHz idle-ratio log: ``TT load: standard cells 11.363 mW in the session and
  11.363 mW in the classes, 13.742 mW in /var/cache/pifo/r21/1000/idle_ratio.log``;
- a copy of the sessions' tables with 1 uW added to one flop's internal power: ``TT load: registers against
  the session's sequential: the rows add up to 4.050063e-03 W in column 1, not 4.049063e-03 W``;
- a copy with the idle session's table cut before its clock-only section: ``... TT_idle/table.tsv lacks
  CLOCKONLY, HELD, so the session did not end``.

The last two ran the script's analysis with its session step replaced by a reader of the copied tables. That
reader is not committed.

``make power-breakdown`` with its defaults was run only in a work tree without a build folder, where it failed
on ``missing build/850/layout/6_final.def``. The project's own build folder was not used.

The clock-only pass
-------------------

The pass keeps each held pin's own share of time high. This matters because the flop's clock-pin power in the
Liberty files depends on the states of D, SE, SI and QN. The prototype session
(``/var/cache/pifo/r21/prototype_dump.tcl``) held those pins at a share of 0 instead. A variant of this session
that did the same, which is not committed, gave 2.866 mW for the flops' clock-only power at 850 MHz TT full
load, against 3.410 mW here. A first version of this session set and read the activity pin by pin, and ran past
30 minutes, since each read after a set recomputes the activity. The committed session reads every pin first,
then sets the pins in groups of equal values, and reads the power once.

What was not measured
---------------------

- What any change would save. No gating, tree or buffer change was made or estimated, and that includes the
  clock gates and enable logic that lever 1 would add.
- Glitches. The dumps come from gate-level runs without delays. In the 850 MHz full-load dump, every value
  change falls either at one of two points of the core cycle (580 and 1,168 ps) or on a ``fab_clk`` edge. The
  combinational switching here therefore holds no glitch power.
- Other workloads. The only activity is the bench's full-load window and idle window, about 3,000 cycles each.
- The FF corner. The SS columns use the same dumps as TT.
- The macros' real power. See the macros section.
- Loads. "Toggles" is output changes, which is a lower bound on the loads, since a flop that loads its own
  value again does not toggle.
- Where shared logic belongs. The units come from the fan-out rule above, not from the RTL hierarchy, which the
  flat netlist does not keep.
- The present build. This is release 2.1 only: no later layout and no build folder of the project was read.
