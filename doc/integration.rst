Integration notes
=================

``pifo_sched`` is delivered as one hardened block. These notes give what chip integration needs: the views,
the pins and their budgets, clocks, resets, supply and test. Registers and the transfer rules of each port
are in the interface note.

Views
-----

``make views`` writes every hand-off view from the final stage into ``build/views/``, after ``make finish``,
and checks them against the final stage and the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file under ``build/views/``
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
     - at most 1,176 ps of wire to the synchronizers
     -
     - asynchronous, no hold check

Clocks
------

``clk`` runs at 850 MHz (1,176 ps) and ``fab_clk`` at 400 MHz (2,500 ps), asynchronous to each other. The
block holds its own crossing, so the chip needs no relation between them. Both views constrain every pin of
the clock trees to a slew of 60 ps, which the block meets at SS (worst 50.4 ps on ``clk``, 25.4 ps on
``fab_clk``). The chip's tree must deliver each clock to the block's pin within the same 60 ps.

The block's insertion delay, from its clock pin to its registers and macros, with derates and the extracted
wires of the final layout (own clock report of the release run; the mean is over the registers, from a
timing session on the same files):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - corner
     - ``clk`` earliest
     - ``clk`` mean
     - ``clk`` latest
     - ``fab_clk`` earliest
     - ``fab_clk`` latest
     - ``clk`` skew
   * - SS
     - 228.2 ps
     - 242.2 ps
     - 266.0 ps
     - 62.0 ps
     - 63.7 ps
     - 37.8 ps
   * - TT
     - 166.2 ps
     - 179.1 ps
     - 197.5 ps
     - 45.3 ps
     - 47.3 ps
     - 31.3 ps
   * - FF
     - 132.4 ps
     - 144.5 ps
     - 160.0 ps
     - 36.3 ps
     - 38.4 ps
     - 27.7 ps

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
  ``STATUS[0]`` before configuring flows.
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
along its own length. With those feeds the block's own drop is 1.45% on VSS and 1.30% on VDD at the workload's power (69.0 mW at
TT, of which 61.9 mW is the macros' estimate), which leaves 1.55% of the 3% per rail to the chip's grid and
bumps above the M9 pins.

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

The chains are stitched by placement. ``build/layout/reports/scan_chains.txt`` lists each chain's flops in
shift order from ``scan_in[k]`` to ``scan_out[k]``, and the final netlist holds the same order. Every scan
flop inverts, so the odd-numbered chains 1 to 13, which have 679 flops, give their pattern out inverted,
and the others, of 680 and 86 flops, give it true. No chain starts or ends on a synchronizer's first stage,
and the scan flush of ``make signoff`` shifts a pattern through every chain of the final netlist.

``scan_en`` is static in both modes: functional mode holds it low and shift mode high, and it also makes every
clock gate transparent. At SS it reaches the last of its 11,267 pins 1.16 ns after the block's pin, so the
tester must change it at least one shift period (10 ns) before the next clock edge of either clock. Capture
with ``scan_en`` switching within one core cycle is not timed.

Cell census and idle power
-------------------------

The census counts every instance of the final netlist by function and threshold voltage (own census of the
release run). Every master is on the approved list or is the register file, and SLVT logic is 5.1% of the
55,195 logic instances, against a limit of 25%.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - function
     - LVT
     - RVT
     - SLVT
     - macro
     - total
   * - register
     - 10,279
     - 0
     - 0
     - 0
     - 10,279
   * - clock gate
     - 988
     - 0
     - 0
     - 0
     - 988
   * - logic
     - 3,417
     - 26,537
     - 2,170
     - 0
     - 32,124
   * - buffer
     - 1,224
     - 9,406
     - 658
     - 0
     - 11,288
   * - tie
     - 516
     - 0
     - 0
     - 0
     - 516
   * - tap
     - 1,887
     - 0
     - 0
     - 0
     - 1,887
   * - macro
     - 0
     - 0
     - 0
     - 10
     - 10
   * - filler
     - 110,965
     - 128,659
     - 8,743
     - 0
     - 248,367

The idle ratio is the standard cells' power with no traffic over their power at full load, macros left out.
Full load is the ``workload`` run's measuring window (3,001 cycles, one enqueue and one dequeue every cycle
over 100 flows of every formula, four of them shaped), and idle is the ``idle`` run's window of 3,000
cycles after its traffic has drained, with the clocks running, nothing queued and no request. Both runs go
through the final netlist in the simulator, and the power comes from their activity in those windows with
the final layout's parasitics (own idle ratio of the release run):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - idle
     - full load
     - ratio
     - limit
   * - TT
     - 0.828 mW
     - 11.443 mW
     - 7.2%
     - 15%
   * - SS
     - 1.197 mW
     - 9.749 mW
     - 12.3%
     - reported

Estimates
---------

The register file ``fakeregfile_128x64`` has a typical timing view only, no power characterization and no
layout. These figures rest on it and are estimates: the slack of every path that starts or ends at a macro
(timed at SS and FF with its typical view and a 10% derate), the macros' clock arrival and insertion delay,
the power on the workload and the share of it in the macros, the static drop, and the inside of the
register-file cells in the GDS, which stay empty.
