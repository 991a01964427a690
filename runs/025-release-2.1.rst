025: closing runs of release 2.1, release 2.0's layouts with the verification holes closed
===========================================================================================

Release 2.1 changes the testbench, the tests, the equivalence scripts and the documents. RTL, constraints,
flow and settings are release 2.0's, so both layouts are release 2.0's. Commit da1d905 was cloned into an
empty folder with an empty build folder, and these ran there, the sign-off runs one after another on the lock,
each with ``-j 8``:

- ``make signoff RECORD=1`` (850 MHz), 41 minutes from the empty folder (09:30 to 10:12; sign-off's own run
  1,950 s), then every own check passed (the new idle clock-gate check among them), the own equivalence proved
  1,569 of 1,569 points, and ``make record`` ran::

      SIGNOFF PASS pifo_sched-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make signoff GRADE=1000 RECORD=1``, 44 minutes (10:09 to 10:53, its flow beside the other grade's own
  checks; sign-off's own run 2,013 s); every own check passed, 1,569 of 1,569 points::

      SIGNOFF PASS pifo_sched-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``signoff run signoff/pifo_sched.toml -D grade=850 --release``, 37 minutes (10:53 to 11:30), each release run
  into a folder of its own, with the release bars set and the record compared with the rows of
  ``runs/signoff.csv``::

      SIGNOFF PASS pifo_sched-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run ... -D grade=1000 --release``, 41 minutes (11:30 to 12:11)::

      SIGNOFF PASS pifo_sched-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs are byte-identical to release 2.0's (md5 b54c930e at 850 MHz, aa6fc3d5 at 1 GHz). The recording
runs wrote the same 20 figures of each variant that release 2.0's recording runs had written, so
``runs/signoff.csv`` did not change: the workload, idle and throughput runs of the bench are as they were, and
the random runs print no figure. Sign-off's layout figures are release 2.0's to the last digit (850 MHz: setup
+65.3 ps, hold +8.0 ps, drop 1.27%, wire 352,562 um; 1 GHz: +62.9 ps, +8.8 ps, 1.40%, 354,773 um). Its rtl check
left 169 points (850 MHz) and 290 points (1 GHz) to random runs, as before. The layout pictures stay
``runs/024-layout-850.png`` and ``runs/024-layout-1000.png``.

Busy machine: the 1 GHz grade's ``make equiv-mutants`` (eight threads) ran through all four sign-off runs, the
bounded checks below beside the 1 GHz recording run and both release runs, and CI (``.ci/run`` on a clean
clone of 5423ca0, which passed in 1,512 s) beside the 1 GHz release run. On a quiet machine ``.ci/run``
passed on a clean clone of 9816f35 (the release commit with its README naming it) with an empty HOME in 1,050 s:
``ci: layout checks exit 0, function checks exit 0``, with the 28 hand-made mutants and the idle clock-gate
check at RTL for both grades among the function checks.

Mutants that the bench does not catch
-------------------------------------

Sign-off draws the same 50 mutants as in release 2.0, since the RTL is unchanged. Four survive every run and
one varies:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - what it changes
     - why the bench can't see it
     - what kills it, and where
   * - 13
     - The read enable of descriptor macro 7 held high: the macro reads whenever the flow queues' clock
       runs.
     - The read data is taken only in the cycle after a requested read, so no output changes. Power only.
     - The idle clock-gate check: 18 reads in the idle stretch against none allowed. Hand-made mutant
       ``idle-descriptor-read-held`` (in CI at 850 MHz, and run by hand at 1 GHz).
   * - 91
     - The flow queues' busy flag held high, so the root gates of ``u_flowq``, ``u_head`` and ``u_sched``
       never close.
     - Gating is transparent to the function: a unit clocked while idle holds its state. Power only.
     - The idle clock-gate check: the ``u_flowq`` clock rose 3,000 times in 3,000 idle cycles, 18 allowed.
       ``idle-flowq-busy-held``.
   * - 105
     - The enable of the flow queues' root gate held high.
     - As 91.
     - As 91. ``idle-flowq-enable-held``.
   * - 92
     - The AHB slave counts as idle while its request waits, so it would take a new address phase into the
       held address.
     - Only a master that drives ``hready`` high while this slave holds ``hreadyout`` low starts such a
       phase, which AHB-Lite forbids. The bench's bus returns the slave's own ``hreadyout``.
     - Nothing: no specified behaviour shows it.
   * - 109
     - The reset of ``u_head.h2_length`` lost: during reset the register loads ``h1_length`` instead of
       holding.
     - ``h2_length`` feeds only the H3 charge, whose valid bit the reset clears, so no output changes.
       Sign-off's own proof says so whenever it ends (below).
     - Nothing: no output shows it.

Sign-off's mutant stage simulates only the ports, and the bench may not probe inside the design, so 13, 91 and
105 survive there in every run; the project's idle clock-gate check, which runs at RTL and on both netlists,
kills all three as hand-made mutants of the RTL, and a root gate held open in the final netlist as its bad case.

Why mutant 109 varies
~~~~~~~~~~~~~~~~~~~~~

Seed, run length and start state play no part: the bench never catches it. Sign-off replaces a mutant that its
proof shows to change no output ("equivalent"), or to change only what it sets aside ("set aside"), and its
proofs run under a CPU-time limit of 22 s each (the ``prlimit`` in each proof's command file). The two proofs
of 109 need most of that on a quiet machine, and CPU time stretches when the machine is loaded, so in a busy
run the prover is stopped before it ends and the mutant stands as a survivor. The prover's own clock at the
same frame of the same proof shows it:

=========================  =======================  =======================  ===========
run                        set-aside proof          strict proof             verdict
=========================  =======================  =======================  ===========
2.0, 850 MHz, recording    stopped at frame 6,      not run                  survived
                           6.31 s (4.91 s quiet)
2.0, 1 GHz, recording      stopped at frame 6,      not run                  survived
                           7.31 s (4.38 s quiet)
2.0, 850 MHz, release      proved, 6.50 s           proved, 7.58 s           equivalent
2.0, 1 GHz, release        proved, 6.13 s           proved                   equivalent
2.1, 850 MHz, recording    proved, 6.57 s           proved, 8.27 s           equivalent
2.1, 1 GHz, recording      proved, 6.29 s           stopped at frame 7,      set aside
                                                    7.51 s (4.96 s quiet)
2.1, 850 MHz, release      proved, 7.39 s           proved, 8.27 s           equivalent
2.1, 1 GHz, release        stopped at frame 6,      not run                  survived
                           6.92 s (4.38 s quiet)
=========================  =======================  =======================  ===========

Release 2.0's recording runs ran beside the other grade's flow; its release runs ran alone. The 1 GHz runs of
release 2.1 ran beside ``make equiv-mutants`` and the bounded checks, the release run beside CI as well. A
stopped proof makes 109 a survivor only if the set-aside proof is stopped too; otherwise it is set aside and
counts as neither. No test can kill it, so there is no fix in the design or the bench: the control share reads
85% when 109 is replaced and 80% when it survives (bar 70%).

Mutant scores
~~~~~~~~~~~~~

============  ================  ================  ================  ================
all, control  850, recording    850, release      1 GHz, recording  1 GHz, release
============  ================  ================  ================  ================
release 2.0   96.7%, 80%        96.7%, 85%        96.7%, 80%        96.7%, 85%
release 2.1   96.7%, 85%        96.7%, 85%        96.7%, 85%        96.7%, 80%
============  ================  ================  ================  ================

Survivors in every release 2.1 run: 13, 91, 92 and 105, and 109 in the 1 GHz release run. Coverage is 100% of
lines and 99.7% of branches at both periods (``pifo_head.sv:278``, the scrubber's pointer wrap, is the branch
not taken), as in release 2.0.

Read-only writes in the random runs
-----------------------------------

Each random run now turns 15% of its ``QUEUED`` reads into refused writes, taking the nine read-only addresses
in shuffled rounds, and writes one in the first cycle after each reset of either domain. Each write must get
the two-cycle ERROR, end 5 to 14 ``fab_clk`` edges after its address phase under traffic (5 to 16 after a
fabric reset, and after the end of initialization plus the ready synchronizer after a core reset, 131 to 169
core edges after the pin rose at 850 MHz), leave the register reading as though it had not been made, take no
enqueue cycle and leave the rest of the bench's checks passing. In the 850 MHz recording run:

========  ======================================================  ==============
run       refused writes under traffic (ID, STATUS, ENQ, DEQ,     after resets
          DROP, RAISE, REQ_OVERFLOW, TIME, QUEUED)                (core, fabric)
========  ======================================================  ==============
seed 1    8, 5, 7, 7, 8, 8, 6, 8, 8                               3, 2
seed 2    8, 8, 7, 8, 6, 7, 7, 7, 8                               4, 3
seed 12   5, 8, 8, 7, 7, 8, 7, 7, 7                               1, 2
========  ======================================================  ==============

In the 1 GHz recording run the three runs made 49, 55 and 56 refused writes under traffic (4 to 7 of each
address) and 2, 4 and 5 after resets.

Twelve hand-made mutants of the refusal (an OKAY answer, a counter loaded, cleared or set by the write, a
write let into a state memory, a refusal at once, a refusal during initialization, an initialization at half
rate) each fail a named random run with the named message, at both periods. No RTL fault that makes a refused
write late under traffic was found; the bound was seen to fail once by running the bench with a 4.0 ns core
clock (``the refused write took 15 fabric edges from its address phase, expected 5 to 14``). The bench's
bounds are written in doc/interface.rst (Registers).

Idle clock-gate check
---------------------

``make own-idle-gating`` runs the bench's idle run under ``tb/idle_gating.sv``, a top that probes the six root
gates' outputs and the ten macros' enables, at RTL and on the synthesized and final netlists. In both grades
and at all three levels the 3,000-cycle idle stretch gave::

    u_rank 0, u_flowq 18, u_head 18, u_sched 18, u_elig 18, u_deq 0 edges; u_head.u_shaper_mem 3 reads 3 writes

that is three scrubber slots of six edges each on the four gates that the head stage's busy flag opens, against
the (3,000 / 1,024 + 1) x 6 = 18 that the specification allows, and no other macro access. Every gate ran
before and after the stretch. ``make own-bad-idle-gating`` holds the flow queues' root gate open in a copy of
the final netlist, which fails (``u_flowq clock rose 3000 times in 3000 idle cycles, at most 18 allowed``), and
the three hand-made mutants fail as in the table above. The specification stated before that all six gates
are off when idle; it now gives the scrubber's wake (review row V-3).

Equivalence mutants
-------------------

``make equiv-mutants`` ran at 1 GHz for the first time, on a development build of the same layout (final DEF
aa6fc3d5), 37 tied pins, eight threads: 33 of 37 caught (80 to
370 s each), and the same four as at 850 MHz ended with no answer (966 to 1,110 s), so the target failed as the
list says it will; 3 hours 41 minutes in all (13,275 s), beside the sign-off runs. Each entry's answer and time,
with run 024's at 850 MHz:

==========================================  ======================  ======================
tied pin                                    850 MHz (run 024)       1 GHz
==========================================  ======================  ======================
u_flowq.u_desc_mem_4.u_macro/ren_in 1       caught, 77 s            caught, 80 s
u_flowq.u_desc_mem_7.u_macro/ren_in 1       caught, 72 s            caught, 83 s
u_flowq.u_desc_mem_2.u_macro/wen_in 0       caught, 308 s           caught, 282 s
u_flowq.u_desc_mem_3.u_macro/raddr_in[0] 0  caught, 306 s           caught, 292 s
u_flowq.shaped_count[0]/D 1                 caught, 294 s           caught, 321 s
u_flowq.head_read_q_slot[1]/D 1             caught, 289 s           caught, 341 s
u_flowq.pop_q_refresh/D 1                   caught, 300 s           caught, 290 s
u_flowq.pop_q_slot[1]/D 1                   caught, 301 s           caught, 259 s
u_head.backlog_count[1]/D 1                 caught, 280 s           caught, 260 s
u_head.backlog_flows[0][3]/D 1              caught, 256 s           caught, 248 s
u_head.backlog_ranks[2][6]/D 1              caught, 266 s           caught, 247 s
u_head.backlog_read[1]/D 1                  caught, 245 s           caught, 232 s
u_head.backlog_write[1]/D 1                 caught, 246 s           caught, 236 s
u_head.h0_flow[3]/D 1                       caught, 369 s           caught, 285 s
u_head.h0_length[3]/D 1                     caught, 344 s           caught, 306 s
u_head.h0_pending/D 1                       caught, 299 s           caught, 274 s
u_head.h0_rank[14]/D 1                      caught, 316 s           caught, 298 s
u_head.h3_charge[26]/D 1                    caught, 309 s           caught, 295 s
u_head.result_flow[4]/D 1                   caught, 317 s           caught, 300 s
u_head.result_next_valid/D 1                caught, 104 s           caught, 86 s
u_head.result_rank[10]/D 1                  caught, 342 s           caught, 268 s
u_head.scrub_pointer[3]/D 1                 caught, 374 s           caught, 305 s
u_head.scrub_served/D 1                     caught, 376 s           caught, 294 s
u_rank.s3_increment[20]/D 1                 caught, 328 s           caught, 283 s
u_sched.event_raise/D 1                     caught, 323 s           caught, 287 s
u_sched.insert[18]/D 1                      caught, 338 s           caught, 271 s
u_sched.level_count[1][2]/D 1               no answer, 1,363 s      no answer, 1,084 s
u_elig.entry_data[12][35]/D 1               no answer, 1,480 s      no answer, 1,108 s
u_csr.response_data[9]/D 1                  caught, 348 s           caught, 289 s
u_head.backlog_lengths[3][1]/D 1            caught, 332 s           caught, 289 s
u_head.head_hold/D 1                        caught, 310 s           caught, 257 s
u_head.head_refusals[0]/D 1                 caught, 352 s           caught, 370 s
u_head.pending_next/D 1                     caught, 374 s           caught, 346 s
u_head.picked_count[0]/D 1                  caught, 360 s           caught, 349 s
u_head.picked_read/D 1                      caught, 348 s           caught, 319 s
u_sched.level_count[0][0]/D 1               no answer, 1,219 s      no answer, 1,110 s
u_sched.level_count[2][0]/D 1               no answer, 1,624 s      no answer, 966 s
==========================================  ======================  ======================

At 850 MHz the list and the netlist are those of run 024 (final DEF b54c930e), whose answers stand: 33 caught
(72 to 376 s each), and the same four with no answer after 1,219 to 1,624 s. It was not run again.

The four entries with no answer get a bounded check from reset each (``make equiv-bounded``,
``tests/equiv/bounded.py``). The tied netlist and the equivalence check's reference are joined in one miter
with the ten macros cut at their pins, every register starting at zero and the reset pins low for eight cycles,
and searched to a bound; the trace found is replayed in the simulator from an unknown power-up, and an entry
passes only when a compare point is known in both designs and differs:

==============================  ===========================================  =============  =============
tied pin                        first difference (cycle, compare point)      850 MHz        1 GHz
==============================  ===========================================  =============  =============
u_sched.level_count[1][2]/D 1   153 of 170, ``u_flowq.u_desc_mem_0`` wdata   260 s          257 s
u_sched.level_count[0][0]/D 1   153 of 170, ``u_flowq.u_desc_mem_0`` wdata   260 s          254 s
u_sched.level_count[2][0]/D 1   153 of 170, ``u_flowq.u_desc_mem_0`` wdata   290 s          237 s
u_elig.entry_data[12][35]/D 1   891 of 920, ``u_flowq.u_desc_mem_1`` ren     878 s          869 s
==============================  ===========================================  =============  =============

The same cycle and compare point at both grades, since the grades share the RTL and the check counts cycles.
At 850 MHz this is ``make equiv-bounded`` (35 minutes with the rebuild of the layout and the job); at 1 GHz the
script ran with the same arguments on a copy of the grade's job, since ``make equiv-mutants`` was still using
the job folder. The search took 14 to 24 s for the counters and 570 to 603 s for the eligibility entry; the
rest is building the miter and the replay.

The depths follow from the chain of events from power-up. For the three level counters: the reset
synchronizers release the core at edge 10, the initialization writes the 128 words of both state memories
until edge 138, ``core_ready`` reaches the fabric end at edge 141, a ``LEVEL_EDF`` write with the level's bit
crosses and sets it at edge 151, and from edge 152 the reference's service tag of the level follows the time
counter, which the tied counter (never zero) stops. A strict-priority descriptor of that level enqueued from
edge 149 takes the tag into its rank at edge 153, where descriptor macro 0's write data differ. The bound of 170
cycles leaves 17 beyond that. For the eligibility entry: 13 ``FLOW_RATE`` writes make 13 flows shaped, two
descriptors each fill the eligibility sorter with flow 12 in entry 12 by cycle 388 (a scripted prefix of 860
cycles, recorded from a run with the macros' model), and the releases from cycle 867 move the corrupted time
to the front, where it reads as passed: the tied netlist reads descriptor macro 1 at cycle 891, the reference
does not. The bound is 920 cycles, with free inputs from cycle 860. The search holds some inputs (the
descriptor, the shaper and rank-state read words, ``fab_clk`` run with ``clk``), which can hide a difference
but never make one.

``make equiv-bounded-bad`` runs the first entry on the netlist with no pin tied: no difference in the first
158 of 170 cycles before its 900 s search limit, so it fails, as it must. The four entries stay listed misses of
the equivalence check itself, with the bounded check as their decision.

Failed or unchecked
-------------------

- Mutant 92 has no test: no specified behaviour shows it. 109 has none: no output shows it.
- The equivalence mutants at 850 MHz were not run again in release 2.1 (run 024's answers, same netlist and
  list). ``make equiv-bounded-bad`` ran at 850 MHz only.
- The random runs' core resets depend on the seed (one to four a run in the recording runs of both grades); a
  run without one is possible, and it then writes no read-only register in the first cycle after a core reset.
  The under-traffic bound of 14 edges is loose against the 7 or 8 measured; counters read under traffic are
  bounded by the bench's counts eight edges before and at the end of the read, which can't see an error of one;
  ``RAISE_COUNT`` is held only to never falling and never passing the descriptors accepted. The margin of two
  edges by which a refused write may outlast the read after it holds only while the core clock is faster than
  the fabric clock, as in both grades.
- The hand-off views were written again on development builds of the same layouts (``make views`` and
  ``make views GRADE=1000``, ``PASS check_views: 0 failed`` for each); the pictures were not drawn again.
- The checker's reset mode ended with no answer on ``level_count[1][2]`` after 895 s and was not tried on the
  other three.
