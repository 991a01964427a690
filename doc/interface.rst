Interface of pifo_sched
=======================

``pifo_sched`` takes packet descriptors from the transmit queue manager, ranks each one by its flow's
formula, keeps them in a ring of eight per flow, and returns them to the MAC-side transmit pipeline in rank
order on request, holding rate-limited flows back until they are eligible. This note specifies what is seen
at the ports and registers, cycle by cycle where a bench needs it. Cycle numbers count rising edges of
``clk`` unless ``fab_clk`` is named. ``N_FLOWS`` is the number of flows built (128).

Speed grades
------------

The block is built in two speed grades from the same RTL. Every figure that this note gives in cycles holds
in both, and the figures in time below follow from the core period ``T``. Software converts a rate or a
deadline with the grade's period, which it takes from the chip's clock configuration, since no register
tells the grades apart.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk`` period ``T``
     - 1,176 ps
     - 1,000 ps
   * - Enqueue and dequeue rate, one a cycle
     - 850 Mpps
     - 1,000 Mpps
   * - Free insert cycles at the 595 Mpps line rate
     - about 3 in 10
     - about 4 in 10
   * - Deadline unit (16 cycles), longest deadline (2,047 units)
     - 18.8 ns, 38.5 us
     - 16.0 ns, 32.8 us
   * - ``FLOW_RATE`` for 10 Mb/s, for 400 Gb/s
     - 680.3, 0.017 cycles per byte
     - 800.0, 0.020 cycles per byte
   * - Slowest shaped rate (1,024 cycles per byte)
     - 6.6 Mb/s
     - 7.8 Mb/s
   * - ``now`` wrap (2^26 cycles)
     - 78.9 ms
     - 67.1 ms

``FLOW_RATE`` = 4,096 x f\ :sub:`clk` / (bytes per second), rounded, and a deadline in units is the time in
ns divided by 16 ``T``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz or 1 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``enq_valid``
     - in
     - 1
     - clk
     - a descriptor is offered
   * - ``enq_ready``
     - out
     - 1
     - clk
     - the block takes the offered descriptor at this edge
   * - ``enq_desc``
     - in
     - 48
     - clk
     - descriptor: ``[31:0]`` buffer handle, ``[45:32]`` length in bytes (1 to 16,383), ``[47:46]`` class
   * - ``enq_flow``
     - in
     - 7
     - clk
     - flow ID
   * - ``deq_req``
     - in
     - 1
     - clk
     - one request for one descriptor, counted at each edge at which it is high
   * - ``deq_valid``
     - out
     - 1
     - clk
     - a descriptor is presented
   * - ``deq_ready``
     - in
     - 1
     - clk
     - the transmit pipeline takes the presented descriptor at this edge
   * - ``deq_desc``
     - out
     - 48
     - clk
     - the descriptor as it was enqueued
   * - ``deq_flow``
     - out
     - 7
     - clk
     - its flow ID
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fab_clk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains 0 to 14 on ``clk``, chain 15 on ``fab_clk``

Every input except ``deq_ready`` goes straight into a flop, and every output comes from a flop. The class
bits are carried and not interpreted.

Enqueue
-------

A descriptor is transferred at a rising edge of ``clk`` at which ``enq_valid`` and ``enq_ready`` are both
high. ``enq_ready`` is low only while the core is in reset or initializing (see Resets) and in single cycles
in which a configuration access takes the rank-state memory. ``enq_valid`` may be high with
``enq_ready`` low, and the offer then simply stands.

A transferred descriptor is dropped, and ``DROP_COUNT`` incremented, when its flow ID is ``N_FLOWS`` or
more, or when its flow already holds eight descriptors. The upstream queue manager keeps eight credits per
flow and gets one back with each descriptor of that flow taken at the dequeue port, so a drop for a full ring
does not happen while it keeps to its credits. The full test counts the flow's ring and the descriptors of
that flow still in the rank pipeline; a dequeue in the cycle of the test is not counted, so the test is
exact for an upstream that keeps to its credits. Every other transferred descriptor increments
``ENQ_COUNT`` and is returned at the dequeue port exactly once.

Descriptors of one flow leave in the order in which they arrived.

Ranks
-----

Each descriptor gets a 16-bit rank when it is enqueued, from its flow's configuration (``FLOW_CFG``)
and state. ``rank[15:13]`` is the strict-priority level (0 is served first) and ``rank[12:0]`` is a tag.
Lower ranks leave first. Two ranks of one level are compared as tags with wrap-around: tag ``a`` is before
tag ``b`` when ``(a - b) mod 2^13`` is 4,096 or more. Every level has a service tag, the highest tag taken
from that level so far, and every tag that enters the scheduling sorter is held within 2,047 units after it.

The three formulas, with ``len`` the descriptor's length, ``w`` the flow's 12-bit weight factor,
``d`` its 11-bit deadline, ``V`` the level's virtual time and ``now`` the time counter:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - formula
     - ``FLOW_CFG.formula``
     - tag and state update
   * - start-time fair queuing
     - 0
     - ``start = max(V, last_finish)``, ``last_finish = start + len * w / 2^18``, tag = ``start`` modulo
       2^13. ``last_finish`` and ``V`` are fixed point with 15 fraction bits, and ``len * w / 2^18`` keeps
       them.
   * - strict priority
     - 1
     - tag = the level's service tag at enqueue; no state.
   * - earliest deadline
     - 2
     - tag = ``(now / 16 + d)`` modulo 2^13; no state.

The scale ``2^18`` comes from the ring depth: eight queued packets of 16,383 bytes at factor 4,095 span
``8 * 16,383 * 4,095 / 2^18 = 2,047`` units, half the 4,096-unit compare window, which leaves the other half
as margin (see below). The 15 fraction bits let a 64-byte packet at factor 1 still advance its flow by
``64 / 8 = 8`` fraction steps, so small packets never stop a flow's finish tag. ``V`` is the highest tag taken from that level so far, of
any formula, 32 integer bits wide; unlike the service tag it does not follow ``now / 16``. A flow that idles
for a long time therefore comes back at ``V`` and never with a wrapped tag.

The deadline scale of 16 cycles gives 2,047 units of 16 cycles (38.5 us at 850 MHz, 32.8 us at 1 GHz). A level
whose bit in ``LEVEL_EDF`` is set has its service tag set to ``now / 16`` at every edge at which the level has
no descriptor in the scheduling sorter or the insert register and none enters them, other than the edge that
records a take from the level, so earliest-deadline tags are never compared with a stale service tag.

When formulas share a level, their tags are compared as they are: strict priority then ranks a descriptor
with the tags already waiting at the service tag, and earliest-deadline tags are compared with fair-queuing
tags without any conversion. The order between such flows is defined by the tags alone and is meaningful
only when software has chosen weights and deadlines on one scale.

A descriptor enters the scheduling sorter with a tag behind its level's service tag only after the level has
moved on while it waited. Its tag is then raised to the service tag. A tag more than 2,047 units after the
service tag, which mixed formulas in one level can produce, is lowered to service tag plus 2,047. Both
increment ``RAISE_COUNT``. Holding every entering tag to half the compare window keeps the tags of a level
less than 4,096 apart at all times, where wrap-around comparison is a true order; without it the sorter's
insert place would not be unique.

A shaped flow's descriptor (``FLOW_RATE`` not zero when it was charged) is paced by its rate, and when it
becomes eligible it takes its level's service tag as its tag. Its stored tag may have aged past the 4,096
window while it waited and is not used.

Scheduling order
----------------

The scheduling sorter holds one entry (rank, flow) for each backlogged flow whose head descriptor is
eligible. Beside it, an insert register holds one more. At each edge at which a request is counted and not
yet answered, and the output FIFO has room, the block takes one descriptor: the insert register's, if it
is valid and strictly before the sorter's first entry, otherwise the first entry's. The taken flow's next
descriptor, if the flow is unshaped and has one, is loaded into the insert register at the same edge with
its stored rank, so it competes for the very next take. The insert register otherwise takes, in this order,
a flow that has just become eligible in the eligibility sorter, a flow from the head stage, and an unshaped
flow that E4 has just made backlogged, straight from E4. Its content goes into the sorter at the next edge
unless it is taken directly. The last source keeps one flow's credit loop short: a descriptor that finds its
flow empty can be taken six edges after it was transferred.

This gives the order that the bench checks:

* A descriptor taken at an edge has the lowest rank of all heads that had been in the sorter or the insert
  register since the edge before; equal ranks leave in the order in which they entered the sorter.
* The next descriptor of a taken unshaped flow competes from the next edge, so one flow, or several flows
  with interleaved ranks, can take every cycle.
* A flow that becomes backlogged or eligible enters when the insert register is not needed by a taken flow,
  so while a request is counted at every edge and every taken flow keeps a descriptor, such a flow waits,
  whatever its rank. At line rate (595 Mpps) about three cycles in ten are free at 850 MHz and four in ten at
  1 GHz. Order between a newly entering flow and flows already in the sorter is defined only from the edge at
  which it entered. The order in which waiting flows enter is free.

Order is free between descriptors of different flows that enter the sorter at the same edge with equal rank
(one can only come from the insert register, so this does not arise), and between a descriptor and a flow
that becomes eligible within the same cycle.

Dequeue
-------

``deq_req`` is counted at every edge at which it is high. Up to 63 counted requests can be outstanding;
a request beyond that is dropped and increments ``REQ_OVERFLOW_COUNT``. Each take answers one counted
request. Descriptors are presented on ``deq_valid``, ``deq_desc`` and ``deq_flow`` and leave at an edge at
which ``deq_valid`` and ``deq_ready`` are both high. ``deq_ready`` acts in the same cycle: with
``deq_ready`` high the next descriptor is presented at the next edge, with no gap.

Latency is counted in edges. With a descriptor waiting and ``deq_ready`` high, a request sampled at edge 1
is answered as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 1
     - ``deq_req`` sampled into the port register
   * - 2
     - take decided from flops; the taken slot and the flow's next-but-one slot are read from their macros
   * - 3
     - macro data written into the output FIFO
   * - 4
     - output register loaded, ``deq_valid`` high from here
   * - 5
     - the descriptor is transferred (the first edge at which the bench sees ``deq_valid``)

The latency of a request is the number of edges from the one that samples it to the one at which its
descriptor is first seen valid: 4 here, against the specification's limit of 5. A request sampled while no
descriptor is waiting is answered in the same way from the edge at which one is waiting. The bench measures
the latency only for requests that find a descriptor waiting and at most three earlier requests unanswered,
because later requests in a burst wait for those ahead of them at one per cycle.

Flows and shaping
-----------------

A flow is shaped while its shaped flag is set. Writing a non-zero ``FLOW_RATE`` sets the flag. Writing zero
ends at once and clears the flag at the first edge at which the flow is in neither the head stage nor the
eligibility sorter; until then the flag counts in ``STATUS[13:8]``. At most 32 flags can be set,
so the eligibility sorter of 32 entries can never overflow. A write that would set a 33rd flag gets an ERROR
response and changes nothing.

Each time a shaped flow's head descriptor is charged, it is eligible at ``T = max(now, next_eligible)``, and
``next_eligible`` becomes ``T + len * FLOW_RATE``. With ``T`` equal to ``now`` it goes straight to the
scheduling sorter, otherwise to the eligibility sorter, which releases it once ``now`` has reached ``T``.
A flow with rate zero is eligible whatever time is stored for it. A shaped flow is charged once per
descriptor, so it does not take back to back from the insert register: one shaped flow is taken at most once
in eight cycles (106 Mpps at 850 MHz, 125 Mpps at 1 GHz), whatever its rate.

``FLOW_RATE`` is in core cycles per byte, unsigned fixed point with 12 fraction bits, 22 bits wide, so
1/4096 to 1,024 cycles per byte, and its value for a given bit rate depends on the speed grade (see Speed
grades). ``now`` is a
26-bit counter of core cycles. The longest charge, 16,383 bytes at 1,024 cycles per byte, is 2^24 cycles,
within half the counter's range. A scrubber visits one flow every 1,024 cycles and rewrites a stored
``next_eligible`` that ``now`` has passed to ``now``. It visits every flow within 131,072 cycles, far inside
the 2^25 cycles after which a passed time would read as future.

Registers
---------

The AHB-Lite slave decodes ``haddr[15:0]`` when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
Only aligned 32-bit accesses (``hsize`` = 2) are taken. In releases 1.3 and 2.0 the slave answers each
access as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - response
   * - read of a register in the table below
     - OKAY
   * - write to ``LEVEL_EDF``, ``FLOW_CFG`` or ``FLOW_RATE``
     - OKAY, but ERROR for formula 3 and for a 33rd shaped flag
   * - write to a read-only register (RO below)
     - ERROR
   * - any other size, an unaligned or unmapped address, a flow at or above ``N_FLOWS``
     - ERROR

The ERROR response takes two cycles, and an access that gets it changes nothing. Earlier releases differ in
two cases. Releases 1.0 and 1.1 have no register at 0x0028, and releases 1.0 to 1.2 ignore a write to a
read-only register and answer it with OKAY (see Revisions).

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5046_0102 in releases 1.3 and 2.0 (see Revisions)
   * - 0x0004
     - ``STATUS``
     - RO
     - ``[0]`` core ready (out of reset and initialized); ``[13:8]`` number of shaped flags set
   * - 0x0008
     - ``LEVEL_EDF``
     - RW
     - ``[7:0]`` a set bit makes that level's service tag follow ``now / 16`` while the level is empty
   * - 0x0010
     - ``ENQ_COUNT``
     - RO
     - descriptors accepted, 32 bits, wrapping
   * - 0x0014
     - ``DEQ_COUNT``
     - RO
     - descriptors transferred at the dequeue port
   * - 0x0018
     - ``DROP_COUNT``
     - RO
     - descriptors dropped at enqueue
   * - 0x001C
     - ``RAISE_COUNT``
     - RO
     - tags raised to the service tag; a shaped descriptor that takes the service tag is not counted
   * - 0x0020
     - ``REQ_OVERFLOW_COUNT``
     - RO
     - requests dropped beyond 63 outstanding
   * - 0x0024
     - ``TIME``
     - RO
     - ``[25:0]`` the time counter ``now``
   * - 0x0028
     - ``QUEUED``
     - RO
     - ``[11:0]`` descriptors held in the core cycle of the access (see Descriptors held), from release 1.2
   * - 0x1000 + 8 f
     - ``FLOW_CFG[f]``
     - RW
     - ``[1:0]`` formula (3 gets ERROR), ``[6:4]`` level, ``[27:16]`` weight factor, or deadline in
       ``[26:16]`` for earliest deadline; bit 27 is read back but not used by earliest deadline
   * - 0x1004 + 8 f
     - ``FLOW_RATE[f]``
     - RW
     - ``[21:0]`` core cycles per byte, 12 fraction bits; zero means unshaped

Unlisted bits read as zero. Counters and ``LEVEL_EDF`` reset to zero with the core. ``FLOW_CFG`` and
``FLOW_RATE`` are held in the two state memories and are cleared by the core's initialization.

Each access crosses to ``clk`` by a four-phase request and acknowledge handshake with held address and data,
and the slave inserts wait states until the core answers. An access ends 4 to 12 ``fab_clk`` cycles after its
address phase while the core runs, and one that gets ERROR one or two cycles later, since that response takes
two cycles. An access of another size or to an unaligned address is refused by the slave without crossing: it
ends with ERROR two cycles after its address phase, also during a core reset.
A write to a read-only register is refused in the same time, whatever traffic the core carries, and takes no
enqueue cycle. An access made during a core reset or initialization waits, and ends after initialization,
once the slave has seen ``core_ready`` through its synchronizer; one made in the first cycles after a fabric
reset may take two cycles more, while that synchronizer starts. A write
to ``FLOW_CFG`` applies to descriptors that read the rank-state memory after it; descriptors already in the
rank pipeline use the old configuration. A write to ``FLOW_RATE`` applies from the flow's next charge.
Counter reads give the value at the core cycle of the access.

Descriptors held
~~~~~~~~~~~~~~~~

``QUEUED`` gives the number of descriptors that the block holds, that is, descriptors transferred at the
enqueue port and neither dropped nor transferred at the dequeue port. Software needs it to know that the block
is empty before it changes a flow's level or formula, or before it resets the core. The counters can't tell
this, because ``ENQ_COUNT`` and ``DEQ_COUNT`` are read in different core cycles and ``ENQ_COUNT`` counts a
descriptor only five edges after its transfer, once the drop decision is made.

The value is exact for the core cycle in which the access is taken. A descriptor is counted from the cycle
after the edge that transfers it at the enqueue port up to and including the cycle that ends with the edge that
transfers it at the dequeue port. With the enqueue transfer as edge 0, a dropped descriptor leaves the count
at edge 4, one edge before ``DROP_COUNT`` counts it at edge 5. The slot that a configuration access takes in
the rank pipeline holds no descriptor and is not counted.

To empty the block, software stops the upstream queue manager, so that nothing more is enqueued, and the
transmit pipeline keeps requesting and taking descriptors until ``QUEUED`` reads 0. The block is then empty
until the next enqueue. With traffic running, a read is exact for one core cycle, but the crossing is
asynchronous and software can't know which cycle, so the value is only a snapshot.

``QUEUED`` reads 0 after a core reset, which clears both counters and the rank pipeline. A fabric reset alone
clears neither, and traffic keeps running through it, so ``QUEUED`` goes on counting what the block holds.

Revisions
~~~~~~~~~

Software tells the revisions apart by ``ID``. Releases 1.0 and 1.1 are built from the same RTL and read the
same value. Release 1.1 adds the 1 GHz grade, which no register shows (see Speed grades). Release 2.0 builds
release 1.3's function from its sources on a smaller outline: its function, register map and ``ID`` are
release 1.3's, and software can't tell the two outlines apart, nor does it need to.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - ``ID``
     - releases
     - change
     - write to a read-only register
   * - 0x5046_0100
     - 1.0, 1.1
     - first revision, 0x0028 unmapped (ERROR)
     - OKAY, ignored
   * - 0x5046_0101
     - 1.2
     - ``QUEUED`` at 0x0028
     - OKAY, ignored (``QUEUED`` too)
   * - 0x5046_0102
     - 1.3, 2.0
     - writes to read-only registers refused
     - ERROR, nothing changes

From 0x5046_0102 on, the core refuses a write to a read-only register as it refuses an unmapped address. The
write still crosses to ``clk`` and back, so it takes as many cycles as an access to an unmapped address, and
the register then reads as though the write had not been made. No revision clears or sets a counter on a
write, so a driver for the earlier revisions that writes a read-only register gains nothing by it. The write
must be left out, because from release 1.3 on it ends in a bus error.

Resets
------

Both resets are asynchronous at the pins and reach the logic through two-flop synchronizers. Counting edges of
its own clock from the pin's change, the core is in reset from the fourth ``clk`` edge after ``rst_n`` falls,
and the logic behind ``fab_rst_n`` from the third edge after it falls, each up to the second edge after the
pin rises. ``enq_ready`` and ``deq_valid`` clear at the third edge after ``rst_n`` falls, one edge ahead of
the core, so the ports transfer at the first three edges after the fall at most, and a request sampled at the
third edge after the rise is the first counted, where the time counter also starts.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties the rings, both sorters, the insert register, the head stage, the request counter and the
       output FIFO, clears the counters, ``LEVEL_EDF`` and the time counter, and then initializes both state
       memories word by word (``N_FLOWS`` cycles) with ``enq_ready`` low. Queued descriptors are discarded;
       the queue manager's credits and the transmit pipeline's request state reset with the same pin. AHB
       accesses during the reset and the initialization get wait states and complete once it ends. An access
       in progress when the reset arrives ends with its result from before the reset or is performed again
       after initialization, so a write made then may or may not survive the reset.
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - Resets the AHB slave and both ends of the crossing. Traffic keeps running. An access cut by the reset
       may or may not have taken effect in the core.

The minimum lengths cover the edges up to the first in reset, one edge to force the clock-gate enables on,
and one clocked edge of every flop behind them, with margin. ``enq_ready`` stays low until initialization
ends, about ``N_FLOWS`` + 4 cycles after the pin rises, and no other port accepts a transfer while its logic
is in reset: ``deq_valid`` is low, a request sampled in reset is not counted, and ``ahb_hreadyout`` is high
with no access taken. A descriptor transferred in the three cycles between the pin falling and the core
entering reset is discarded by the reset.

Scan
----

With ``scan_en`` high, every flop of the block is in one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 are on ``clk`` and chain 15 is on ``fab_clk``, both at 100 MHz in shift mode. Clock gates are
transparent while ``scan_en`` is high. Chains are stitched by placement, so their order is in the layout's
scan definition and not fixed here.
