Specification of pifo_sched
===========================

``pifo_sched`` is the egress packet scheduler of the 400G SmartNIC. It sits between the transmit queue
manager (west) and the MAC-side transmit pipeline (east), takes one descriptor and answers one request per
cycle, and is configured over AHB-Lite from the north. One RTL is built in two speed grades, 850 MHz and
1 GHz (see Speed grades). It is one flat block on ASAP7 with the
approved cell list, about 50,000 instances and ten 1R1W 128x64 register-file macros. What is seen at the
ports and registers is in the interface note (Interface of pifo_sched); this note is the design behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - instance
     - module
     - clock
     - contents
   * - ``u_rank``
     - ``pifo_rank``
     - clk
     - enqueue port register, rank pipeline E1 to E4 with forwarding, rank-state macro ``u_state_mem``
   * - ``u_flowq``
     - ``pifo_flowq``
     - clk
     - per-flow head, tail, count, next rank, pending, shaped and location bits; descriptor macros
       ``u_desc_mem_0`` to ``u_desc_mem_7``; write, pop and refresh read paths
   * - ``u_head``
     - ``pifo_head``
     - clk
     - backlog queue, round-robin pick of pending flows, shaper charge, shaper macro ``u_shaper_mem``, scrubber
   * - ``u_sched``
     - ``pifo_sorter``
     - clk
     - scheduling sorter of ``N_FLOWS`` entries, the insert register, take decision, service tags and
       virtual times per level
   * - ``u_elig``
     - ``pifo_elig``
     - clk
     - eligibility sorter of 32 entries and its release register
   * - ``u_deq``
     - ``pifo_deq``
     - clk
     - request register and counter, output FIFO, output register
   * - ``u_csr``
     - ``pifo_csr``
     - clk
     - core end of the register crossing, register decode, status counters, time counter, initialization
   * - ``u_ahb``
     - ``pifo_ahb``
     - fab_clk
     - AHB-Lite slave and the fabric end of the crossing
   * - ``u_clkctl``
     - ``pifo_clock_ctrl``
     - clk
     - the six root clock gates and their enable flops

Shared wrappers: ``sram_1r1w_128x64`` (the macro), ``clock_gate`` (ICGx2 with its test enable on ``scan_en``),
``sync_2ff`` and ``reset_sync``. Types and sizes are in ``pifo_pkg``.

Enqueue pipeline
----------------

Stages are named by the register that holds the packet. ``s0`` is the port register, loaded at the edge that
transfers a descriptor. Numbers below are edges counted from that one.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 0
     - ``s0`` takes descriptor and flow.
   * - 1
     - The rank-state macro samples read address ``s0.flow``. ``s1`` takes the packet. In the cycle after,
       the drop test runs: flow at or above ``N_FLOWS``, or ``count[flow]`` plus the accepted packets of the
       same flow in ``s2``, ``s3`` and ``s4`` reaches 8.
   * - 2
     - ``s2`` takes the packet and the drop bit; the macro word is registered. In the cycle after,
       ``len * w`` (14 x 12 bits) is formed, and the flow is compared with the flows in ``s3``, ``s4``,
       ``s5`` and ``s6`` to choose the forwarding source.
   * - 3
     - ``s3`` takes the product and the one-hot forwarding select. In the cycle after (E3), the newest state is
       chosen from ``s4``, ``s5``, ``s6``, ``s7`` or the macro word, and the rank and new state are computed.
   * - 4
     - ``s4`` takes rank, new state, descriptor and flow. In the cycle after (E4), the rank-state write and
       the descriptor write are presented.
   * - 5
     - The macros sample both writes; ``tail``, ``count`` and the flow's bits update. ``s5`` takes the
       flow and state, then ``s6`` and ``s7`` at edges 6 and 7.

The packet four ahead writes the rank-state macro at the edge at which this packet reads it, and the model
returns the old word then, so the state of packets one to four ahead comes from ``s4`` to ``s7``, newest
first. From five ahead on it comes from the macro. The only one-cycle loop is E3: forwarding mux, a
wrap-around compare of ``V`` with the last finish, and a 47-bit add.

The rank-state word is ``[1:0]`` formula, ``[4:2]`` level, ``[16:5]`` weight factor or deadline, and
``[63:17]`` last finish (32 integer and 15 fraction bits). A configuration write masks bits 16:0 and a state
write bits 63:17. Last finish and ``V`` are compared with wrap-around on 47 bits. The increment added in
E3 is ``(len * w) >> 3`` in units of 2^-15 tag.

A configuration access to the rank-state macro needs one free slot: ``u_rank`` drops ``enq_ready`` for one
cycle, and the bubble that follows carries the access. A read uses the bubble's E1 read and a write the
bubble's write edge.

Flow queue
----------

Each flow has, in flops: ``head`` (3 bits, the ring slot, which is also the macro number), ``count`` (0 to 8),
``next_rank`` (the rank of slot ``head + 1``), and the bits ``pending``, ``shaped``, ``clear_shaped``,
``in_head`` and ``in_elig``. The tail is ``head + count`` modulo 8, formed where E4 needs it, so it is not
held twice. A flow with descriptors and none of ``pending``, ``in_head`` and ``in_elig`` is in the
scheduling sorter or the insert register. Macro ``k`` holds slot ``k`` of every flow at address = flow, as
``{rank, desc}``.

At each edge, for each flow: ``count`` becomes ``count + enq - take``, where ``enq`` is E4's write to that
flow and ``take`` the scheduler's take of it, and ``head`` and ``tail`` move with them. A take and a write of
one flow at one edge are both counted, so a flow with one descriptor that is taken while E4 adds its next
one keeps that one and stays scheduled (review row DR-2).

Next rank. ``next_rank`` is the rank of slot ``head + 1`` whenever ``count`` is 2 or more. It is written:

#. by E4, when the slot it writes is ``head + 1`` after this edge's take;
#. by the refresh read, which every take issues for slot ``taken + 2`` of the taken flow together with the
   taken slot's own read. Its data arrives in the next cycle and is written at the next edge, but only if
   the slot was full before the take's edge (``count`` of 3 or more without E4's write of that edge),
   since a slot written at the edge of its read returns the old word.

The take needs the next rank of the taken flow at its own edge. It is, in this order: E4's rank if E4 writes
slot ``head + 1`` of that flow at this edge; the arriving refresh data if the previous edge took the same
flow and its refresh was valid; else ``next_rank``. With this one flow can be taken at every edge.

Pending and backlog. When E4 writes to a flow whose ``count`` was zero, the flow is newly backlogged. An
unshaped one is offered straight to the insert register, as its lowest-priority source. Otherwise, or if the
insert register is taken, its ``(flow, rank, length)`` is pushed into the head stage's backlog queue and
``in_head`` set. If the queue is full, ``pending`` is set instead. When a shaped flow is taken and keeps a descriptor, ``pending`` is set.
An unshaped flow that is taken and keeps a descriptor goes straight back through the insert register.

Shaped flags. A set request sets ``shaped``. A clear request sets ``clear_shaped``, and ``shaped`` is
cleared at the first edge at which ``in_head`` and ``in_elig`` are both low (review case 6 of the second
review). ``shaped_count`` is the number of set flags.

Every flow with a non-zero ``count`` is in at most one of ``pending``, ``in_head`` and ``in_elig``, and in the
sorter exactly when it is in none of them; a flow with a zero count is in none. Assertions check this at every
edge, and the bench checks at the ports that no descriptor is lost or repeated.

Head stage
----------

The head stage takes one flow per cycle, from the backlog queue (4 entries) or, round-robin, from the pending
flows, alternating between the two when both have work. A backlog entry carries its rank and length. A
pending flow needs its head slot read from its macro, which the take path may be using: the read is then
retried, and after seven refusals in a row the head stage asks the take path to hold for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - action
   * - H0
     - choose the flow; for a pending flow request the head-slot read
   * - H1
     - shaper macro read at address = flow (shaped flows only); head-slot data arrives for a pending flow
   * - H2
     - shaper word registered; ``len * rate`` formed (14 x 22 bits)
   * - H3
     - ``T = max(now, next_eligible)``, ``next_eligible = T + len * rate``, written back; eligible when
       ``next_eligible <= now`` or rate is zero
   * - out
     - result register: (flow, rank, shaped, to_elig, T); waits until the insert register or the eligibility
       sorter takes it, and holds the stage behind it meanwhile

Unshaped flows skip the shaper read and write. The shaper word is ``[21:0]`` rate and ``[59:22]``
``next_eligible`` (26 integer and 12 fraction bits). The scrubber takes one H0 slot every 1,024 cycles for
the next flow in turn and rewrites its ``next_eligible`` to ``now`` when ``now`` has passed it. Because every
shaper access goes through H1 and H3 in order, a charge of the scrubbed flow that follows the scrub always
writes last. A configuration access to the shaper macro waits for a cycle in which H1 reads nothing and H3
writes nothing.

Sorters and the take
--------------------

``u_sched`` holds entries 0 to ``N_FLOWS - 1``, valid ones first, in rank order, equal ranks in arrival
order. The insert register ``ins`` is loaded at every edge and always leaves at the next one: taken directly,
or inserted into the sorter. Its new rank and the sorter's shift selects come from flops or from the take
decision, whose inputs are all flops.

The take decision in each cycle: a take happens if ``u_deq`` allows it (a counted request, room in the
output FIFO, and no hold from the head stage) and ``ins`` or entry 0 is valid. It takes ``ins`` if ``ins`` is
valid and strictly before entry 0 (or entry 0 is empty), else entry 0. At the edge:

* entry 0 taken: all entries shift down one, and ``ins``, if valid, is inserted at its place;
* ``ins`` taken: the sorter is unchanged;
* no take: ``ins``, if valid, is inserted.

Each sorter bit therefore chooses among hold, from the entry below, from the entry above and the new entry.
The insert place is the number of valid entries whose rank is not after ``ins``'s.

``ins`` is loaded with, in this order: the taken flow's next descriptor (review case 4 of the second review);
the release register of the eligibility sorter; the head stage's result; a newly backlogged unshaped flow from
E4. A candidate's tag is held within ``[S, S + 2047]`` of its level's service tag ``S``, raised to ``S`` when
behind it and lowered to ``S + 2047`` when further ahead, and a shaped candidate takes ``S`` as its tag.
``S`` here already includes a take recorded at this edge. The service tag and ``V`` of a level are updated one
edge after each take from that level: the service tag to the taken tag if that is not behind it, so it only
moves forward while the level holds descriptors, and ``V`` forward by the distance to the taken tag when that
is ahead.

The hold to half the window matters for the sorter's structure, not only for order. The insert place is
decoded from one compare per entry, and it is unique only while the compares agree with the entries' order,
which wrap-around comparison guarantees for tags less than 4,096 apart. Tags of mixed formulas, or a service
tag one take behind, could otherwise put two tags of a level 4,096 apart; a random run found such a case,
in which an entry was copied and another lost.
A level with its ``LEVEL_EDF`` bit set and no entry in the sorter or ``ins`` has its service tag follow
``now / 16``, except at an edge that records a take from the level and at an edge at which a candidate of the
level enters ``ins``. That candidate was held against the service tag as it stood before the edge, so a move at
that edge could put it more than 4,096 units from the next candidates of its level. The level's count of entries
in the sorter and ``ins`` and the entering candidate's level both come from the insert loop, the latter late in
it. The service tags and virtual times are on the ungated clock.

``u_elig`` keeps 32 entries of (time, flow, level) in time order, compared with wrap-around on 26 bits, and
moves its first entry into its release register once ``now`` has reached the time and the register is empty.

Dequeue path
------------

``u_deq`` registers ``deq_req`` and counts requests on the ungated clock (at most 63). At the take edge
``u_flowq`` presents the taken slot's read, and in the next cycle the macro word goes into the output FIFO
(4 entries) with the flow. The output register loads from the FIFO whenever it is empty or ``deq_ready`` is
high. A take needs a counted request (the registered ``deq_req`` counts at once) and FIFO room for it and the
one in flight.

Descriptors held
----------------

``QUEUED`` (release 1.2) adds the descriptors that the rank pipeline holds ahead of the enqueue count to the
difference of the low 12 bits of the enqueue and dequeue counters. It is formed in ``u_csr`` from flops that
exist already, the two counters and the valid bits of ``s0`` to ``s4``, and goes into the existing response
register at the edge that ends the cycle in which ``decode_pending`` is high. No flop is added, so scan, the
clock tree and reset are as before. In that cycle::

   QUEUED = (ENQ_COUNT[11:0] - DEQ_COUNT[11:0]
             + s0_valid + s1_valid + s2_valid + s3_valid + (s4_valid & ~s4_drop)) mod 4096

Each term takes a descriptor over from the one before at the same edge, so every descriptor is counted once in
each cycle from the one after its enqueue transfer to the one that ends with its dequeue transfer. Edges are
counted from the enqueue transfer, as in Enqueue pipeline:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - term
     - counts a descriptor from edge
     - up to edge
   * - ``s0_valid`` (port register)
     - 0
     - 1
   * - ``s1_valid``, ``s2_valid``, ``s3_valid`` (E1 to E3)
     - 1, 2, 3
     - 2, 3, 4
   * - ``s4_valid & ~s4_drop`` (E4)
     - 4, if not dropped
     - 5
   * - ``ENQ_COUNT - DEQ_COUNT``
     - 5, at which ``ENQ_COUNT`` counts it
     - the edge with ``deq_valid`` and ``deq_ready`` high, at which ``DEQ_COUNT`` counts it

A dropped descriptor keeps its valid bit up to E3 and is left out from E4 on, one edge before ``DROP_COUNT``
counts it at edge 5. Configuration slots have their valid bits low.

The 12-bit sum is exact because the block never holds 4,096 descriptors. With ``ENQ_COUNT`` and
``DEQ_COUNT`` taken as integers since the core reset, their difference plus the pipeline terms is the number
``N`` held. The registers hold the counts modulo 2^32, a multiple of 4,096, so their low bits give the sum
modulo 4,096 across the 32-bit wrap, which is ``N`` while ``N`` is below 4,096. A descriptor can only be in one
of these places:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - place
     - at most
   * - rings, eight per flow for 128 flows, since the full test counts the ring and the same flow's
       descriptors in E2 to E4 and drops beyond eight
     - 1,024
   * - rank pipeline, ``s0`` to ``s4``
     - 5
   * - macro read in flight from a take to the output FIFO
     - 1
   * - output FIFO
     - 4
   * - output register
     - 1
   * - total
     - 1,035

The total is about a quarter of 4,096, so 12 bits leave a wide margin.

Clocks, resets and gating
-------------------------

``clk`` (1,176 ps or 1,000 ps by grade) runs the core and ``fab_clk`` (2,500 ps) the AHB slave; they are
asynchronous. The crossing is a four-phase handshake: the fabric end holds address, direction and data, raises
``req``, and waits for ``ack``; the core end performs the access, holds read data and error, and raises
``ack``. Each level crosses through a ``sync_2ff``, and the held words are sampled only after the level is
seen. The core end also presents a synchronized ``core_ready``, low in reset and initialization, and the fabric
end starts no access while it is low.

``rst_n`` and ``fab_rst_n`` each go through a ``reset_sync`` in their domain, and ``fab_rst_n`` through a
second one on ``clk`` for the core end of the crossing. All flops reset synchronously, so every flop maps to
a scan flop. The output of ``rst_n``'s synchronizer clears ``enq_ready`` and ``deq_valid`` and, through one more
flop, puts the core in reset one edge later. The ports therefore accept nothing at an edge at which the logic
behind them is in reset, and no synchronizer's first stage drives anything but its second. Both leave reset
together with the synchronizer's output.

Six root clock gates cover ``u_rank`` (past the port register), the per-flow state and descriptor macros of
``u_flowq``, ``u_head``, ``u_sched`` (past its service tags), ``u_elig`` and ``u_deq`` (past the request
register and counter). Each enable is a flop on the ungated clock, loaded one cycle ahead from the port
inputs ``enq_valid`` and ``deq_req`` and from the units' occupancy, and forced on in reset. The time
counter, synchronizers, AHB slave, port registers and the root of the tree keep running. Synthesis adds gates
on enabled register groups below these.

Idle, with nothing queued and no request, the gates of ``u_rank`` and ``u_deq`` stay off, and the other four
open only for the scrubber. Its slot, one every 1,024 cycles, makes ``u_head`` busy, and the enables of
``u_flowq``, ``u_sched`` and ``u_elig`` follow ``u_head``'s busy flag, so each of these four gets six clock
edges a slot: one loads H0, four carry the slot through H1 to H3 and its write, and one more follows because the
enable flop lags the busy flag by a cycle. No macro is read or written while idle, except that the scrub reads
and writes one word of ``u_shaper_mem``. An idle stretch of N cycles therefore allows at most
(N / 1,024 + 1) x 6 edges on each of the four and two shaper accesses a slot. The idle clock-gate check holds
the testbench's idle run of 3,000 cycles to this at RTL and on the synthesized and final netlists, and
requires every gate to run again for the traffic before and after the stretch. A gate enable held on, or a
macro enable held on, changes no output, so only this check and the idle power show it.

Gates below the root gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gates enabled groups of eight or more flops. Release 2.2 adds 133 gates in the RTL on groups that
synthesis leaves clocked every cycle although they seldom load: each flow's ring state, next rank and flags in
``u_flowq``, the three event counters that seldom move in ``u_csr``, and the core end's held access and response.
Each is a ``clock_gate`` (``ICGx2``) with ``scan_en`` on its test enable, so it is transparent in shift mode.
Each enable is the union of every condition under which a register behind the gate can change, so the registers
keep their release 2.1 function. Every term is known in the cycle before the edge. Most are a flop or the AND of
two flops; three are short functions of flops (the request overflow, which takes the dequeue path's take
condition, the crossing's ``start`` and the rank unit's ``cfg_done``). None passes through the scheduling
sorter's insert compare or the rank unit's forwarding.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable before the edge
   * - ``u_flowq.g_flow[f].u_gate`` (f = 0 to 127)
     - the flow's ring head and count (``g_flow[f].flow_head``, ``flow_count``), ``in_elig[f]``,
       ``shaped[f]``, ``clear_shaped[f]`` (10 flops), and its next rank (``flow_rank``, 16 flops) behind its
       own synthesis gate
     - core reset; E4 valid for flow f; ``insert_flow``, ``first_flow``, ``pop_q_flow``,
       ``head_done_flow`` or ``move_done_flow`` equal to f; a flag write to flow f (``cfg_flag_valid``);
       ``shaped_drop[f]``
   * - ``u_csr.u_drop_gate``
     - ``drop_count`` (32 flops)
     - core reset; ``event_drop``
   * - ``u_csr.u_raise_gate``
     - ``raise_count`` (32 flops)
     - core reset; ``event_raise``
   * - ``u_csr.u_overflow_gate``
     - ``overflow_count`` (32 flops)
     - core reset; ``event_request_overflow``
   * - ``u_csr.u_access_gate``
     - ``access_address``, ``access_write``, ``access_data`` (43 flops, no reset)
     - ``start``
   * - ``u_csr.u_response_gate``
     - ``response_data``, ``response_error`` (33 flops, no reset)
     - ``decode_pending``, ``cfg_rank_done`` or ``cfg_rate_done``

The flow terms are the E4 stage (``e4_valid``, ``e4_flow``), the two take candidates (the insert register's flow
and entry 0's flow of ``u_sched``), the last take's flow (whose refresh loads the next rank), the head stage's
result flow, the eligibility sorter's move flow, and the flag write's flow (``cfg_flag_flow``). A take, an E4
write, a head-stage result and a move each change only the flow that these name, and ``shaped_drop[f]``
(``clear_shaped[f]`` with ``in_head[f]`` and ``in_elig[f]`` clear) drops a cleared flag. ``pending`` and
``in_head`` stay on the root gate's clock, because the head stage's take comes from its 128-way pick, which is
neither a flop nor short.

Every reset is synchronous, so each gate is held open by the core reset that clears its registers (the access and
response registers have no reset and need no such term). The reset term is combinational, so a gate below a root
gate opens on the same edge as the root gate, and the counters' gates, on the free-running clock, on the first
edge of the reset. No enable depends on how many flows are backlogged or how many sorter entries are in use: at
full load about five flow gates open a cycle (4% of 128), whatever the occupancy, so the power at full load is
the same with every such enable held on. The flow numbers are not qualified by their valid bits, so a flow whose
number stays in an idle register keeps its gate open (flow 98 on 40% of the edges in the workload run). The raise
counter's gate opens on one edge in six at full load. The synthesis gates of the next ranks sit behind the flow
gates, so their clock pins see an edge only when their flow's gate opens. Each flow's head, count and next rank
are registers of the flow's own generate block, read through the arrays ``head``, ``count`` and ``stored_rank``:
an array written on 128 clocks would read as a memory, which the sign-off RTL reader does not map.

A flop clocked on every edge takes 1.2 fJ of internal energy an edge at TT (1.02 uW at 850 MHz for the ring
state of release 2.1, run 026), and its 0.49 fF clock pin loads the tree. A gate's clock pin takes 2.27 fF, or
6.17 fF for the ``DC`` masters that the tree builder picks for gates whose flops lie far apart. The flow gates
move 1,280 flops and 128 synthesis gates off the free leaf nets behind 128 gates that open on about 4% of the
edges. At 850 MHz the registers gave back 1.39 mW and the clock tree 0.42 mW, against 0.15 mW for the new gates
themselves (runs 027 and 028). The gate pulse check holds every gate's pulses to the edges on which its enable
holds, in the workload, registers and review runs, at RTL and on both netlists (``make own-gate-pulses``).

Every change of the RTL after release 2.1 (commit 83ec8fd) must keep its function. The own equivalence
proves this before a change lands: the netlist that synthesis makes of the changed RTL is proved equal to
release 2.1's RTL at every output and every macro pin in every cycle, with scan off, and the final netlists
are then proved equal to the changed RTL, point for point as before (``make equiv-previous`` and
``make equiv``). Where a change renames registers, as release 2.2's flow registers moved from arrays into the
flows' generate blocks, the proof runs on a copy of the netlist with release 2.1's names for them, made by a
renaming that is checked to be one to one and to leave every connection as it was, and the netlist is proved
equal to the changed RTL in the same run, so that every link of the chain is a proof. A change that holds a macro's address or write data while the macro is not enabled would
need the weaker form, in which those pins are compared only in cycles with the macro's enable asserted;
release 2.2 holds no macro bus, so every pin is compared in every cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 24 25 25

   * - instance
     - word
     - read port
     - write port
   * - ``u_flowq.u_desc_mem_k``, k = 0 to 7
     - ``{rank[15:0], desc[47:0]}``
     - take (taken slot and refresh slot), head stage (head slot of a pending flow)
     - E4
   * - ``u_rank.u_state_mem``
     - config and last finish
     - E1, configuration reads
     - E4 state, configuration writes
   * - ``u_head.u_shaper_mem``
     - rate and next eligible time
     - H1, configuration reads
     - H3 state, configuration writes

The address is the flow ID in every macro. The take path reads at most two macros per cycle, always two
different ones. The Liberty view is typical only, so timing derates it by 10% and every figure that rests
on it is an estimate.

Sizing
------

The first syntheses counted each unit alone at the slow corner with the approved cells, registers kept and
clock gates inferred on groups of eight or more flops, at ``N_FLOWS`` = 128:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - unit
     - cells
     - registers
   * - ``u_flowq`` (without macros)
     - 16,081
     - 3,616
   * - ``u_sched``
     - 15,490
     - 3,538
   * - ``u_elig``
     - 6,331
     - 1,195
   * - ``u_head``
     - 3,600
     - 591
   * - ``u_rank``
     - 2,481
     - 666
   * - ``u_csr``
     - 1,174
     - 288
   * - ``u_deq``
     - 610
     - 289
   * - ``u_ahb``
     - 265
     - 84

The whole block synthesized flat to 45,389 cells with 10,279 registers, and placement with scan flops,
port buffers and repair took it to about 50,900 instances. The sorters hold 21,800 of the cells, less than the
two thirds that the plan expected, because the per-flow next-rank lookahead in ``u_flowq`` costs about 4,000
cells. ``N_FLOWS`` stays at 128, the top of the accepted range, which is the setting nearest 50,000; any
smaller setting moves away from it.

Speed grades
------------

The same RTL and outline are built and signed off at two core clock periods. Everything that counts in core
cycles is the same in both, and what is given in time scales with the period (see the interface note's
speed-grade table).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk`` period, functional mode
     - 1,176 ps
     - 1,000 ps
   * - Enqueue and dequeue throughput
     - 850 Mpps
     - 1,000 Mpps
   * - Clock slew limit at every tree pin
     - 60 ps
     - 53 ps
   * - ``clk`` skew and insertion targets
     - 40 ps and 300 ps
     - 40 ps and 300 ps
   * - Static drop bar
     - 3%
     - 2.55%
   * - Sign-off configuration
     - ``pifo_sched-850``
     - ``pifo_sched-1000``

``fab_clk`` stays at 2,500 ps and both clocks at 10,000 ps in shift mode. Port budgets, uncertainty and
derates are the same absolute figures in both grades. The constraints hold the period and the slew limit of
each grade in one table, and the build and sign-off name the grade.

The locked macro power of 3.0 mW is the 850 MHz figure. At 1 GHz the macros draw 3.53 mW, and since static
drop is linear in current, a drop of at most 3% x 3.0 / 3.53 = 2.55% computed with 3.0 mW bounds the real
drop by 3%. The 1 GHz grade's configuration holds that bar.

The 1 GHz grade needed no RTL change. The present RTL synthesized and placed at 1,000 ps had +46.8 ps of
setup slack at SS with scan flops, clock gates, OCV and uncertainty, which meets the +45 ps that the clock
tree and the register files' hold margin were expected to take. The two loops that limit the 850 MHz grade
(the sorter's insert register and the rank unit's finish tag) stayed positive, and the worst class was the
shaped-flow count in ``u_flowq`` (+46.8 ps, run record 019). The pipeline, the latency of 4 cycles and the
one-flow loop are therefore the same in both grades.

Timing budget
-------------

Period 1,000 ps in the 1 GHz grade, with 35 ps of setup uncertainty and 5% derate. The sorter insert path:
``ins`` flop 60, rank fan-out 90, 16-bit wrap compare 170, place logic 80, take decision joining late, select
fan-out 90, 4:1 mux 50, setup 30, about 570 ps before derate. The take decision itself is a 16-bit compare of
two flops plus the request and room flops. The next paths are E3, the macro read address and enables from the
take decision (compare, head slot lookup, decode), and the head stage's pick over 128 pending bits.

Clock tree
----------

The clock slew limit holds at every pin of the tree, set in both modes' constraints and met at SS: 60 ps in
the 850 MHz grade and 53 ps in the 1 GHz grade. It is taken from what a slower clock edge costs the registers
at SS. The setup times of the scan flops fall as the clock edge slows, so the cost is the launching flop's
clock-to-output, and the capturing flop may sit on a sharper branch. We allow 1% of the period (11.8 ps at
1,176 ps, 10 ps at 1,000 ps) against a 10 ps edge. The scan flops' clock-to-QN at a 1.44 fF load, rising
output, from their LVT Liberty tables at SS, and in parentheses the larger loss of the two output edges
against a 10 ps clock edge:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock slew
     - SDFHx1
     - SDFHx2
     - SDFHx3
     - SDFHx4
   * - 10 ps
     - 60.3 ps
     - 61.3 ps
     - 67.6 ps
     - 49.4 ps
   * - 40 ps
     - 67.7 (7.4)
     - 68.8 (7.5)
     - 75.0 (7.4)
     - 57.2 (7.8)
   * - 53 ps
     - 69.7 (9.4)
     - 70.7 (9.5)
     - 77.0 (9.4)
     - 59.3 (9.9)
   * - 60 ps
     - 70.7 (10.5)
     - 71.8 (10.5)
     - 78.1 (10.5)
     - 60.4 (11.1)

At 60 ps every flop loses 10.5 to 11.1 ps, within 11.8 ps, and at 53 ps at most 9.9 ps; at 54 ps SDFHx4 would
lose 10.1 ps. The SDFHx4 tables start at 2.88 fF, so its figures at 1.44 fF are extrapolated, and its losses
at 2.88 fF are the same. The register file's view gives a clock-to-output of 218 ps and setup and hold times
that do not depend on the clock slew anywhere in its table (9 to 227 ps), and the setup time of the clock
gates' enable grows by less than 10 ps up to 53 ps, so neither sets a tighter limit.

The macros' clock pins take 25 fF each. Every macro has a BUFx24 beside its pins and a feed buffer beside the
driver of its feed, so the tree's own nets carry no long branch to the macro row. The feed is the net of the
gated clock's tree that brings the macro nearest to the mean arrival of its domain's flops. The tree's levels
lie about 40 ps apart, so the feed buffer then takes the size of clock buffer (BUFx4 to BUFx12f) that brings
its macro nearest, as measured, where a size smaller than BUFx12f must keep the estimated slew at the
macro's BUFx24 20 ps under the limit.

Since release 2.2 the tree builder aims its slew at 80% of the grade's limit (48 ps and 42.4 ps), because the
``DC`` gates that it picks for the flow gates load their leaf nets with 6.17 fF a pin, and routing adds to its
estimate there. Without the ``DC`` gates the flow gates' branches grow a buffer level deeper, and
skew at SS reached 40.4 ps and 43.5 ps (run 027).

The clock report measures, at every corner and in both modes, the latest arrival of the rising edge at every
register and macro, derates included. Its targets are 40 ps of skew and 300 ps of insertion delay for
``clk`` in both grades, and 20 ps and 100 ps for ``fab_clk``. Skew of 40 ps, the 35 ps setup uncertainty and
up to 30 ps that the derates take on the clock paths leave 1,071 ps (91.1%) of the period to the logic at
1,176 ps and 895 ps (89.5%) at 1,000 ps. The 5% derates take at most 10% of the unshared part of two clock paths, so insertion of at
most 300 ps bounds what they take to 30 ps in either grade. The skew target is what the tree reaches at the
macros and flops together (37.8 ps at SS in release 1.0), not a share of the period.

Floorplan
---------

Release 2.0 outline
~~~~~~~~~~~~~~~~~~~

Release 2.0 builds both grades from the sources that hold releases 1.2 and 1.3, on a new outline sized once
as at the release 1.0 freeze and never again from a netlist. The folded netlist of the 850 MHz grade holds
7,016.8 um2 of cells, counting each flop at the size of its scan flop, and 2,809.0 um2 of macros; the taps
take 42.8 um2 and the 440 spare cells 40.2 um2, 9,908.8 um2 in all. At 65% that asks for a core of about
15,240 um2. A 1.6:1 die with the 1.08 um core margin on every side, whole sites and whole row pairs, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Die
     - Core
   * - Width
     - 158.976 um
     - 156.816 um (2,904 sites)
   * - Height
     - 99.360 um
     - 97.200 um (360 rows)
   * - Aspect
     - 1.600
     - 1.613
   * - Area
     - 15,796 um2
     - 15,243 um2
   * - Utilization at the floorplan
     -
     - 65.0% (850 MHz), 65.8% (1 GHz)

The die area of at most 15,800 um2 is a goal in the project's sign-off configuration (Sign-off configuration
of the repository, ``[[goal]] die_area_um2``), beside the locked bound of 19,650 um2, and CI's floorplan
check holds the outline, the 65% figure and the spare grid.

Cells go only in rows. The macro row with its channels and halo takes 4,262 um2 of rows, so 10,980.3 um2 of
rows remain (release 1.x: 14,728 um2 of rows in 18,990 um2 of core). The budget is set on those rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fill of the rows
     - 850 MHz
     - 1 GHz
   * - synthesis, with scan flops, taps and spares
     - 64.7%
     - 65.7%
   * - after optimization, at global route (trial, run 023)
     - 69.4%
     - 70.7%

From these the flow's settings were derived before the trial. The placement density is 0.80: it leaves the
legalizer seven points over the fullest grade after optimization (about 73% planned). The floorplan stage's
fit cap is 71%: optimization took up to nine points at 1 GHz in release 1.x, so a netlist that needs more
than 71% of the rows at the floorplan would leave less than that below the density, and the stage stops. No
padding or region is set over ``u_sched``: in release 1.x the placer put the sorter in the middle with entry 0
toward the south-east unaided, a fence at 70% row fill leaves the legalizer no room around it, and the trial
then showed the insert loop at +69.7 ps (1 GHz) on the global route.

The macro row is drawn from the data flow: the rank-state macro at the west end below ``u_rank``, which
enqueue feeds from the west edge; the shaper macro next, below ``u_head``; then the eight descriptor macros
toward the east, below ``u_flowq`` and nearest ``u_deq`` and the dequeue pins on the east edge. Each macro
faces its pins into a channel that it shares with the next one, R0 or MY. The channel keeps its derived
width of 6.372 um (210 pins a macro on M4, half of the vertical tracks above it), since the trial's
tightest global-route spot (109% and 110%) lay above the macro row, not in a channel, and the detailed route
left no violation at the macro pins (run 023). The row ends at 119.73 um; the south pins stand east of it.

Enqueue pins are on the west edge, dequeue pins on the east, AHB and the fabric clock and ``fab_rst_n`` on
the north, and ``clk``, ``rst_n`` and scan on the south. Only the edges are fixed: the order along an edge
follows the first global placement, and the integration notes give each grade's pin positions. Signals use
M1 to M7, and the supply M8 and M9 over the M1 and M2 rails, fed at the M9 pins.

Release 1.x outline
~~~~~~~~~~~~~~~~~~~

The outline of releases 1.0 to 1.3 was fixed at RTL freeze (9febaaa) from that netlist. The netlist held
6,974.3 um2 of cells, counting each flop at the size of its scan flop, and 2,809.0 um2 of macros. With about
50 um2 of taps that is 9,834 um2, so 52% utilization asked for a core of 18,911 um2: a die of 177.120 x
110.700 um (19,607 um2), a core of 174.960 x 108.540 um (3,240 sites, 402 rows). The floorplan stage stopped
when a netlist's cells and taps needed more of the rows beside the macros than the placement density of 62%;
the freeze netlist needed 47.7% of them.

Engineering changes and spare cells
-----------------------------------

Release 1.1 is frozen, and release 1.2 goes into the final layout of each grade as a functional ECO. The
patched RTL changes the next state of 13 registers of ``u_csr`` (``response_data[11:0]`` and
``response_error``). Their input cones are taken from the patched netlist and placed near the pins that they
connect, the gates of the old cones that are left without a load are removed, and every other cell keeps its
master and its place. The cones hold new arithmetic, a 12-bit subtract and the add of the pipeline terms, and
come to 362 cells in the 1 GHz grade and 388 in the 850 MHz grade, so this change needs new base layers and is
an all-layer ECO.

Release 1.2 also placed spare gates, so that a later change of a few gates can be made in the metal layers
alone, and release 1.3 used 15 of them. From release 2.0 the flow places them (placement stage, after global
placement), on the same grid over the new core. We sized them from the changes that are likely next and that rewiring can make:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - gates
   * - a decode term or an enable
     - NAND2, NOR2, AOI22, OAI22
   * - a polarity fix
     - INV
   * - a 2:1 select of a read bit
     - AOI22 and INV
   * - a parity or compare bit
     - XOR2
   * - a drive or hold fix
     - BUF

A change of that kind needs up to about ten gates at one place. Each group therefore holds ten gates, two
``INVx2``, two ``NAND2x1``, two ``NOR2x1`` and one each of ``AOI22x1``, ``OAI22x1``, ``XOR2xp5`` and ``BUFx2``,
and one ``TIELOx1`` that holds all their inputs low. Every spare is an RVT master from the approved list
(``_ASAP7_75t_R``), and none is SLVT. A change that needs new arithmetic, such as ``QUEUED``, or a new register
stays an all-layer ECO.

There are no spare flops. Every flop of the block is a scan flop in one of the 16 chains, and a spare flop
outside them would break full scan. Stitching it into a chain later is not a metal-only change, so a spare flop
would save nothing over the all-layer ECO that a new register takes anyway.

The groups stand on a grid of 8 columns and 5 rows over the standard-cell rows: the columns at the centres of
eighths of the core's width (156.816 um in release 2.0), 19.6 um apart, and the rows at the centres of fifths
of the height that each column has for standard cells, 19.4 um apart where no macro lies below and 12.3 um
apart above the macro row and its halo. A column counts as over the macro row where it passes over a macro
or its keep-out, half a channel beside it, where no row runs. Any cell of the core is then within about
14 um of a group's centre, half the grid's diagonal, and every group has a second one within 20 um, so a
change can draw twenty gates from two groups. Each group is laid out side by side from its grid point, and
the legalizer puts each gate on the nearest free sites. The 40 groups come to 400 gates and 40 tie cells,
440 cells, under 1% of the cells of either grade. (In release 1.x the grid lay over the 174.96 um core,
21.9 um and 21.7 um apart.)
