Integration notes
=================

``pifo_sched`` is delivered as one hardened block. These notes cover what chip integration needs beyond the
interface note: the views, the pins and their budgets, clocks, resets, supply and test.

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

Figures that rest on the register-file macros are estimates, since the kit gives them a typical timing view
only, no power characterization and no layout.

Pins and budgets
----------------

Enqueue pins are on the west edge, dequeue pins on the east, AHB, ``fab_clk`` and ``fab_rst_n`` on the north,
and ``clk``, ``rst_n`` and scan on the south. Budgets count from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - pins
     - input delay
     - output delay
     - notes
   * - ``enq_*``
     - 470 ps
     - 590 ps
     - ``clk``
   * - ``deq_*``
     - 470 ps
     - 590 ps
     - ``clk``; ``deq_ready`` reaches the output register's load in the same cycle
   * - ``ahb_*``
     - 1,000 ps
     - 1,000 ps
     - ``fab_clk``
   * - ``scan_*``
     - 4 ns
     - 4 ns
     - shift mode, both clocks at 100 MHz

Every input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF. The neighbours
on the same cell list must keep to these budgets on their side.

Clocks and resets
-----------------

``clk`` is 850 MHz and ``fab_clk`` 400 MHz, asynchronous to each other; the block holds its own crossing.
``rst_n`` and ``fab_rst_n`` are asynchronous, active low, and need at least 8 cycles of their own clock. The
upstream queue manager's credit counters and the transmit pipeline's request state must reset with ``rst_n``,
since a core reset discards every queued descriptor and counted request. After ``rst_n`` rises the block
initializes its state memories for about 130 cycles with ``enq_ready`` low; software should poll
``STATUS[0]`` before configuring flows, although an access during initialization only waits.

The upstream must keep at most eight descriptors of a flow outstanding and at most 63 requests, as the
interface note says.

Supply
------

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The chip's grid should land on every strap.
Signals use M1 to M7 only, so the chip may route over the block on M8 and above where its own straps allow.
Static drop inside the block was 1.5% of the supply at the workload's power with feeds along the straps
(runs/011), so the chip's own drop above the M9 pins must stay within the rest of the 3% per rail.

Test
----

Scan uses 16 chains, 15 on ``clk`` and one on ``fab_clk``, stitched by placement; ``build/layout/reports``
holds their order. ``scan_en`` makes every clock gate transparent. Scan flops have only an inverted output, so
a pattern comes out inverted after a chain of odd length. No chain starts or ends on a synchronizer's first
stage.
