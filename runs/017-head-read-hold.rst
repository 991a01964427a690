017: held takes at full load
============================

The random-start work ran every bench run in the simulator's four-state mode as well as in the sign-off's
two-state one. The two draw different random streams, and in four states the workload missed the
throughput goal, although it passed::

    seed 1: FIGURE deq_mpps 849.8   FIGURE deq_latency_cycles 5
    7504.6 ns workload: 3001 enqueues and 2999 dequeues in 3001 cycles, 2757 latency samples

Cause
-----

On eight seeds the dequeue rate in the window was 849.5 to 850.1 Mpps and the worst latency 5, where
sign-off's run gives 850.3 and 4. A probe of the take path in a scratch copy of the testbench showed that
every lost dequeue was a cycle in which the head stage held the take (``head_hold``). A pending flow's
head-slot read gives way when the take path reads the same macro, and after three refusals in a row the
head stage held the next take. At one take a cycle, with a take and a refresh read on two of the eight
macros, three refusals in a row came one to three times in 3,000 cycles.

Fix
---

The take is held after seven refusals in a row (``pifo_head.sv``, a three-bit count). The head-read hold
test of ``review2`` still reaches the hold and meets its bound, so a pending flow still gets its read.

==================================  ====================  ====================
Workload in four states             three refusals        seven refusals
==================================  ====================  ====================
Seeds 1 to 8, dequeue rate          849.5 to 850.1 Mpps   850.3 Mpps
Seeds 1 to 8, worst latency         5 cycles              4 cycles
Seeds 9 to 40                       not run               850.3 Mpps, 4 cycles
Holds in the window, seeds 1 to 40  1 to 3 (seeds 1-8)    0
Holds in ``review2``                26                    6
==================================  ====================  ====================

Every run of the bench passes in both modes with the change. Synthesis gives 46,314 cells (46,423
before), which the frozen outline holds; the flow's routed slack was +54.3 ps setup and +9.4 ps hold.

The bench passes the workload at 99% of one transfer a cycle, and leaves the goal itself to sign-off, so
the shortfall was a pass in both modes. It was found only by reading the four-state figures.

Clock tree on the new netlist
-----------------------------

The new netlist changed the tree, and the one-pass choice of macro feeds of run 015 left two descriptor
macros 6 and 11 ps after the latest flop: routed SS skew 39.4 ps against the 40 ps target. Two other
choices were tried and dropped. Aiming the macros 10 ps before the flops' mean put the rank-state macro
13 ps before the earliest flop, and a slower feed buffer (BUFx6f or BUFx4f) spread the macros over 35 to
43 ps at the clock tree stage. The flow now fits the measured feed-to-macro delay to a fixed part and a
part for each um of the feed wire, and chooses every feed again on that fit (commit dab11e8):

=================================  ====================  ====================
Figure (routed, SS)                one-pass choice       fitted choice
=================================  ====================  ====================
``clk`` arrival                    228.1 to 267.5 ps     228.2 to 266.0 ps
Skew                               39.4 ps               37.8 ps
Setup / hold, flow's extraction    +54.3 / +9.4 ps       +82.3 / +2.8 ps
Setup / hold, sign-off quick run   not run               +99.1 / +1.6 ps
=================================  ====================  ====================

The feeds of the flow queue's tree come from two levels about 37 ps apart, so a macro can still land
outside the flops' range (8 ps after the latest here), and the skew target holds with 2.2 ps to spare. The
worst hold path at FF, +1.6 ps, ends on a register file's write data, whose hold time rests on the
typical-only view.
