Integration notes
=================

``pifo_sched`` is delivered as one hardened block. These notes give what chip integration needs: the views,
the pins and their budgets, clocks, resets, supply and test. Registers and the transfer rules of each port
are in the interface note.

Views
-----

The block comes in two speed grades, 850 MHz and 1 GHz, built from the same RTL and outline into layouts of
their own. ``make views`` writes every hand-off view of a grade's release 2.4 layout from its final stage into
``build/GRADE/views/`` (``make views GRADE=1000`` for the 1 GHz grade) and checks them against the final stage
and the ports. Each grade's views belong to its own layout and are not mixed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file under ``build/GRADE/views/`` (release 2.4)
   * - layout
     - ``pifo_sched.gds`` (register-file macros as black boxes, to be merged with their own layout)
   * - abstract
     - ``pifo_sched.lef``, supply pins on the M9 straps, obstructions on M1 to M7 and on the M8 supply wires
   * - timing
     - ``pifo_sched_SS.lib``, ``pifo_sched_TT.lib`` and ``pifo_sched_FF.lib``, each written in a session with
       one corner
   * - netlist
     - ``pifo_sched.v``, with scan flops and chains
   * - parasitics
     - ``pifo_sched.spef``
   * - constraints
     - ``pifo_sched.func.sdc`` and ``pifo_sched.shift.sdc``, plain SDC in ps and fF with propagated clocks, each
       budget a number counted from the clock pin of its reference register (``-reference_pin``)

Shift mode holds the test enable of every clock gate at 1. OpenSTA passes no rising edge through an ASAP7
clock gate in that state, because the gate's rising arc has no condition and the condition of its falling arcs
is then true, so it would leave untimed every register behind a gate and most ``clk`` ports with them. The
shift view therefore leaves the 988 held test enables free (``set_logic_dc``). OpenSTA then passes the clock
through the gates as sign-off does, and it also times their enable checks, which the mode does not need. The
``clk`` budgets keep the reference register that the committed constraints chose, behind a gate. We found no
ungated register that keeps their meaning, since the output budgets take credit for the clock path that the
reference shares with each launching register, and every ungated choice moved some output's slack by 13 ps or
more. ``make views`` reads both SDCs in plain OpenSTA and fails on any port with a budget but no path. Five
inputs (``ahb_htrans[0]`` and ``ahb_hwdata[31:28]``) connect to no cell and have none. The functional view
holds no gate enable at 1 and is unchanged. The figures that rest on the register-file macros are listed
under Estimates.

Releases
--------

Release 2.0 holds the function of release 1.3 in its sources and builds both grades from them with all
layers new, on an outline a fifth smaller: 158.976 x 99.36 um (15,796 um2) instead of 177.12 x 110.7 um
(19,607 um2). Its function, registers and ``ID`` (0x5046_0102) are release 1.3's, and software can't tell
the two outlines apart (Interface of pifo_sched, Revisions). For the chip, everything physical is new: the
abstract and its pin positions (see Pins and budgets), the supply straps and feed points (see Supply), the
timing views, the scan chains' order and the spare cells' places. The pin edges, the budgets, the clocks,
the resets and the test protocol are as in release 1.3.

Release 2.4 mends two faults of the RTL: an empty level with its ``LEVEL_EDF`` bit set could move its service
tag under an entering tag, so that a descriptor was delivered twice, and the ports could transfer at the first
edge of a core reset. The core now enters reset one ``clk`` edge later than before (see Resets). Both grades are
built anew on release 2.0's outline, macro places and pin edges, so the pin positions along the edges, the
abstract, the timing views, the scan order and the spare cells' places are new again. Registers and ``ID`` are
unchanged. Releases 2.1 to 2.3 kept release 2.0's pin positions.

Earlier releases, for a chip that still uses them: release 1.2 added ``QUEUED`` at 0x0028 and read ``ID`` as
0x5046_0101, as an ECO of release 1.1's layout; release 1.3 refused writes to the read-only registers and read
0x5046_0102, as a metal-only ECO of release 1.2's layout on 15 of its spare gates. Releases 1.1 to 1.3 are
rebuilt from commit 3df3b0b (``make rebuild-1.x``, which holds their final DEFs to the released md5 sums), and
their views are written there as that commit's README says.

Pins and budgets
----------------

Enqueue pins are on the west edge, dequeue pins on the east, AHB, ``fab_clk`` and ``fab_rst_n`` on the north,
and ``clk``, ``rst_n`` and scan on the south, where they stand east of the macro row (x above 121.9 um). The
order along an edge follows the cells that each pin serves, so it differs between the grades and between
layouts (release 1.x, releases 2.0 to 2.3, release 2.4): ``doc/pins-850.csv`` and ``doc/pins-1000.csv`` give each pin's edge, layer and centre (generated by ``make
pin-table`` from the final DEF; 57 pins west, 92 north, 58 east and 35 south, on M4 west and east and on M5
north and south). The abstract (``pifo_sched.lef``) carries the same positions. Every budget counts from the
clock pin of a reference register inside the block (``-reference_pin`` in the view SDCs), chosen in release
1.0 near the mean arrival of its clock's registers, so the chip sees them against that register's arrival,
which lies within the insertion figures under Clocks. The budgets assume that each
input is driven by ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF. A neighbour on the same cell list
keeps to them on its side: an input budget is the time its flop and wire may take after the clock edge, and an
output budget the time left to it before its own clock edge.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - pins
     - clock
     - input delay (max / min)
     - output delay (max / min)
     - notes
   * - ``enq_valid``, ``enq_desc``, ``enq_flow``; ``enq_ready``
     - ``clk``
     - 470 / 0 ps
     - 590 / 0 ps
     - functional mode
   * - ``deq_req``, ``deq_ready``; ``deq_valid``, ``deq_desc``, ``deq_flow``
     - ``clk``
     - 470 / 0 ps
     - 590 / 0 ps
     - ``deq_ready`` reaches the output register's load in the same cycle
   * - ``ahb_*``
     - ``fab_clk``
     - 1,000 / 0 ps
     - 1,000 / 0 ps
     - functional mode
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 / 0 ps
     - 590 / 0 ps
     - carry nothing in functional mode
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 1,000 / 0 ps
     - 1,000 / 0 ps
     - carry nothing in functional mode
   * - every data pin in shift mode
     - its clock at 100 MHz
     - 4,000 / 0 ps
     - 4,000 / 0 ps
     - both clocks at 10 ns
   * - ``rst_n``, ``fab_rst_n``
     - none
     - at most one core period of wire to the synchronizers (1,176 or 1,000 ps)
     -
     - asynchronous, no hold check

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) in the 850 MHz grade and at 1 GHz (1,000 ps) in the 1 GHz grade, and
``fab_clk`` at 400 MHz (2,500 ps) in both, asynchronous to ``clk``. The block holds its own crossing, so the
chip needs no relation between them. Both views of a grade constrain every pin of the clock trees to the
grade's slew limit, which the block meets at SS, and the chip's tree must deliver each clock to the block's
pin within the same limit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 850 MHz grade
     - 1 GHz grade
   * - Clock slew limit
     - 60 ps
     - 53 ps
   * - Worst clock slew at SS, ``clk``
     - 49.1 ps
     - 52.9 ps
   * - Worst clock slew at SS, ``fab_clk``
     - 25.1 ps
     - 29.3 ps

The block's insertion delay, from its clock pin to its registers and macros, as the late arrival with
derates on the extracted wires of the release 2.4 layouts (own clock report, ``make own-clock-report``, on the
final stage of each grade):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - grade, corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``clk`` skew
     - ``fab_clk`` earliest
     - ``fab_clk`` latest
   * - 850, SS
     - 248.8 ps
     - 275.8 ps
     - 27.0 ps
     - 64.7 ps
     - 67.2 ps
   * - 850, TT
     - 184.4 ps
     - 205.1 ps
     - 20.7 ps
     - 46.9 ps
     - 49.1 ps
   * - 850, FF
     - 146.5 ps
     - 166.0 ps
     - 19.5 ps
     - 37.0 ps
     - 39.1 ps
   * - 1000, SS
     - 262.4 ps
     - 299.2 ps
     - 36.8 ps
     - 66.6 ps
     - 68.0 ps
   * - 1000, TT
     - 194.6 ps
     - 218.7 ps
     - 24.2 ps
     - 48.8 ps
     - 49.9 ps
   * - 1000, FF
     - 154.8 ps
     - 176.2 ps
     - 21.3 ps
     - 39.3 ps
     - 40.2 ps

The port budgets count from the reference register that the view SDCs name with ``-reference_pin``, one of
each clock, whose arrival the Liberty views carry in their port arcs.

The chip's tree should reach the registers that talk to the block at the reference register's arrival after
it reaches the block's ``clk`` pin, at every corner, so that the port budgets hold as written. Where the
chip's registers come earlier or later, the difference moves into the budgets: a chip register clocked
``d`` ps later than that gains ``d`` ps on paths into the block and loses it on paths out. The Liberty views
carry these delays in their port arcs, and a chip timed flat with them sees the same figures.

Resets
------

``rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each must stay low for at least 8 cycles of its
own clock. Each goes through a two-flop synchronizer. The core is in reset from the fourth ``clk`` edge after
``rst_n`` falls and the logic behind ``fab_rst_n`` from the third edge after it falls, each up to the second
edge after the pin rises, and the ports transfer at the first three edges after ``rst_n`` falls at most.

- ``rst_n`` alone discards every queued descriptor and counted request, so the upstream queue manager's
  credit counters and the transmit pipeline's request state must reset with the same pin. ``enq_ready`` is
  low from the first ``clk`` edge in reset until the state memories are initialized, about ``N_FLOWS`` + 4
  cycles after the pin rises, ``deq_valid`` is low, and a request sampled in reset is not counted. AHB accesses during the
  reset and the initialization get wait states and complete once it ends. Software should poll
  ``STATUS[0]`` before configuring flows. From release 1.2, software can reset the core without losing a
  descriptor: it stops the queue manager, lets the transmit pipeline drain the block, and waits for
  ``QUEUED`` to read 0 before the reset.
- ``fab_rst_n`` alone resets the AHB slave and both ends of the crossing while traffic keeps running.
  ``ahb_hreadyout`` is high with no access taken during it, and an access cut by the reset may or may not have
  taken effect in the core.

The upstream must keep at most eight descriptors of a flow outstanding and at most 63 requests, as the
interface note says.

Supply
------

The supply pins are the block's M9 straps, VDD and VSS, 5.4 um apart and 0.8 um wide, running the full height
of the block. Signals use M1 to M7, and M8 carries only the block's supply wires, which the LEF shows as
obstructions, so the chip may route on M8 between them and over the block on M9 between the straps.

The static drop figure of sign-off assumes that the chip's grid feeds every strap at five points, one at
each fifth of the core's height (19.4 um apart; 29 straps of each net, 290 points in all), as ``[power]`` of
the sign-off configuration lists them. These points were taken again from the release 2.0 layout: release
1.x's lie partly outside the new die. The chip's grid must give at least that: a strap fed at fewer points drops more
along its own length. With those feeds, at the workload's power at TT, the block's own drop and what it
leaves of the 3% per rail to the chip's grid and the bumps above the M9 pins are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release 2.4 closing runs)
     - 850 MHz grade
     - 1 GHz grade
   * - Power, of it the macros' estimate
     - 67.7 mW, 61.8 mW
     - 74.5 mW, 67.8 mW
   * - Drop on VSS, on VDD
     - 1.27%, 1.09%
     - 1.40%, 1.20%
   * - Left to the chip
     - 1.73%
     - 1.35%

The macros' figure is the kit's estimate of 3.0 mW a macro, made for 850 MHz, added to their Liberty power.
At 1 GHz a macro draws 3.53 mW, and the drop scales with the current, so the 1 GHz grade's drop is bounded by
1.40% x 3.53 / 3.0 = 1.65%, which leaves 1.35% to the chip. Sign-off holds the 1 GHz grade to 2.55% with the
3.0 mW figure, which bounds the real drop by 3%.

Test
----

Scan uses 16 chains with an inverting scan flop (SDFH, output QN):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - length
   * - even, 0 to 14
     - ``clk``
     - 680 flops each
   * - odd, 1 to 13
     - ``clk``
     - 679 flops each
   * - 15
     - ``fab_clk``
     - 86 flops

The chains are stitched by placement. ``build/GRADE/layout/reports/scan_chains.txt`` lists each chain's flops in
shift order from ``scan_in[k]`` to ``scan_out[k]``, and the final netlist holds the same order. Every scan
flop inverts, so the odd-numbered chains 1 to 13, which have 679 flops, give their pattern out inverted,
and the others, of 680 and 86 flops, give it true. No chain starts or ends on a synchronizer's first stage,
and the scan flush of ``make signoff`` shifts a pattern through every chain of the final netlist.

Each new layout (releases 2.0, 2.2 and 2.4) stitches the chains again by placement, with the same lengths in both
grades.

``scan_en`` is static in both modes: functional mode holds it low and shift mode high, and it also makes every
clock gate transparent. At SS it reaches the last of its 11,388 pins 1.74 ns (850 MHz grade) or 1.25 ns (1 GHz
grade) after the block's pin (``make layout-script SCRIPT=scripts/scan_enable_reach.tcl`` on the release 2.4
layouts), so the tester must change it at least one shift period (10 ns) before the next
clock edge of either clock. Capture with ``scan_en`` switching within one core cycle is not timed.

Spare cells
-----------

Release 2.0's flow places 40 groups of spare gates on an 8 x 5 grid over the standard-cell rows, about
20 um apart, for later changes that can be made in the metal layers alone (release 1.2 placed the same groups
on release 1.x's outline). Each group holds ten RVT gates from the approved list and one tie cell:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - master
     - per group
     - in all
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 80
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 80
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 80
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 40
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 40
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - 40
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 40
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 40

Group ``g`` (1 to 40, by grid column from the west and row from the south) holds the gates
``spare_g_1`` to ``spare_g_10`` in the order of the table and the tie cell ``spare_g_tie``. Every input of
the group's gates is tied low through the net ``spare_g_low``, and their outputs are open. A metal-only ECO
may rewire any of them. The derivation of kind, number and spacing is in the specification (Specification of
pifo_sched, Engineering changes and spare cells).

Release 2.0 uses none of them: all 400 gates are on their tie cells in both grades (own census of each
grade's final netlist). CI's floorplan check and the own utilization check hold each group's masters, its
tie, its unused outputs and its place, within 15 um of its grid point. A metal-only ECO binds gates to them
with ``make METAL=1`` (README, Running), as release 1.3 did on release 1.2's spares.

Cell census and idle power
--------------------------

The census counts every instance of the final netlist by function and threshold voltage (own census of each
grade's release 2.4 layout). Every master is on the approved list or is the register file. SLVT logic is 3.9%
of the 58,204 logic instances in the 850 MHz grade and 15.1% of the 59,998 in the 1 GHz grade, against a
limit of 25%. The spare cells are a group of their own (400 gates and 40 ties, all RVT), and the census
counts the spares used (none) apart from those left.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - function
     - 850 MHz LVT / RVT / SLVT
     - 850 MHz total
     - 1 GHz LVT / RVT / SLVT
     - 1 GHz total
   * - spare
     - 0 / 440 / 0
     - 440
     - 0 / 440 / 0
     - 440
   * - register
     - 10,280 / 0 / 0
     - 10,280
     - 10,280 / 0 / 0
     - 10,280
   * - clock gate
     - 1,108 / 0 / 0
     - 1,108
     - 1,108 / 0 / 0
     - 1,108
   * - logic
     - 3,833 / 27,732 / 1,543
     - 33,108
     - 3,734 / 23,828 / 6,580
     - 34,142
   * - buffer
     - 1,714 / 10,291 / 747
     - 12,752
     - 1,470 / 9,540 / 2,502
     - 13,512
   * - tie
     - 516 / 0 / 0
     - 516
     - 516 / 0 / 0
     - 516
   * - tap
     - 1,474 / 0 / 0
     - 1,474
     - 1,474 / 0 / 0
     - 1,474
   * - macro
     -
     - 10
     -
     - 10
   * - filler
     - 49,633 / 57,110 / 3,740
     - 110,483
     - 45,555 / 46,539 / 9,537
     - 101,631

The idle ratio is the standard cells' power with no traffic over their power at full load, macros left out.
Full load is the ``workload`` run's measuring window (3,001 cycles, one enqueue and one dequeue every cycle
over 100 flows of every formula, four of them shaped), and idle is the ``idle`` run's window of 3,000
cycles after its traffic has drained, with the clocks running, nothing queued and no request. Both runs go
through the final netlist in the simulator at the grade's period, and the power comes from their activity in
those windows with the final layout's parasitics (own idle ratio of each grade's release 2.4 layout; release
2.2's full-load figures were 9.640 mW and 11.215 mW at TT, release 2.1's 11.363 mW and 13.742 mW):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - grade, corner
     - idle
     - full load
     - ratio
     - limit
   * - 850, TT
     - 0.712 mW
     - 9.649 mW
     - 7.4%
     - 15%
   * - 850, SS
     - 1.085 mW
     - 8.275 mW
     - 13.1%
     - reported
   * - 1000, TT
     - 0.874 mW
     - 11.401 mW
     - 7.7%
     - 15%
   * - 1000, SS
     - 1.539 mW
     - 10.065 mW
     - 15.3%
     - reported

Estimates
---------

The register file ``fakeregfile_128x64`` has a typical timing view only, no power characterization and no
layout. These figures rest on it and are estimates: the slack of every path that starts or ends at a macro
(timed at SS and FF with its typical view and a 10% derate on its delays; its setup and hold times are flat
50 ps, which the derate does not reach, so the flow keeps 5 ps of setup and 10 ps of hold more at its
inputs), the macros' clock arrival and insertion delay,
the power on the workload and the share of it in the macros, the static drop, and the inside of the
register-file cells in the GDS, which stay empty.
