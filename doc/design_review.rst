Design review
=============

The plan was reviewed before design work by working concrete cases through it, and again later by reading the
plan against the requirements. Each row gives the failing case, its severity, the fix that the specification
carries, and the test or run that covers it. Test names are bench runs (``+test=NAME``) of the top-level
testbench; every one of them passes on the RTL of the commit that this table was last changed in.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Packets A, B, C, A of one flow: the second A reads the rank-state memory at the edge at which the first A
       writes it, gets the old finish tag and undercharges the flow.
     - serious
     - Forwarding from ``s4`` to ``s7`` (one to four packets ahead) and a memory model that returns the old word
       on a same-address read and write.
     - ``order``: one flow at spacings of 1, 2, 3, 4 and 5 cycles among others, drain order against the model
   * - DR-2
     - A flow with one descriptor is taken at the edge at which E4 adds its next one; neither side sets the
       pending bit and the flow is lost.
     - serious
     - Count merged once a cycle from both sides; the take sees E4's write and reinserts; an assertion that every
       flow with a descriptor is in exactly one place.
     - ``review``: one descriptor per flow with enqueues timed onto takes; the assertions in every run
   * - DR-3
     - The reinsert through the head stage takes six to seven cycles, so one flow gets about 130 Mpps.
     - serious
     - The take's next descriptor goes straight into the insert register from the per-flow next rank, refreshed
       by a second read at each take, so one flow is taken every cycle.
     - ``line_one`` (680 Mpps, limited by the eight credits), ``line_multi`` (850 Mpps), ``workload`` (850 Mpps)
   * - DR-4
     - A 13-bit last finish wraps while a flow idles, and its next packet waits behind thousands of units.
     - serious
     - Virtual time and last finish 32 bits wide (plus 15 fraction bits), only the low 13 bits in the rank.
     - ``order``: a flow idle for longer than a tag window, then its first packet's position
   * - DR-5
     - An idle earliest-deadline level keeps a stale service tag, so two new packets leave in arrival order.
     - serious
     - ``LEVEL_EDF`` makes an empty level's service tag follow the scaled time counter; deadlines at most 2^11.
     - ``review``: an idle gap longer than the window, then two flows with crossed arrival and deadline order
   * - DR-6
     - 32 shaped flows fill the eligibility sorter, one set to rate 0 stays, and a 33rd is accepted.
     - serious
     - Shaped flag cleared only when the flow is in neither the head stage nor the eligibility sorter; the 33rd
       flag write gets ERROR; rate 0 means eligible.
     - ``review``: the sequence with the ERROR expected; the sorter's overflow assertion
   * - DR-7
     - An AHB write in the first fabric cycles after ``rst_n`` releases is lost in the initialization.
     - serious
     - The crossing's core end reports not ready until the initialization ends; the access waits.
     - ``review`` and ``resets``: accesses in the first fabric cycle after each reset and in mid-initialization
   * - DR-8
     - A registered ``deq_ready`` presents a taken descriptor twice.
     - serious
     - ``deq_ready`` drives the output register's load and the FIFO read in the same cycle.
     - ``review``: ``deq_ready`` toggling and random, no loss or duplicate; port timing in sign-off
   * - DR-9
     - A core reset alone discards queued descriptors whose credits never return.
     - serious
     - ``rst_n`` is shared with the neighbours' credit and request state; the interface note says the
       descriptors are discarded.
     - ``review`` and ``resets``: core reset in mid-traffic with the neighbour models reset too, then every flow sends again
   * - DR-10
     - A shaped flow idles for half the time counter's range and its stored time reads as future.
     - serious
     - The scrubber rewrites passed times to now, one flow every 1,024 cycles; rate 0 tested before times.
     - ``review``: a shaped flow idle past the scrub period, then sent at its rate (the full 2^25-cycle idle is not simulated)
   * - DR-11
     - Idle with every root gate closed, the first enqueue or request is lost.
     - serious
     - Port registers and the request counter on the ungated clock, enables loaded from ``enq_valid`` and
       ``deq_req``.
     - ``idle`` and ``review``: a transfer in the first cycle after a long idle, on RTL and in sign-off's gate-level runs
   * - DR-12
     - E2 holds a macro read and a 14 x 16 multiply, about 920 ps.
     - minor
     - 12-bit weight factor; the macro word is registered at edge 2 and the multiply has all of E2.
     - placed and routed timing (runs/004, runs/009): no E2 path among the worst
   * - DR-13
     - ``deq_req`` has no ready and the request count no bound.
     - minor
     - At most 63 outstanding; beyond that a request is counted as an overflow and dropped.
     - ``review``: 64 requests with every flow empty
   * - DR-14
     - Root gate enables reset to off, so sorters keep stale state through reset.
     - minor
     - Enables forced on during reset; the reset's minimum length counts the gate.
     - ``review`` toggles the reset and ``scan_en``; sign-off's gate-level runs from random and all-ones starts

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - A taken flow's next rank arrives three cycles late, so a lower level leaves between two of its
       descriptors, or two flows with interleaved ranks get one take in three cycles.
     - serious
     - Per-flow next rank in flops and the insert register, whose content competes with entry 0 at the next
       edge.
     - ``line_multi`` and ``review2``: levels 0 and 7; interleaved ranks, one take a cycle
   * - R2-2
     - Fair-queuing tags without fraction bits: a 64-byte packet at a small factor adds nothing, and the other
       flow starves.
     - serious
     - 15 fraction bits in last finish and virtual time; the rank takes the integer part.
     - ``review2``: factors 1,000 and 4,095 with 64-byte packets, shares 4.10 against 4.10 expected
   * - R2-3
     - The head stage and the take share each macro's read port, which halves throughput when every flow holds
       one descriptor.
     - serious
     - Newly backlogged flows reach the head stage with rank and length from E4; a taken flow's next rank comes
       from flops; the memory is read only for pending flows.
     - ``review2``: one packet to each of 128 flows with a request every cycle, 128 leave within 128 cycles
   * - R2-4
     - The reinsert has the last claim on the insert port, so level-1 packets overtake a level-0 flow.
     - serious
     - The taken flow's next descriptor has the first claim on the insert register.
     - ``review2``: four level-0 flows with eight descriptors against 100 level-1 flows
   * - R2-5
     - A shaped flow's stored tag wraps while it waits, and it is released behind many packets.
     - serious
     - A released shaped descriptor takes its level's service tag.
     - ``review2``: a slow shaped flow beside an unshaped one at the same level
   * - R2-6
     - A shaped flag clears while its flow is in the head stage, so the eligibility sorter can overflow.
     - serious
     - The flag clears only when the flow is in neither the head stage nor the eligibility sorter.
     - ``review2``: rate set to 0 while the packet waits, a 33rd rate write refused until the flag clears

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L-1
     - Tags of mixed formulas in one level 4,096 apart: the wrap-around compares disagree with the sorter's order,
       the insert place decodes twice, and one entry is copied while another is lost.
     - serious
     - Entering tags held within 2,047 after a service tag that only moves forward; fair-queuing scale 2^18.
     - ``random`` seed 3 (found it), seeds 1 to 100; ``order`` (service tag at every level)
   * - L-2
     - One flow limited by its eight credits reaches only 425 Mpps, because each time its ring empties its next
       descriptor goes through the head stage.
     - serious
     - A newly backlogged unshaped flow goes from E4 straight into the insert register when it is free.
     - ``line_one``: 680 Mpps

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - The die is 176.1 x 111.2 um (1.58:1), while 1.6:1 was held on the core only, and the floorplan sized
       the outline again from every netlist it read, so a later netlist would move the reserved outline.
     - serious
     - Die and core fixed in the settings from the freeze netlist (177.120 x 110.700 um, 1.600); the floorplan
       stops when a netlist does not fit; the layout check holds the placed die to them.
     - ``make check-layout`` and ``check-bad-case`` (``resized.def``); runs 015, 016 and 018
   * - C-2
     - No SDC sets a clock slew limit, so the tree is held only to Liberty's 320 ps, and sign-off judges clock
       slew at TT only.
     - serious
     - ``set_max_transition -clock_path 60`` in both modes, derived in the specification (Clock tree); macros
       fed through a buffer pair; the clock report reads every pin of the tree at every corner and mode.
     - clock report in ``make signoff`` and ``own-bad-clock-slew``; runs 015, 016 and 018
   * - C-3
     - From a random start, the flow queue's assertions fire on the random state before the synchronized reset
       has acted (``four_state_random_start`` in the pending list).
     - moderate
     - Checks qualified to start after the first internal reset; the resets run extended to every case of the
       specification.
     - ``make bench-random-start`` (seeds 1 to 3, three power-on orders) and ``own-bad-random-start``
   * - C-4
     - The own checks' timing sessions ran on the open layout tool, not on the team's layout tool.
     - minor
     - Sessions moved to the team's layout tool through the make include in tools/.
     - clock report and idle ratio in ``make signoff``, runs 016 and 018; tools/README.rst compares both tools
   * - C-5
     - Every run of the records names a work tree, so no commit is known that rebuilds the signed-off layout.
     - serious
     - Closure runs start on committed files and name their commit; the closing run is ``make signoff
       RECORD=1`` from a clean checkout with an empty build folder.
     - runs 015 to 018, each naming its commit; run 018 is the closing run from a clean clone
   * - C-6
     - At full load a pending flow's head-slot read is refused while the take path reads the same macro, and
       after three refusals in a row the take was held for one cycle, which is a missed dequeue. In the
       simulator's four-state runs the workload reached 849.5 to 850.1 Mpps on eight seeds (one to three
       holds in the window), under the 850 Mpps goal, while sign-off's run, with another random stream, had
       none.
     - serious
     - The take is held after seven refusals in a row. The head-read hold test still sees the hold and its
       bound.
     - ``workload`` in the simulator on seeds 1 to 40: 850.3 Mpps and latency 4 on every seed, no hold in the
       window; ``review2`` and the head-read hold test still reach the hold

Review of the 1 GHz grade
-------------------------

The plan of the 1 GHz grade (one RTL in two grades, constraints by grade, the trial's decision to keep the
RTL, the re-derived clock targets, the drop bar and the macro margins) was reviewed before routing, against
the requirements and the architecture, by working cases for function and for timing with figures from the
Liberty files and the trial's reports.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G-1
     - Figures in time hold for one grade only. ``FLOW_RATE`` counts core cycles per byte, so the 850 MHz
       code for 10 Mb/s (680.3) shapes a flow on a 1 GHz part to 11.8 Mb/s; the longest deadline falls from
       38.5 to 32.8 us; the chip's clock slew, the reset wire bound and the share of the drop left to the chip
       differ by grade. No register tells the grades apart.
     - serious
     - The interface note gives a speed-grade table with the conversions, and software takes the grade from
       the chip's clock configuration. The integration notes give clocks, resets and supply per grade.
     - Documents only; the bench checks rates in cycles at both periods (``make ci-bench``)
   * - G-2
     - The three two-flop synchronizers on ``clk`` lose 176 ps of settling time at 1 GHz, which shortens the
       MTBF by a factor of 1.18 e^(176/tau); no document gives a resolution time or an MTBF for either grade,
       and the kit gives no tau.
     - minor
     - The specification gives the settling time of each grade from the routed slack between the two stages.
       An MTBF needs the flops' tau, which the kit lacks, and stays open.
     - ``make worst-paths`` prints the synchronizers' settling slack
   * - G-3
     - The 1,000 Mpps goal leaves no held take in the 3,001-cycle window, and nothing checked one flow's
       595 Mpps line rate (``line_one`` prints 680.4 and 800.1 Mpps but fails at no bound). At 1.000 ns the
       core and fabric clocks keep a 5:2 ratio, so the crossing meets two alignments only.
     - minor
     - A sign-off goal holds the lowest dequeue rate of the runs to 595 Mpps in both grades. The bench also
       runs at 1.174 and 0.998 ns, where the clocks drift through 1,250 alignments.
     - sign-off goals; ``make ci-bench`` (``bench-drift``)
   * - G-4
     - The idle-ratio check simulates the netlist at the bench's default 1.176 ns, so the 1 GHz grade's
       idle ratio would be measured at 850 MHz against a 1,000 ps constraint.
     - serious
     - The check runs the bench at the grade's period and fails where the clock period in the dump differs
       from the constraints' by more than 1%.
     - ``own-idle-ratio`` and its period bad case
   * - G-5
     - At 54 ps an SDFHx4 loses 10.1 ps on a falling output, over the 10 ps that the rule allows at
       1,000 ps. The insertion rule "a quarter of the period" gives 250 ps at 1 GHz, under the tree's 270 ps.
       The macros' 10% derate reaches their clock-to-output but not their flat 50 ps setup and hold times.
     - minor
     - Slew limit 53 ps; insertion bounded by the 30 ps that the derates can take, counted in the budget; the
       flow keeps 5 ps of setup and 10 ps of hold more at the macros' inputs. Hold repair still runs without
       a setup margin, since the routed slack of the write-data paths that carry its cells stays positive.
     - clock report at 53 ps; ``own-macro-hold``; run 019

Release 1.1 review
------------------

The trial of run 019 timed the release 1.0 RTL placed at 1,000 ps, at SS with scan flops, clock gates,
derates and uncertainty, and sorted the endpoints within 100 ps of failing by class. No class failed and
none called for an RTL change, so the RTL of release 1.1 is that of release 1.0. The findings of the release
review of 1.0 follow the classes.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - Sorter insert loop at 1,000 ps: ``u_sched.insert[18]`` to ``u_head.h0_flow[6]``, +51.4 ps placed, 50
       endpoints within 100 ps.
     - none
     - None; the loop keeps one stage.
     - run 019; routed slack in the closing runs
   * - P-2
     - Rank unit's finish tag (``s3_select`` to ``s4_finish``), which limited release 1.0 beside the insert
       loop: no endpoint within 100 ps at 1,000 ps. The worst ``u_rank`` path is ``s2_desc`` to
       ``s3_increment``, +74.2 ps.
     - none
     - None.
     - run 019
   * - P-3
     - Macro writes: ``u_csr.now[11]`` to the shaper macro's write data, +53.0 ps placed, 10 endpoints within
       100 ps. These paths also carry the hold cells of the macros' margin.
     - none
     - None; the flow's extra macro margins are on both sides of the check.
     - run 019; ``make worst-paths`` lists each macro's worst setup and hold path
   * - P-4
     - ``u_flowq``'s shaped-flow count, ``shaped[45]`` to ``shaped_count[5]``, +46.8 ps placed: the worst
       class.
     - none
     - None.
     - run 019
   * - P-5
     - Head stage (``h2_length`` to ``h3_charge``, +83.1 ps), ports and crossings (none within 100 ps).
     - none
     - None.
     - run 019
   * - R-1
     - Shift view: the ``clk`` port budgets count from a register behind a clock gate, and plain OpenSTA
       passes no rising edge through an ASAP7 gate whose test enable is held at 1, so 145 of the ``clk``
       ports were untimed there and an integrator timing the ports in shift mode got no check on them.
     - serious
     - No ungated reference keeps the budgets' meaning (every one of the 216 candidates moved an output
       budget by 13 ps or more), so the shift view leaves the held test enables free (``set_logic_dc``). The
       views check reads both view SDCs in plain OpenSTA and fails on a port with a budget but no path.
     - ``make views`` and ``views-bad-case`` (release 1.0's shift SDC fails on the ``clk`` ports)
   * - R-2
     - Hold into the macros: +1.6 ps at FF on a register file's write data, whose timing rests on a
       typical-only view; the flow kept no more margin there than elsewhere.
     - serious
     - The flow gives the macros' clock pins 10 ps more hold uncertainty and 5 ps more setup uncertainty;
       an own check holds every macro input to 10 ps of hold at FF in both modes on sign-off's extraction.
     - ``own-macro-hold`` and its bad case, in ``make signoff`` of both grades; it fails the release 1.0
       layout (+1.5 ps)
   * - R-3
     - Records: the README named bf6a5f6 for its figures while main held later commits.
     - minor
     - Each grade's closing run names the commit it ran on, and the README names the commit of release 1.1.
     - runs 020; README
   * - R-4
     - Sign-off's rtl check left 56 to 287 of 32,391 compare points to 20,000 random cycles (196 and 287 in
       the closing runs), a different set each run: the descriptor macros' read and write controls and
       addresses, and registers of arithmetic and of the 128-flow tables (``u_flowq.shaped_count``,
       ``u_head.h3_charge``, ``u_rank.s3_increment``, ``u_sched.level_count``). Neither the README nor the
       record said so.
     - minor
     - The project's equivalence check passes only on a full proof: every output and all 1,460 macro pins
       from any start state, which closes the macro points. Registers are not paired one to one, so their
       next states are covered only through what they drive; a tied pin in each group must fail the check.
     - ``make equiv`` (1,569 of 1,569 points); ``make equiv-mutants``: 26 of 28 found, ``level_count`` and
       ``entry_data`` ended with no answer (listed misses)

Release 1.2 review
------------------

The plan of release 1.2 (the ``QUEUED`` register as an ECO on the frozen layouts of both grades, with spare
cells) was reviewed before the ECO was written, by working cases against the frozen RTL, the sign-off
command's rules and the frozen layouts. Rows E-1 to E-6 are that review's; the rows after them are problems
that the ECO runs met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E-1
     - ``ENQ_COUNT`` counts a descriptor at E4, five edges after its transfer. One descriptor sent into a
       drained block: a read of ``ENQ_COUNT - DEQ_COUNT`` taken in the next five core cycles reads 0, software
       resets the core or rewrites the flow's level, and the descriptor is lost or carries the old level.
       Back to back, up to five are missed.
     - serious
     - ``QUEUED`` adds the valid bits of E0 to E4 (E4 only if not dropped) to the counters' difference; the
       specification gives the edge of each term; no flop is added.
     - Patched bench: every ``QUEUED`` read checked against the lowest and highest count held over its
       span, in ``registers``, ``resets`` and the random runs at both periods and in the drift runs
       (``make ci``); ``make ECO=1 eco-bad-case``
   * - E-2
     - The grade files set ``design``, so an ECO configuration that includes them and names the patched
       design description stops with SIGNOFF ERROR; leaving ``design`` out would judge the frozen RTL
       against the ECO netlist.
     - serious
     - The grade files hold goals only. Both configurations include the locked limits, the shared tables
       and the grade's goals, and each names its own design description.
     - ``make ci``: the ECO configuration's lock and design checks for both grades, on the patched files
   * - E-3
     - ``[frozen]`` has no scan item, and the rails, macro straps and via stacks share M1 to M7 with
       signals, so a ``layers`` entry for them fails on every rerouted net.
     - minor
     - ``[frozen]`` keeps ports, pins, pin order, outline, clock tree and placement (swept gates under
       ``except``) and the supply-only layers V7, M8, V8 and M9. The grid and drop checks and the scan flush
       cover the rest.
     - ``frozen`` in each ECO run; own scan flush, 16 of 16 chains
   * - E-4
     - CI takes 14 minutes with the route and views, and the ECO adds a patched synthesis and a detailed
       route of the whole block.
     - minor
     - The ECO stage runs under ``make signoff`` only; CI runs the patched copies' function checks.
     - ``.ci/run`` on a clean clone
   * - E-5
     - A spare flop outside the chains breaks full scan and the rule that every flop is in a chain; using it
       later makes an unscannable register, and re-stitching is not metal-only.
     - minor
     - Combinational spares only; a change that needs a register is an all-layer ECO.
     - Census of the ECO layouts: the spare group holds no register (the check fails on one); scan flush
   * - E-6
     - DRC draws 44 of 216 windows, so the windows of the patch and its rerouted nets may never be checked,
       and that is where an ECO route breaks rules.
     - minor
     - Further draws (``--seed``) until those windows are checked, listed in the record.
     - ``make eco-record`` and ``make eco-drc-draw`` (run 021): 92 of 131 changed windows checked at
       850 MHz and 72 of 116 at 1 GHz, no marker; the rest unchecked and listed, so the row stays open
   * - E-7
     - The test of E-1 as planned cannot fail: a read started after the transfer reaches the core at least
       7 core cycles later at 1,176 ps (9 at 1,000 ps), when ``ENQ_COUNT`` already counts the descriptor.
       A copy of the RTL without the pipeline terms passed those reads.
     - serious
     - A hand-over test: a presented descriptor leaves at the edge at which the next is transferred, so
       the count stays at 1 while the counters' difference is 0 for five edges; the read start is stepped
       over 48 steps, which hits every cycle of E0 to E4 at all four periods. A second form adds a drop.
     - ``registers`` of the patched bench; ``make ECO=1 eco-bad-case`` fails on it
   * - E-8
     - The first ECO stage repaired on estimated parasitics for every net, so frozen paths that pass on
       their extraction read as failing (-223 ps worst, mostly the patch), and repair worked on frozen paths.
     - minor
     - Nets that kept their pins keep the frozen layout's extraction, and only changed nets are estimated;
       only new cells may be sized.
     - ECO stage logs of run 021
   * - E-9
     - Sign-off's netlist reader stopped on a spare group's tie cell and tie net of the same name
       (``spare_10_tie``), and sign-off's OpenROAD could not read the layout tool's database as the
       ``[frozen]`` start (schema 0.139 against 0.129).
     - minor
     - The tie nets are named ``spare_N_low``; ``[frozen]`` starts from the frozen final DEF.
     - ``frozen`` passes in run 021

Release 1.3 review
------------------

The plan of release 1.3 (writes to the read-only registers refused, as a metal-only ECO on the spare gates of
each grade's release 1.2 layout) was reviewed before the ECO was written. Rows M-1 to M-8 are that review's;
the rows after them are problems that the ECO runs met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M-1
     - A full-die run of the flow's DRC deck, judged by rule and place against release 1.1, fails on every
       stock-rule marker on the cells, fill and wires that release 1.2 added, which have no twin in 1.1. It
       passes a judged marker that 1.1 already had in a window that was never drawn, and it would be a second
       verdict beside sign-off's deck.
     - serious
     - No DRC deck of our own. Further seeded draws of sign-off's DRC on the 1.3 layout, chosen for the
       windows changed by either ECO, until a draw adds no new one. Windows that no draw reaches are
       listed, with the detailed router's check of the final routing standing in, and the record says that
       the deck did not check them.
     - Draws in the run record, with the windows changed, checked and left; the router's violation count of
       the ECO route
   * - M-2
     - The register files are empty cells in the GDS, without pins, supply bars or obstructions. A new wire
       that ends short of a macro's M4 supply bar, in a window over the macro row, gives no marker in any
       KLayout run, and the window would count as checked.
     - serious
     - Part of M-1. A window over the macro row never counts as checked from a GDS run. The router, which
       reads the macros' abstracts, stands in.
     - As M-1; ``make metal-record`` marks the windows over a macro and counts none of them as checked
   * - M-3
     - At 1 GHz the patch class had +82.7 ps at SS. An OR of the new term at ``response_error``'s D pin takes
       two inverting spare stages, since no spare kind is an AND or an OR. Each stage costs 55 to 70 ps at SS
       with up to 15 um of wire each way, so setup fails, and a spare buffer only adds delay.
     - serious
     - The term enters on the global page's branch (``~register_known``), which settles early, and not after
       the 128-to-1 select of the shaped flags. Each register's slack is read on both 1.2 layouts before the
       fragment is drawn, and a path with less than 100 ps gets at most one added stage. A grade that cannot
       close in metal takes an all-layer ECO, with the reason in the record.
     - Worst setup and hold of ``response_error`` and ``response_data[1:0]``, 1.2 and 1.3 layouts of both
       grades side by side (``make metal-record``)
   * - M-4
     - One clean pass takes 4.5 to 6.5 hours: three layouts per grade, full-die DRC of four layouts on 14
       threads, two sign-offs and two release runs. That is past the six hours within which a change must
       land.
     - serious
     - No DRC run of our own. ``make signoff`` signs off the 1.3 layout only and holds the final DEFs of 1.1
       and 1.2 to their md5 sums (``eco/released.md5``). ``make signoff-all`` signs off all three layouts,
       outside the closing pass.
     - Times of the closing run in the record
   * - M-5
     - Checking the fragment term by term against the patched RTL fails the smallest correct fragment, which
       relies on the rest of the cone (every page but the global page is already refused). The term-exact
       form needs the 10-bit page compare, 20 to 26 gates from four or five groups instead of about 12.
     - minor
     - The fragment is checked at register level before binding, the rewired netlist against the
       twice-patched RTL.
     - Own equivalence check of the rewired netlist, run by ``make METAL=1`` before binding; sign-off's
       ``equiv`` and ``rtl``
   * - M-6
     - The router moves neighbours and clock trunks even for a small change. The 1 GHz clock slew (48.6 ps
       against 53 ps) and the shift hold at FF (+9.4 ps) could then move, and no repair is allowed.
     - minor
     - Every net but the changed ones keeps its wires, clock nets included. The changed nets are routed in a
       scratch session that holds all other wiring as special wiring, then spliced back.
     - ``[frozen]`` ``nets_rerouted`` equal to the changed nets; clock report and hold on the 1.3 layouts
   * - M-7
     - CI takes 19 minutes. Checking the twice-patched copies of both grades, with the hand-made mutants at
       four periods, would take it well past its aim.
     - minor
     - Twice-patched checks at both grades' periods, mutants at one; hand-made mutants at one period.
       Release 1.2's own function checks, which release 1.3's cover, move from CI to ``make ci-eco``, named in
       the README.
     - ``.ci/run`` time on a clean clone, in the record
   * - M-8
     - The case "a fabric reset during a refused write leaves the core as it was" holds for release 1.2 as
       well, since the cut access loses its response either way. It cannot fail on the new term.
     - minor
     - Kept, but not counted for the new term. The first access after each reset ends is a write to a
       read-only register and must get ERROR.
     - Patched bench, reset cases at both periods (``resets``); the hand-made mutant without the term fails
       ``resets`` as well as ``registers``
   * - M-9
     - The first fragment set the two ``ID`` bits with an XOR2 at each data register's D pin. At 1 GHz
       ``response_data[1]`` went from +102.5 ps to 52.7 ps short of setup on the flow's extraction. The
       XOR2xp5 and its wires to the spare and back cost about 155 ps.
     - serious
     - The ``ID`` term enters each data register's cone instead, at a net found by function (an entry), where
       it sets bit 1 or clears bit 0, with two x1 or x2 stages.
     - ``make METAL=1`` (fragment stage) and the flow's slack of the three registers; ``make metal-record``
   * - M-10
     - Taking the entry with the most slack put it behind a NOR5xp2 at 1 GHz, which then drove 15 um of wire to
       the spare. ``response_data[0]`` reached -5.9 ps, and -13.1 ps after the binding order changed.
     - minor
     - The entry is the net nearest the register whose driver has at least 120 ps of setup slack (at 1 GHz the
       D net of ``response_data[0]``, +135.7 ps before the ECO). The gates nearest the rewired pins are bound
       first.
     - ``response_data[0]`` at +39.4 ps on the flow's extraction (``make METAL=1 GRADE=1000``)
   * - M-11
     - Release 1.2 left the spares dont-touch in the database, which refuses any new connection to them
       (ODB-0369).
     - minor
     - Each bound spare's flag is cleared while it is rewired and set again afterwards.
     - ``make METAL=1`` at both grades: 15 spare gates bound

Release 2.0 review
------------------

The plan of release 2.0 (both ECOs folded into the sources, both grades built with all layers new on a 1.6:1
outline at 65% utilization, 158.976 x 99.36 um) was reviewed before the fold landed. Rows O-1 to O-8 are that
review's; the rows after them are problems that the release 2.0 runs met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O-1
     - The lock takes the twice-patched bench and model. At commit 3df3b0b the bench is release 1.1's
       (``ID_VALUE`` 0x5046_0100), so ``make signoff`` there fails sign-off's lock item, and so do
       ``signoff-all`` and the route to release 1.0. Until the fold lands, main's CI fails the same item.
     - serious
     - The fold is the first commit to land (bf99b7c): ``eco/queued.patch`` then ``eco/readonly.patch`` applied
       to ``rtl/``, ``tb/`` and ``model/`` as they are; the bench and model are byte-identical to the locked
       ones. Releases 1.1 to 1.3 are rebuilt from 3df3b0b by ``make rebuild-1.x``, which holds their final DEFs
       to ``releases/released.md5``; their sign-off stands in runs 020 to 022, and a sign-off run at that
       commit compares the bench and model locked at its time.
     - ``signoff lock`` (LOCK PASS on bf99b7c); CI's lock item; ``make rebuild-1.x``
   * - O-2
     - The plan divided by the core that the macros leave (12,470 um2). Cells go only in rows, and the macro
       row with channels and halo takes 4,262 um2 of rows: on the new core 10,980 um2 of rows remain, which
       the netlist fills to 64% at synthesis, over the 62% fit cap, so the floorplan stage stops.
     - serious
     - The budget is stated on the flow's row area (specification, Floorplan, Release 2.0 outline): placement
       density 0.80, fit cap 71%, no padding or region over ``u_sched``, set before the trial. The trial placed
       and globally routed both grades, 1 GHz first, before any detailed route.
     - Run 023: rows 10,980.3 um2, fill 65.7% / 64.7% at the floorplan and 70.7% / 69.4% at global route
   * - O-3
     - The fallback "released on the smallest outline at which they close" lets the outline goal and CI's
       utilization constant be edited together, and every locked check passes up to 19,650 um2.
     - serious
     - The die-area goal of at most 15,800 um2 stands in the project's sign-off file
       (``signoff/pifo_sched.common.toml``) whatever the runs give, and CI's floorplan check holds the die
       area to it as well as the 65% figure.
     - Sign-off's goals item on ``die_area_um2`` in both grades' release runs; ``make check-layout``
   * - O-4
     - Sign-off's feed table held release 1.x's M9 feed points; 35 of 325 lie beyond the new die, so the drop
       analysis can't place them and fails.
     - minor
     - ``scripts/power_sources.py`` wrote the table again from the release 2.0 layout: 29 straps of each net, five feed
       points each at fifths of the core's height (19.4 um apart, 290 points); the integration notes' feed contract
       follows.
     - Sign-off's ir item on both grades
   * - O-5
     - "The same pin order along each edge" is not what the flow does: ports are placed again after the
       first global placement, so their order follows the cells.
     - minor
     - Only the edges are kept. ``make pin-table`` writes each grade's pin positions from its final DEF
       (``doc/pins-850.csv``, ``doc/pins-1000.csv``), which the integration notes cite.
     - CI's floorplan check of pin sides
   * - O-6
     - "``clk``, resets and scan south" would move ``fab_rst_n``, which the ports table, the pin sides and CI
       keep north with the AHB.
     - minor
     - ``fab_rst_n`` stays north; ``clk``, ``rst_n`` and scan south (``pin_sides`` in the flow's settings,
       unchanged).
     - CI's pin-side check
   * - O-7
     - 158.8 x 99.2 um is not whole sites or row pairs (2,900.7 sites, 359.4 rows), and the floorplan stage
       stops on it.
     - minor
     - 158.976 x 99.36 um: 2,904 sites, 360 rows, 15,796 um2, 65.0%.
     - Floorplan stage log; own utilization check
   * - O-8
     - Channel width "from the 1.x global route's overflow" has nothing to go on: overflow was 0 in every
       run, and the pin violations came from M5 vias over the pin column.
     - minor
     - The derived 6.372 um channel stays unless the trial's tightest channel spot and the detailed route's
       violations at the macro pins call for a change. ``make congestion`` reports the tightest gcell in the
       channels and beside the pin columns.
     - Run 023: tightest channel gcell 86% at both grades; the global route's tightest spot 109% (1 GHz, in
       the sorter area) and 110% (850 MHz, just above the macro row); detailed route with 0 violations
   * - O-9
     - The floorplan check held the floorplan's utilization to 65% within half a point, which the 1 GHz
       netlist (1.7% more cells than the 850 MHz netlist on which the outline was sized) misses at 65.8%.
     - minor
     - The outline item allows up to one point over 65% (and none under 64.5%), so that both grades are held
       to the one outline.
     - Own utilization check of both grades (``make own-utilization``)
   * - O-10
     - The tied-pin list of ``make equiv-mutants`` was drawn from release 1.1's random compare points. Nine
       groups of the 169 points that sign-off's rtl check leaves to random runs on the 850 MHz release 2.0
       layout had no entry (among them ``u_head.head_refusals``, ``u_head.picked_count`` and
       ``u_sched.level_count[0]``).
     - minor
     - One entry for each of the nine groups added to ``tests/equiv/mutants.txt``; no entry removed. Seven
       are caught; ``u_sched.level_count[0][0]`` and ``[2][0]`` end with no answer, like ``level_count[1][2]``
       before them, and stand as listed misses.
     - ``make equiv-mutants`` on the 850 MHz grade (run 024)
   * - O-11
     - The routing-congestion heat map of the layout tool's GUI stays empty in a batch session (GUI-0072), so
       the trial's congestion map could not be drawn by the stock picture command.
     - minor
     - ``make congestion`` runs the session with an offscreen GUI, dumps the heat map as a table, and
       ``scripts/congestion_map.py`` draws it and names the tightest gcells in the channels, above the macro
       row and beside the pin columns.
     - Run 023 (congestion map of the 1 GHz trial)
   * - O-12
     - Sign-off's record item compares a run with the rows of runs/signoff.csv, which hold release 1.x's
       outline and wire length under the same variant names; every run of the release 2.0 layouts fails it
       until their rows are recorded.
     - minor
     - The closing runs record (``RECORD=1``), which replaces the variants' rows with release 2.0's, before the
       release runs, which then compare with them; release 1.1's figures stay in run 020's record.
     - Release runs of both grades (run 024)

Release 2.1
-----------

Release 2.1 closes the verification holes that release 2.0 left open, on release 2.0's layouts: the
testbench, the tests and the equivalence scripts change, the RTL, constraints and flow do not. The rows are
problems that the work met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V-1
     - Sign-off mutant 109 (the reset of ``u_head.h2_length`` lost) survived both recording runs of release
       2.0 and was proved equivalent in both release runs. Its proof runs under a CPU-time limit, and in the
       recording runs, which ran beside the other grade's flow, the prover took 29% (850 MHz) and 67% (1 GHz)
       longer to reach the same frame and was stopped before it ended. No test can kill it: nothing reads
       ``h2_length`` but the H3 charge, whose valid bit the reset clears.
     - minor
     - None in the design or the bench. The mutant stands in the README as one that no output shows, and
       run 025 gives its verdict in each closing run with the load beside it: it was replaced in three of the
       four release 2.1 runs (once only as set aside) and survived the 1 GHz release run, which ran beside
       CI and the equivalence runs (control share 80%, bar 70%).
     - Sign-off's proof logs of the release 2.0 and 2.1 runs (run 025)
   * - V-2
     - Mutants 13, 91 and 105 hold a macro's read enable or a root clock gate on. They change power only,
       which no port shows, and the testbench may not probe inside the design.
     - moderate
     - The idle clock-gate check runs the testbench's idle run under a probe of the six root gates and the
       ten macros' enables, at RTL and on both netlists, against the idle behaviour that the specification
       now states. Three hand-made mutants copy the three faults.
     - ``make own-idle-gating``, ``own-bad-idle-gating``, ``hand-mutants`` (CI)
   * - V-3
     - The specification said that all six root gates are off when idle. The scrubber's slot, once every
       1,024 cycles, opens the gates of ``u_head``, ``u_flowq``, ``u_sched`` and ``u_elig`` for six edges
       and reads and writes one shaper word, so a check taken from that sentence fails the released RTL.
     - minor
     - The specification states the scrubber's wake and the bound that follows from it (Clocks, resets and
       gating).
     - Idle clock-gate check at RTL, 18 edges on each of the four in 3,000 idle cycles
   * - V-4
     - Mutant 92 (the AHB slave idle while its request waits) is seen only when a master drives ``hready``
       high while this slave holds ``hreadyout`` low, which AHB-Lite forbids; the testbench's bus returns the
       slave's own ``hreadyout``.
     - minor
     - No test: it stands in the README as one that no specified behaviour shows.
     - Run 025
   * - V-5
     - The equivalence check leaves four tied pins with no answer at both grades (16 to 27 minutes each),
       and its mode from reset ended with no answer too (895 s on ``level_count[1][2]``): the faults show
       only some 150 to 900 cycles after reset, past the initialization, a configuration access and a filled
       sorter.
     - moderate
     - A bounded check from reset of the tied netlist against the reference, with the macros cut at their
       pins, and a replay of each trace in the simulator from an unknown power-up. The entries stay listed
       misses of the equivalence check itself.
     - ``make equiv-bounded`` at both grades, ``equiv-bounded-bad`` (run 025)
   * - V-6
     - The interface gave an access's wait states as "typically 10 to 12 cycles", which no check can hold
       a refused write to.
     - minor
     - The interface gives the range that the random runs check: 4 to 12 ``fab_clk`` cycles from the address
       phase, ERROR one or two later, after initialization when made during a core reset, and two more in the
       first cycles after a fabric reset.
     - Random runs at both periods and in the drift runs

Release 2.2
-----------

Release 2.2 cuts the standard cells' power at full load by 15% at both grades on release 2.0's outline. The
first nine rows are the review of its plan, each with the test or run that covers it; the rows after them are
problems that the work met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - Every reset is synchronous. A new gate whose enable stays low through a core reset leaves the
       registers behind it at their power-up value, and an enable flop forced in reset behind the root gate
       opens one edge late, past the minimum reset length.
     - serious
     - Every new gate's enable has the core reset as a combinational term, so a gate below a root gate opens
       on the root gate's edge and the counters' gates on the first edge of the reset. The held access and
       response have no reset and need none.
     - Four-state check and random-start resets on the release 2.2 netlists of both grades (sign-off's own
       checks and ``own-random-start`` in ``make signoff``)
   * - P-2
     - The workload leaves entries of both sorters empty, so a gate that closes on an empty entry would count
       toward the 15% at a load that a full NIC exceeds.
     - serious
     - No new enable depends on occupancy: the flow gates open on the flows that six flops name, at any
       occupancy, and the other gates on events and register accesses. The target figure is therefore the
       run with every enable working, and the specification says so.
     - Run 027 (attempts) and run 028 (closing figures)
   * - P-3
     - Holding macro buses while not enabled breaks an equivalence that compares every macro pin in every
       cycle, and holding ``deq_desc`` would show at a port.
     - serious
     - The equivalence is stated before the first RTL change (Clocks, resets and gating). No bus was held,
       so every output and every macro pin is compared in every cycle.
     - ``make equiv-previous`` at both grades, 1,569 of 1,569 points; ``equiv-previous-bad``
   * - P-4
     - A new gate's enable held on changes nothing at a port or at idle, so neither the bench nor the idle
       check kills it.
     - serious
     - The gate pulse check holds every new gate's pulses in the workload run to the edges on which its
       specified enable holds, at RTL and on both netlists. Each enable held on is a hand-made mutant that it
       kills, each held off one that the bench kills.
     - ``make own-gate-pulses``, ``own-bad-gate-pulses``, ``hand-mutants`` (CI)
   * - P-5
     - A tree with the fewest and smallest buffers sits at the slew limit on estimated wiring, and a sizing
       stage that weakens a clock gate pushes its net over the limit.
     - serious
     - The post-route recovery holds every register, clock gate, clock buffer and hold cell. The tree builder
       aims its slew at 80% of the grade's limit and the macro feeds keep 20 ps under it, at placement's
       estimate.
     - Sign-off's clocks check and the own clock report at every corner on the final layouts (run 028)
   * - P-6
     - 11.363 x 0.85 is 9.659 mW, so 9.66 mW is a cut of 14.99%.
     - minor
     - The 850 MHz target is 9.65 mW.
     - Run 028
   * - P-7
     - A gate with its own enable flop over a 1-bit flag costs more than it saves.
     - minor
     - No new gate has an enable flop. Each group is at least 26 flops (a flow's state and next rank) or a
       register of 32 or more, and the per-flow figures in run 027 show the saving after the gates' own
       clocking.
     - Runs 026 and 027
   * - P-8
     - Skew spent by the tree adds hold buffers on scan hops, which switch with the data.
     - minor
     - Judged by total power: hold repair added 1,446 and 1,832 buffers, which draw 0.14 and 0.16 mW, within
       0.03 mW of release 2.1's hold buffers. Chains were not stitched again by clock branch.
     - Run 027
   * - P-9
     - The macros' figure is their Liberty power plus the estimate, with the switching of the nets that they
       drive in it.
     - minor
     - The breakdown splits it into modelled internal power, driven-net switching, leakage and the estimate.
     - Run 026
   * - P-10
     - Every clock gate's clock pin is 2.27 fF, or 6.17 fF for a ``DC`` master, against 0.49 fF for a scan
       flop. The tree builder sized 96 of the first 128 flow gates to ``ICGx8DC``, which loaded the tree more
       than the flops behind them, and the clock tree's power fell by 0.16 mW where the registers' fell by
       1.32 mW.
     - moderate
     - The next ranks' synthesis gates sit behind the flow gates. The ``DC`` gates were put on the layout's
       dont-use list in attempt 2 and allowed again in attempt 3 (row P-12).
     - Run 027, attempts 2 and 3
   * - P-11
     - In four states the flow gates' enables are unknown until the sorter's flow fields, which have no reset,
       are first loaded, so a probe of gate pulses from an unknown start reads unknown edges.
     - minor
     - None in the design, whose four-state checks pass with the gates in place. The gate pulse check runs
       from a random known start of every flop.
     - ``make own-gate-pulses``; four-state checks in ``make signoff``
   * - P-12
     - Without the ``DC`` gates, the builder put a buffer level behind many flow gates, whose flops lie apart,
       and the own clock report read 40.4 ps and 43.5 ps of skew at SS against 40 ps, after sign-off had
       passed the 850 MHz layout. Tighter ``-max_skew`` did not bind the builder's 17 to 23 ps and raised
       insertion over 300 ps.
     - serious
     - The ``DC`` gates are allowed again, the builder aims its slew at 80% of the limit, and the macro feeds
       keep 20 ps under it: skew 35.7 and 31.0 ps, insertion 270.8 and 277.8 ps, slew 58.6 and 52.3 ps at SS.
       The gates cost 0.36 mW at 850 MHz, which leaves that grade 0.01 mW under its target.
     - Own clock report in ``make signoff`` (runs 027 and 028)
   * - P-13
     - Release 2.2 keeps release 2.0's outline and adds 133 gates with their enables. The 1 GHz grade's
       netlist then takes 66.5% of the core at the floorplan, over the layout check's bound of 66%, which was
       set for release 2.0's netlists.
     - minor
     - The bound is one point wider for release 2.2 (67%); the die, the placed utilization bound, routing and
       DRC are unchanged.
     - ``make check-layout``, own utilization check in ``make signoff`` (run 028)
   * - P-14
     - Two whole sign-off runs side by side took over 40 GB, and the machine killed one of them.
     - minor
     - The closing runs wait on one lock.
     - Run 028
   * - P-15
     - Commit 39b1a88 moved each flow's head, count and next rank into registers of the flow's generate block,
       so that sign-off's RTL reader maps no memory. The equivalence with release 2.1's RTL, which had passed on
       commit 353ec68 (1,569 of 1,569 points), then ends with no answer at both grades: the checker finds no
       relation between the registers, whose names and grouping changed.
     - moderate
     - Closed in release 2.3: the proof runs on a copy of the synthesized netlist with release 2.1's names for
       the 2,944 moved registers, a renaming checked to be one to one and to leave every connection as it was,
       and the netlist is proved equal to the release RTL in the same run (row S-1). 1,569 of 1,569 points
       against release 2.1's RTL at both grades; the bad cases end in a found difference.
     - ``make equiv-previous`` (no answer) in run 028; ``make equiv-previous`` and ``equiv-previous-bad``,
       run 030

Release 2.3
-----------

Release 2.3 closes release 2.2's open items on release 2.2's layouts, whose final DEFs it keeps byte for byte;
it changes no RTL, constraint, flow script or setting. The rows are the problems that the work met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S-1
     - The equivalence checker pairs free registers by name. Against release 2.1's RTL, whose flow registers
       are array elements where the release RTL has registers of each flow's generate block, it ended with no
       answer (7,002 registers without partner), also when its hints carried the synthesis ladder with release
       2.1's names. The pages on its jobs, pairing and hints that its help names are not on this machine.
     - moderate
     - ``make equiv-previous`` proves the synthesized netlist equal to the release RTL, renames a copy of it
       by the rules of ``tests/equiv/previous_names.txt`` (checked one to one, and byte for byte with the
       renaming undone), and proves the copy equal to release 2.1's RTL. ``make rename-bad`` holds the
       renaming's checks to failing on four bad rule lists and on a copy with two connections traded.
     - Run 030; ``make rename-bad`` in CI
   * - S-2
     - The first ``make equiv-previous-bad`` read the checker's status of the changed-count case by a path that
       make had expanded before the case's build folder existed, so it reported no difference found after the
       checker had found one (at ``u_flowq.u_desc_mem_0.u_macro.wen_in``).
     - minor
     - The bad cases read their status by a relative path (commit 2bea936).
     - ``make equiv-previous-bad``, run 030
   * - S-3
     - The tables of runs 021, 027 and 028 were broken, two of them by a rewrap. Parsing with docutils finds a
       malformed table, but not rows joined so that the rest falls into the last cell, which simple tables
       allow to run on: run 028's table of classes parsed with no message.
     - minor
     - The tables are mended. ``make check-docs`` parses every .rst of doc/, runs/ and tools/ and fails on any
       warning or error, and on a table row that runs past the right edge with a gap of two spaces in its last
       cell. ``make check-docs-bad`` holds both kinds of bad table to failing.
     - ``make check-docs`` and ``check-docs-bad`` in CI
   * - S-4
     - ``make equiv-mutants`` ran its 37 checks one at a time, 3.7 hours at 1 GHz on release 2.1's netlist.
     - minor
     - Checks run ``EQUIV_MUTANTS_JOBS`` at once (2 by default), each with the same folder, job and verdict.
     - Run 030
   * - S-5
     - ``make METAL=1 ... finish`` in a fresh build folder read an empty file list, since the patched copy's
       description did not exist when the Makefile was read (run 029).
     - minor
     - The Makefile includes a file that make remakes after the patched copy and its description, so make
       reads the Makefile again with the copy in place.
     - Run 030, a metal ECO from a patch kept outside the repository
   * - S-6
     - On release 2.2's final netlists the equivalence mutants end with no answer on four tied pins that the
       checker had found on release 2.1's (``u_flowq.head_read_q_slot[1]``, ``u_head.head_refusals[0]``,
       ``u_head.pending_next``, ``u_head.picked_read``), at both grades, with thousands of registers left
       unpaired.
     - moderate
     - The bounded check has entries for three of them, each reached by the fill run and decided as a found
       difference. ``head_refusals[0]`` shows only after seven refused head reads in a row, which no fill run
       made; it stays a listed miss of both checks and is open in the README.
     - ``make equiv-mutants`` and ``make equiv-bounded``, run 030

Release 2.4
-----------

Release 2.4 mends two faults of the RTL on a new layout of both grades, adds the tests that catch them and one
that catches a mutant which sign-off's bench run had let through, and corrects eleven statements of the
interface and integration notes. The rows are the faults and problems that the work met.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T-1
     - An empty level with its ``LEVEL_EDF`` bit set followed ``now / 16`` also at the edge at which a candidate
       of the level entered ``ins``, held against the service tag from before the edge. Two edges after the
       level's last take, the service tag could jump from the taken tag back to ``now / 16`` (5,886 to 48 in the
       test) while the candidate kept a tag held against the old value, so the level's tags came more than
       4,096 apart. The insert place then decoded at two entries, an entry was copied and another lost, a flow
       was taken after it had emptied and a descriptor was delivered twice.
     - serious
     - A level does not follow at an edge at which a candidate of it enters ``ins``; the term is the one that
       already counts the level's occupancy.
     - ``review2``: level 0 with ``LEVEL_EDF`` set, fair queuing at factor 4,095 pushing the service tag far
       ahead of ``now / 16``, and a candidate reaching ``ins`` two edges after the last take (three offsets);
       fails on release 2.3's RTL with the flow queue's assertion, and with the scoreboard alone
   * - T-2
     - ``enq_ready`` and ``deq_valid`` are flops with a synchronous reset, so they cleared at the first edge at
       which the core was in reset and both ports transferred at that edge.
     - minor
     - The ports clear from the synchronizer's output, and the core enters reset one edge later through one
       more flop, so no port transfers at an edge in reset. Clearing them one edge earlier, with the core's
       entry kept, would need the synchronizer's first stage to drive more than its second, which the crossing
       rules forbid. ``pifo_sched`` asserts that no port transfers at an edge in reset.
     - ``resets``: twelve falls of ``rst_n`` at phases spread over the period under full traffic both ways;
       the assertion fires on release 2.3's RTL with the assertion added, while the ports' edges alone are the
       same in both
   * - T-3
     - Sign-off's mutant 22 (flow 73's gate enable without the term of the head's hand-over to the eligibility
       sorter) was explained as a change of power only. It leaves ``in_elig`` of flow 73 clear, so a cleared
       flag of a flow whose head waits in the eligibility sorter drops at once, ``STATUS[13:8]`` reads one low
       and a 33rd flag can be set. Only review case 6 cleared a waiting flow's rate, for flow 75.
     - moderate
     - None in the RTL.
     - ``registers``: flow 73 and two flows drawn at random have their rates cleared while their heads wait,
       with the count and the 33rd flag checked, and every flow's flag, cleared once its head has left the
       eligibility sorter, must drop at once (mutants 0 and 26 keep it set)
   * - T-4
     - Eleven statements of the interface and integration notes were false, missing or open to two readings
       (refused sizes, initialization length, ``FLOW_CFG`` bit 27, accesses cut by a reset, waiting flows, ``V``,
       ``LEVEL_EDF`` following, reset edges, the fastest shaped flow, ``RAISE_COUNT``, writing a zero rate).
     - minor
     - Each mended in place.
     - Read against the RTL
   * - T-5
     - The gate pulse check found no flop for the new register ``core_reset_held`` in the synthesized netlist,
       where synthesis leaves a top-level name unescaped, and failed at that level.
     - minor
     - The check reads netlist names with or without escaping.
     - ``make own-gate-pulses`` at both grades, run 031
   * - T-6
     - With the new resets test, ``resets`` ran past its watchdog of 150,000 cycles at the drift period of
       0.998 ns, where the reset sweeps meet more alignments of the two clocks.
     - minor
     - The watchdog of ``resets`` is 200,000 cycles.
     - ``make bench-drift`` at both grades
