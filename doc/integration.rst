Integration notes
=================

``pifo_sched`` is delivered as one hardened block. These notes give what chip integration needs: the views,
the pins and their budgets, clocks, resets, supply and test. Registers and the transfer rules of each port
are in the interface note.

Views
-----

The block comes in two speed grades, 850 MHz and 1 GHz, built from the same RTL and outline into layouts of
their own. ``make views`` writes every hand-off view of a grade's release 1.3 layout from its final stage into
``build/GRADE/metal/views/`` (``make views GRADE=1000`` for the 1 GHz grade) and checks them against the final
stage and the ports. ``make views-eco`` does the same for the release 1.2 layout into
``build/GRADE/eco/views/``, and ``make views-frozen`` for the frozen release 1.1 layout into
``build/GRADE/views/``. Each grade's views belong to its own layout and are not mixed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file under ``build/GRADE/metal/views/`` (release 1.3)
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

Release 1.2
-----------

Release 1.2 adds one read-only register, ``QUEUED`` at 0x0028, the number of descriptors that the block holds,
and reads ``ID`` as 0x5046_0101. Software tells the releases apart by ``ID``. Releases 1.0 and 1.1 read
0x5046_0100 and answer 0x0028 with ERROR. The register and its use are in the interface note (Interface of
pifo_sched, Registers).

Each grade's 1.2 layout is an ECO of its frozen 1.1 layout. The ports, pin positions, outline, floorplan and
clock tree are those of release 1.1, no flop is added, and the scan chains keep their flops and order.
Release 1.2 is built into ``build/GRADE/eco/``, and its views, with the same files as above, into
``build/GRADE/eco/views/``. The views of 1.1 and 1.2 belong to their own layouts and are not mixed.

Release 1.3
-----------

Release 1.3 answers a write to a read-only register with ERROR and changes nothing, as it does for an
unmapped address, and reads ``ID`` as 0x5046_0102. Releases 1.0 to 1.2 ignore such a write and answer OKAY.
Everything else at the AHB port is as in release 1.2 (Interface of pifo_sched, Registers).

Each grade's 1.3 layout is a metal-only ECO of its 1.2 layout. The new logic takes 15 of the spare gates
(see Spare cells), and only the 28 nets that it rewires are routed again, on M2 to M7. No cell is added,
removed, resized or moved and the fill stays, so the cell placement, ports, pins, clock tree and abstract
footprint are those of release 1.2. Release 1.3 is built into ``build/GRADE/metal/``.

Pins and budgets
----------------

Enqueue pins are on the west edge, dequeue pins on the east, AHB, ``fab_clk`` and ``fab_rst_n`` on the north,
and ``clk``, ``rst_n`` and scan on the south. Every budget counts from the clock pin of a reference register
inside the block whose arrival is the mean of its clock's registers (``-reference_pin`` in the view SDCs), so
the chip sees them against the block's mean insertion delay given under Clocks. The budgets assume that each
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
     - 47.8 ps
     - 48.6 ps
   * - Worst clock slew at SS, ``fab_clk``
     - 25.2 ps
     - 23.9 ps

The block's insertion delay, from its clock pin to its registers and macros, as the late arrival with
derates on the extracted wires of the final layout (own clock report of each grade's closing run; the mean
is over the registers, from a timing session on the same files):

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 15 15

   * - grade, corner
     - ``clk`` earliest
     - ``clk`` mean
     - ``clk`` latest
     - ``clk`` skew
     - ``fab_clk`` earliest
     - ``fab_clk`` latest
   * - 850, SS
     - 227.7 ps
     - 241.8 ps
     - 258.8 ps
     - 31.1 ps
     - 60.7 ps
     - 62.3 ps
   * - 850, TT
     - 167.8 ps
     - 178.8 ps
     - 192.7 ps
     - 24.9 ps
     - 43.7 ps
     - 45.1 ps
   * - 850, FF
     - 132.7 ps
     - 144.2 ps
     - 156.6 ps
     - 24.0 ps
     - 34.6 ps
     - 36.0 ps
   * - 1000, SS
     - 237.2 ps
     - 252.8 ps
     - 271.9 ps
     - 34.6 ps
     - 60.7 ps
     - 63.1 ps
   * - 1000, TT
     - 173.9 ps
     - 187.2 ps
     - 201.9 ps
     - 28.0 ps
     - 44.0 ps
     - 46.9 ps
   * - 1000, FF
     - 138.4 ps
     - 151.0 ps
     - 164.1 ps
     - 25.7 ps
     - 34.9 ps
     - 38.2 ps

The port budgets count from a reference register at the mean of the registers' arrivals taken midway between
early and late, which lies below the late mean of the table: at SS 221.0 ps in the 850 MHz grade and
231.5 ps in the 1 GHz grade.

The chip's tree should reach the registers that talk to the block at the block's mean insertion delay after
it reaches the block's ``clk`` pin, at every corner, so that the port budgets hold as written. Where the
chip's registers come earlier or later, the difference moves into the budgets: a chip register clocked
``d`` ps later than that gains ``d`` ps on paths into the block and loses it on paths out. The Liberty views
carry these delays in their port arcs, and a chip timed flat with them sees the same figures.

Resets
------

``rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each must stay low for at least 8 cycles of its
own clock. Each goes through a two-flop synchronizer, so the logic behind it enters reset two edges after the
pin falls and leaves it two edges after the pin rises.

- ``rst_n`` alone discards every queued descriptor and counted request, so the upstream queue manager's
  credit counters and the transmit pipeline's request state must reset with the same pin. ``enq_ready`` is
  low from the first ``clk`` edge in reset until the state memories are initialized, about 130 cycles after
  the pin rises, ``deq_valid`` is low, and a request sampled in reset is not counted. AHB accesses during the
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
each fifth of the core's height (21.7 um apart, 325 points in all), as ``[power]`` of the sign-off
configuration lists them. The chip's grid must give at least that: a strap fed at fewer points drops more
along its own length. With those feeds, at the workload's power at TT, the block's own drop and what it
leaves of the 3% per rail to the chip's grid and the bumps above the M9 pins are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (closing runs)
     - 850 MHz grade
     - 1 GHz grade
   * - Power, of it the macros' estimate
     - 69.0 mW, 61.9 mW
     - 76.4 mW, 67.9 mW
   * - Drop on VSS, on VDD
     - 1.45%, 1.30%
     - 1.60%, 1.44%
   * - Left to the chip
     - 1.55%
     - 1.12%

The macros' figure is the kit's estimate of 3.0 mW a macro, made for 850 MHz, added to their Liberty power.
At 1 GHz a macro draws 3.53 mW, and the drop scales with the current, so the 1 GHz grade's drop is bounded by
1.60% x 3.53 / 3.0 = 1.88%, which leaves 1.12% to the chip. Sign-off holds the 1 GHz grade to 2.55% with the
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

Releases 1.2 and 1.3 add no flop, so their chains and their lengths are those above.

``scan_en`` is static in both modes: functional mode holds it low and shift mode high, and it also makes every
clock gate transparent. At SS it reaches the last of its 11,267 pins 1.18 ns (850 MHz grade) or 1.45 ns (1 GHz
grade) after the block's pin, so the tester must change it at least one shift period (10 ns) before the next
clock edge of either clock. Capture with ``scan_en`` switching within one core cycle is not timed.

Spare cells
-----------

Release 1.2 places 40 groups of spare gates on an 8 x 5 grid over the core, about 22 um apart, for later
changes that can be made in the metal layers alone. Each group holds ten RVT gates from the approved list
and one tie cell:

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

Release 1.3 uses 15 spare gates in each grade and leaves 385, with every tie cell in place:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - master
     - used in each grade
     - left in each grade
   * - ``INVx2_ASAP7_75t_R``
     - 5
     - 75
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 77
   * - ``NOR2x1_ASAP7_75t_R``
     - 7
     - 73
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``, ``XOR2xp5_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 0
     - 40 each

The used gates lie in the four groups around the three changed registers of ``u_csr`` in each grade. Columns
count from the west and rows from the south:

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 52

   * - grade
     - group
     - column, row
     - gates used
   * - 850 MHz
     - 7
     - 2, 2
     - ``spare_7_2`` (INV), ``spare_7_4`` (NAND2), ``spare_7_5`` and ``spare_7_6`` (NOR2)
   * - 850 MHz
     - 8
     - 2, 3
     - ``spare_8_1`` and ``spare_8_2`` (INV), ``spare_8_5`` and ``spare_8_6`` (NOR2)
   * - 850 MHz
     - 12
     - 3, 2
     - ``spare_12_3`` and ``spare_12_4`` (NAND2), ``spare_12_5`` (NOR2)
   * - 850 MHz
     - 13
     - 3, 3
     - ``spare_13_1`` and ``spare_13_2`` (INV), ``spare_13_5`` and ``spare_13_6`` (NOR2)
   * - 1 GHz
     - 4
     - 1, 4
     - ``spare_4_1`` and ``spare_4_2`` (INV), ``spare_4_5`` and ``spare_4_6`` (NOR2)
   * - 1 GHz
     - 5
     - 1, 5
     - ``spare_5_2`` (INV), ``spare_5_5`` and ``spare_5_6`` (NOR2)
   * - 1 GHz
     - 9
     - 2, 4
     - ``spare_9_1`` and ``spare_9_2`` (INV), ``spare_9_3`` and ``spare_9_4`` (NAND2), ``spare_9_5`` and
       ``spare_9_6`` (NOR2)
   * - 1 GHz
     - 10
     - 2, 5
     - ``spare_10_3`` (NAND2), ``spare_10_5`` (NOR2)

The other 36 groups of each grade are whole. ``build/GRADE/metal/layout/reports/metal_binding.txt`` gives the
gate of the change that each used spare carries.

Cell census and idle power
--------------------------

The census counts every instance of the final netlist by function and threshold voltage (own census of each
grade's closing run). Every master is on the approved list or is the register file. SLVT logic is 4.6% of
the 54,147 logic instances in the 850 MHz grade and 19.1% of the 57,680 in the 1 GHz grade, against a limit
of 25%. From release 1.2 the census lists the spare cells as a group of their own, and in release 1.3 it
counts the used spares apart from those left.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - function
     - 850 MHz LVT / RVT / SLVT
     - 850 MHz total
     - 1 GHz LVT / RVT / SLVT
     - 1 GHz total
   * - register
     - 10,279 / 0 / 0
     - 10,279
     - 10,279 / 0 / 0
     - 10,279
   * - clock gate
     - 988 / 0 / 0
     - 988
     - 988 / 0 / 0
     - 988
   * - logic
     - 3,483 / 26,217 / 1,949
     - 31,649
     - 7,597 / 16,689 / 8,481
     - 32,767
   * - buffer
     - 1,136 / 9,038 / 541
     - 10,715
     - 1,119 / 9,465 / 2,546
     - 13,130
   * - tie
     - 516 / 0 / 0
     - 516
     - 516 / 0 / 0
     - 516
   * - tap
     - 1,887 / 0 / 0
     - 1,887
     - 1,887 / 0 / 0
     - 1,887
   * - macro
     -
     - 10
     -
     - 10
   * - filler
     - 110,780 / 132,691 / 7,265
     - 250,736
     - 114,740 / 98,636 / 26,852
     - 240,228

The idle ratio is the standard cells' power with no traffic over their power at full load, macros left out.
Full load is the ``workload`` run's measuring window (3,001 cycles, one enqueue and one dequeue every cycle
over 100 flows of every formula, four of them shaped), and idle is the ``idle`` run's window of 3,000
cycles after its traffic has drained, with the clocks running, nothing queued and no request. Both runs go
through the final netlist in the simulator at the grade's period, and the power comes from their activity in
those windows with the final layout's parasitics (own idle ratio of each closing run):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - grade, corner
     - idle
     - full load
     - ratio
     - limit
   * - 850, TT
     - 0.820 mW
     - 11.400 mW
     - 7.2%
     - 15%
   * - 850, SS
     - 1.149 mW
     - 9.672 mW
     - 11.9%
     - reported
   * - 1000, TT
     - 0.989 mW
     - 13.876 mW
     - 7.1%
     - 15%
   * - 1000, SS
     - 1.714 mW
     - 12.208 mW
     - 14.0%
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
