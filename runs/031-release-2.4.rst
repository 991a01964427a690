031: release 2.4, two RTL faults mended on a new layout of both grades
=======================================================================

Release 2.4 mends two faults of release 2.3's RTL, adds the bench tests that catch them and the mutants that
sign-off's bench run had let through, corrects eleven statements of the interface and integration notes, and
builds both grades anew from the sources on release 2.0's outline, macro places and pin edges. ``ID`` stays
0x5046_0102. Release 2.4 is commit b5d8cb1.

Faults
------

Service tag under an entering tag. ``pifo_sorter`` set an empty ``LEVEL_EDF`` level's service tag to
``now / 16`` whenever its occupancy count, from before the edge, was zero, also at the edge at which a candidate
of the level entered the insert register with its tag held against the old service tag. Two edges after the
level's last take the service tag became the taken tag and then jumped back to ``now / 16``. The bench case
drives the service tag to 5,886 with ``now / 16`` at 48, and on release 2.3's RTL:

::

    [71546076] %Error: pifo_flowq.sv:485: Assertion failed in tb_pifo.dut.u_flowq: pifo_flowq: flow 53 taken while not in the sorter

With the design's assertions left out, the scoreboard alone fails it (``descriptor 9741 of flow 53 came out
twice``, and one descriptor of flow 52 never left). The level now holds off following at an edge at which a
candidate of it enters the insert register, using the term that already counts the level's occupancy.

Ports in the first edge of reset. ``enq_ready`` and ``deq_valid`` cleared at the first edge at which the core was
in reset, so both ports transferred at that edge. Clearing them an edge earlier would take the value of the reset
synchronizer's first stage, and sign-off's crossing rule lets a first stage drive only the second. The ports now
clear from the synchronizer's output and the core enters reset one edge later, as the AND of that output and its
copy one edge later (``core_reset_held``). ``crossings`` passes with it (``reset/rst_n: 3 crossings``).
``pifo_sched`` asserts that no port transfers at an edge at which the core is in reset.

Tests
-----

Each run of the bench against release 2.3's RTL, the same RTL with ``pifo_sched``'s new assertion added, and
release 2.4's RTL, all with release 2.4's bench, at 1.176 and 1.000 ns:

==========  ===========================  ===============================  ===========
run         release 2.3                  release 2.3 with the assertion   release 2.4
==========  ===========================  ===============================  ===========
review2     fails (flow 53 taken while   fails (the same)                 passes
            not in the sorter)
resets      passes                       fails (descriptor transferred    passes
                                         in at an edge in reset)
registers   passes                       passes                           passes
==========  ===========================  ===============================  ===========

``registers`` checks behaviour that release 2.3's RTL already had; it is there for the mutants below. The
``resets`` test's own checks of the ports' edges pass on release 2.3's RTL too, since the ports' edges are the
same in both: only the core's entry moved. Its summary line on release 2.4's RTL: ``ports through a core reset:
12 falls, transfers in at edges 1 to 3: 6 12 12, out: 6 12 12``. With the new test the ``resets`` run passed
150,000 cycles at the drift period of 0.998 ns, so its watchdog is 200,000 cycles. The twelve runs take about 20 s
together at 1.176 ns.

Sign-off's mutants
------------------

The same draw as release 2.3's, at 850 MHz, before the new tests (the release RTL with release 2.3's bench,
``signoff run ... --only design,bench,mutants``) and in the closing runs:

================  ============================  ===================================
                  release 2.3's bench           release 2.4's bench (closing runs)
================  ============================  ===================================
all modules       26 of 30 (0, 14, 22, 26)      29 of 30 (14)
control logic     16 of 20 (91, 92, 106, 109)   16 of 20 (91, 92, 106, 109)
================  ============================  ===================================

Mutant 22 (``bit 73 of 'N_FLOWS'(1) << flow' stuck at 0, in the logic of u_flowq.flow_enable``) had been read as
power only. Without that term flow 73's gate stays shut at the edge of the head's hand-over to the eligibility
sorter, ``in_elig[73]`` stays clear, and a flag cleared while the head waits drops at once. The hand-made copy
fails with ``cleared flags, rates cleared while the heads wait: STATUS counts 2 shaped flags, expected 3``, and
mutant 0 at flow 25 with ``shaped flag sweep: rate of flow 25 cleared in the scheduling sorter, STATUS counts 7
shaped flags, expected 6``. A copy of 26 at flow 90 is caught first by the design's assertion (``flow 90 taken
while not in the sorter``); with the assertions left out the sweep catches 26 at every one of the 128 flows, and
0 likewise. ``make hand-mutants``: 49 of 49.

Layout
------

The flow ran unchanged, apart from a comment of the clock tree script (20 ps, as its setting). The development
runs in the working tree and the closing clone gave the same final DEFs (md5 e7fa608b at 850 MHz, 40aea532 at
1 GHz). Pins stay on their edges and layers, at new places along them (doc/pins-850.csv, doc/pins-1000.csv).

Closing runs, from a clean clone of b5d8cb1 with an empty build folder, one whole run at a time on the lock:

::

    make signoff RECORD=1                      SIGNOFF PASS pifo_sched-850: 28 passed
    make signoff GRADE=1000 RECORD=1           SIGNOFF PASS pifo_sched-1000: 28 passed
    signoff run ... -D grade=850 --release     SIGNOFF PASS pifo_sched-850: 29 passed
    signoff run ... -D grade=1000 --release    SIGNOFF PASS pifo_sched-1000: 29 passed

Every own check passed in both ``make signoff`` runs, the own equivalence proved 1,968 of 1,968 points at each
grade, the resets from random starts passed 9 of 9 runs at each, and the views of both layouts passed their check
(``PASS check_views: 0 failed``). Figures against release 2.3's (runs/030):

=================================  =====================  =====================  =====================  =====================
figure                             850 MHz, release 2.3   850 MHz, release 2.4   1 GHz, release 2.3     1 GHz, release 2.4
=================================  =====================  =====================  =====================  =====================
setup at SS, 5% OCV                +65.25 ps              +53.8 ps               +50.1 ps               +57.8 ps
hold at FF                         +9.6 ps                +8.9 ps                +8.0 ps                +8.5 ps
hold into the macros at FF         +26.2 ps               +27.0 ps               +29.7 ps               +28.3 ps
cells after synthesis, placed      48,778, 59,488         48,171, 58,204         49,245, 61,168         48,509, 59,998
utilization routed                 71.5%                  70.6%                  72.5%                  72.2%
wire length                        371,804 um             373,588 um             402,830 um             386,840 um
clock slew, skew, insertion (SS)   58.6, 35.7, 270.8 ps   49.1, 27.0, 275.8 ps   52.3, 31.0, 277.8 ps   52.9, 36.8, 299.2 ps
SLVT share of logic                6.0%                   3.9%                   12.7%                  15.1%
standard cells at full load, TT    9.640 mW               9.649 mW               11.215 mW              11.401 mW
idle over full load, TT            6.6%                   7.4%                   7.4%                   7.7%
static drop VSS, VDD               1.27%, 1.09%           1.27%, 1.09%           1.40%, 1.20%           1.40%, 1.20%
rtl check points on random cycles  220                    161                    253                    176
=================================  =====================  =====================  =====================  =====================

Both grades meet every target; the margins are thin in three places: the 850 MHz grade's standard cells draw
9.649 mW against 9.65 mW, and at 1 GHz the tree's insertion is 299.2 ps against 300 ps and its worst slew 52.9
ps against 53 ps (own clock report, ``clockgate$_630/CLK``).

Setup at SS and hold at FF by class of endpoint, worst slack in ps (``make record``):

=======  ==============  ==============  ==============  ==============
class    850 setup       850 hold        1G setup        1G hold
=======  ==============  ==============  ==============  ==============
macro    79.3 to 68.8    26.2 to 27.0    52.5 to 64.6    29.7 to 28.3
u_flowq  101.0 to 101.4  9.7 to 10.4     61.9 to 79.3    10.2 to 10.1
u_head   61.8 to 100.8   9.8 to 10.1     50.8 to 84.1    9.9 to 10.0
u_rank   71.2 to 53.8    9.7 to 10.2     66.8 to 84.3    7.9 to 10.2
u_sched  74.2 to 58.7    10.0 to 9.9     50.0 to 57.8    8.8 to 10.1
=======  ==============  ==============  ==============  ==============

The worst 850 MHz setup path now ends in the rank pipeline (``u_rank.s2_word[7]`` to ``s3_increment[22]``, 53.8
ps); the insert loop into ``level_count``, which the mend extends to the service tags' enables, has 58.9 ps.

Development runs
----------------

- ``make signoff`` in the working tree at 850 MHz (release RTL, release 2.3's bench): ``SIGNOFF PASS
  pifo_sched-850: 29 passed``, with ``FAIL gate_pulses: 3 of 9 levels failed``: ``1 probes not found (0 flops for
  core_reset_held)`` on the synthesized netlist, which leaves that top-level name unescaped. The check now reads
  names with or without escaping, and passed at all nine levels on the same layout (review row T-5).
- ``.ci/run`` on a clean clone of b5d8cb1 with an empty HOME passed in 1,661 s, while the 850 MHz closing run
  ran on the same machine, and on a clean clone of 0b93865 (the release with its records) in 1,123 s with
  nothing else running.

Not run
-------

After the closing runs, ``make equiv-mutants EQUIV_MUTANTS_JOBS=5`` on the 850 MHz final netlist (the closing
clone's, byte for byte) ran in 92 minutes: 29 of the 37 tied pins caught, and the same 8 as on release 2.2's
netlists (run 030) with no answer: ``u_flowq.head_read_q_slot[1]``, ``u_sched.level_count[1][2]``,
``u_elig.entry_data[12][35]``, ``u_head.head_refusals[0]``, ``u_head.pending_next``, ``u_head.picked_read``,
``u_sched.level_count[0][0]`` and ``u_sched.level_count[2][0]`` (``FAIL mutants: 8 not caught``, as listed).

Not run: ``make equiv-mutants`` at 1 GHz and ``make equiv-bounded`` at either grade on release 2.4's netlists;
``make equiv-previous`` (release 2.3's proof against release 2.1's RTL, which the mends end); the metal-ECO
targets on the new layouts; ``make rebuild-2.x`` and ``make rebuild-1.x``.
