027: release 2.2, the attempts on standard-cell power
=====================================================

The breakdown of release 2.1 (run 026) put 2.9 mW of the 850 MHz grade's 11.363 mW into registers that are
clocked on every edge, and over half of that into per-flow state of ``u_flowq`` that loads a few times in
1,000 cycles. Two attempts were run on both grades, each through the whole flow from synthesis on the
release 2.0 outline, and judged with the idle-ratio check's full-load figure (standard cells in the workload
window of 3,001 cycles, final netlist, final parasitics, TT). No enable of a new gate depends on sorter
occupancy (doc/specification.rst, Gates below the root gates), so the figure with enables working is also the
target figure. The targets are 9.65 mW and 11.68 mW.

Attempt 1: per-flow gates
-------------------------

Commit f629f26 put each flow's ring state and flags (``head``, ``count``, ``in_elig``, ``shaped``,
``clear_shaped``, 10 flops) behind a gate of its own, 128 gates, and the drop, raise and overflow counters
behind three more. ``make equiv-previous`` proved the synthesized netlist equal to release 2.1's RTL at
1,569 of 1,569 points at both grades (112 s and 141 s), and the bench passed every run.

=============================  ==============  ==============
full load at TT                850 MHz         1 GHz
=============================  ==============  ==============
release 2.1                    11.363 mW       13.742 mW
attempt 1                      10.033 mW       12.017 mW
cut                            11.7%           12.6%
=============================  ==============  ==============

The registers gave back 1.32 mW at 850 MHz, as expected, but the clock tree only 0.16 mW. A report of every
clock net's capacitance on the attempt's 850 MHz layout showed why. The leaf buffers drive 3.1 pF of clock
pins against 0.66 pF of wire, and a gate's clock pin is 2.27 fF (``ICGx1`` to ``ICGx5``) or 6.17 fF (the
``DC`` masters), against 0.49 fF for a scan flop. The tree builder had sized 96 of the 128 new gates to
``ICGx8DC``, so those gates loaded the tree more than their ten flops had. The 128 synthesis gates of the next
ranks (``stored_rank``) sat on the free leaf nets too, each clocked on every edge to open a few times in 1,000.

Attempt 2: gates of gates, no DC gates, power recovery
------------------------------------------------------

Commits 353ec68 and 48ff370:

- ``stored_rank[f]`` is clocked by its flow's gate, with the last take's flow (``pop_q_flow``, whose refresh
  loads it) added to the enable. Synthesis keeps its own gate behind, which now sees an edge only when the
  flow's gate opens.
- The core end's held access (43 flops) and response (33 flops) got a gate each, on ``start`` and on the
  response's load condition. Synthesis had left them on the free clock.
- The ``DC`` gates are on the layout's dont-use list (``clock_gate_dont_use``), which keeps every gate at the
  2.27 fF clock pin.
- The post-route stage gives data paths' slack back by downsizing and higher threshold voltages
  (``repair_timing -recover_power``) down to 40 ps of the flow's setup slack, with the registers, gates, clock
  tree and hold cells held, then mends slews and hold again. 14,755 nets were routed again at 850 MHz.

``make equiv-previous`` proved the new synthesized netlists equal to release 2.1's RTL, 1,569 of 1,569 points,
and the bench passed every run.

=============================  ==============  ==============
full load at TT                850 MHz         1 GHz
=============================  ==============  ==============
release 2.1                    11.363 mW       13.742 mW
attempt 2                      9.109 mW        11.369 mW
cut                            19.8%           17.3%
at SS                          7.851 mW        10.132 mW
idle at TT, ratio              0.623 mW, 6.8%  0.829 mW, 7.3%
=============================  ==============  ==============

By class, from a per-instance report of each final layout with the workload's activity at TT (the session of
run 026; classes by instance name and master, sums equal to the idle-ratio figures), in mW:

===============  =======  =======  =======  =======  =======  =======
class            850 2.1  850 2.2  change   1G 2.1   1G 2.2   change
===============  =======  =======  =======  =======  =======  =======
registers        4.245    2.854    -1.392   4.969    3.335    -1.634
clock tree       3.588    2.851    -0.737   4.464    3.681    -0.783
synthesis gates  0.683    0.557    -0.126   0.770    0.658    -0.113
new gates        0        0.071    +0.071   0        0.075    +0.075
root gates       0.014    0.015    0        0.017    0.017    0
hold buffers     0.119    0.142    +0.023   0.162    0.158    -0.004
repair buffers   1.535    1.442    -0.093   1.757    1.795    +0.039
other buffers    0.277    0.283    +0.006   0.362    0.389    +0.026
logic            0.901    0.895    -0.006   1.241    1.262    +0.021
===============  =======  =======  =======  =======  =======  =======

The tree has more buffers (743 against 324 at 850 MHz) because the smaller gates get buffers behind them,
and still draws 0.74 mW less. Hold repair added 1,446 buffers at 850 MHz and 1,832 at 1 GHz, which switch with
the data and cost 0.02 mW at most. At 1 GHz the power recovery resized no cell: its table shows seven endpoints
under the 40 ps that it keeps (the worst 29.5 ps, at the enable of flow 74's gate), and it ended without
giving slack back. The 1 GHz grade met its target by the gates alone.

The flow's own setup slack fell from +50.6 ps to +27.7 ps at 850 MHz and from +47.4 ps to +28.8 ps at 1 GHz.
The worst paths are the take loop (``u_sched.entries[0]`` to the insert register through the flow queue's
candidate lookup), whose count and next-rank flops now launch behind the flow gates, and at 1 GHz the flow
gates' enables. Sign-off's slack check on the 850 MHz layout (``make signoff-quick``) read +46.7 ps setup at SS
and +9.1 ps hold at FF, against the 30 ps that the release keeps.

The registers' form for sign-off
--------------------------------

Sign-off's rtl check on attempt 2's 850 MHz layout stopped with an error: its RTL reader took ``head``,
``count`` and ``stored_rank``, each written per flow on 128 gated clocks, for memories, and its memory mapper
leaves a memory with write ports on several clocks unmapped (``Not mapping memory \u_flowq.head ... write
clock 2 is incompatible with other clocks``). Commit 39b1a88 holds each flow's head, count and next rank in
registers of the flow's own generate block, read through the same arrays; the logic is attempt 2's. The bench
passed every run, and the reader's script maps every memory on it. The whole flow from synthesis gave, with the
same idle-ratio run:

=============================  ==============  ==============
release 2.2 RTL (39b1a88)      850 MHz         1 GHz
=============================  ==============  ==============
full load at TT                9.280 mW        11.251 mW
cut from release 2.1           18.3%           18.1%
at SS                          7.982 mW        9.873 mW
idle at TT, ratio              0.643 mW, 6.9%  0.791 mW, 7.0%
flow's setup, hold             +38.3, +9.5 ps  +38.5, +9.7 ps
=============================  ==============  ==============

The placement moved with the register names. The recovery resized 4,871 cells at 850 MHz (2,104 down, 2,536
to a higher threshold voltage) and 4,346 at 1 GHz (2,281 down, 1,828), where attempt 2 had resized none, so the
1 GHz grade's SLVT share fell to 11.6% from 17.7%.

Attempt 3: the clock tree
-------------------------

The first closing run of these layouts (a clean clone of ec06a9e) gave ``SIGNOFF PASS pifo_sched-850: 28
passed``, but the own clock report failed on skew at SS: 40.4 ps at 850 MHz (latest
``u_flowq.in_head[99]``) and 43.5 ps at 1 GHz (latest ``u_flowq.g_flow[99].flow_count[1]``), against 40 ps.
The late arrivals by unit showed why. The flow queue's domain arrives 10 to 15 ps after the others at the
median and spreads over 30 ps by itself (256 to 288 ps at 1 GHz), where ``u_head`` and ``u_elig`` start at
245 to 250 ps. Without the ``DC`` masters, the builder puts a buffer level behind many flow gates, whose ten
flops lie apart. The builder's own report agreed (``The tree of clk has a skew of 23.5 ps, and routing may add
25.9 ps``).

Each change below was a whole flow of both grades, or of the 1 GHz grade, judged by the own clock report:

==========================================  ============  ============  ==================================
change                                      skew at SS    insertion     result
==========================================  ============  ============  ==================================
``-max_skew`` 30 and 25 ps                  34.4, 43.2    313, 310      no effect on the tree's 17 ps;
                                                                        insertion over 300 ps
``-may_skew 0``, ``-useful_skew 0``         40.4, 43.5                  the same layouts: nothing is spent
                                                                        on purpose
``DC`` gates allowed                        35.6, 35.7    270, 274      slew 63.8 ps at a macro feed
                                                                        (60), 54.0 ps at a flow gate (53)
the same, ``-load_ratio 0.5``               35.6, 35.7                  the same layouts
``DC`` gates, slew aim 80% of the limit,    35.7, 31.0    270.8, 277.8  slew 58.6 and 52.3 ps: every
feeds 20 ps under it (commit 6f199a5)                                   target met
==========================================  ============  ============  ==================================

The ``DC`` gates cost power, so the cut fell (idle-ratio runs on the last layouts):

=============================  ==============  ==============
6f199a5                        850 MHz         1 GHz
=============================  ==============  ==============
full load at TT                9.640 mW        11.215 mW
cut from release 2.1           15.2%           18.4%
target                         9.65 mW         11.68 mW
at SS                          8.330 mW        9.871 mW
idle at TT, ratio              0.632 mW, 6.6%  0.830 mW, 7.4%
flow's setup, hold             +45.1, +9.7 ps  +38.0, +8.3 ps
=============================  ==============  ==============

At 850 MHz the clock tree drew 0.13 mW and the new gates 0.08 mW more than with the ban, and the logic 0.09 mW
more. The 850 MHz grade meets its target by 0.01 mW. These layouts are the release's; run 028 gives their
sign-off.

Not tried: a tree built to lower slew targets with fewer buffers, and scan chains stitched by clock branch.
The target was met without them, and the hold buffers that the tree's skew adds cost under 1% of the figure.
