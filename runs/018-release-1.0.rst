018: closing run and release 1.0
================================

Commit bf6a5f6 was cloned into an empty folder with an empty build folder, and these ran in turn:
``make signoff RECORD=1``, ``make views``, ``make worst-paths``, ``make picture``, and then
``signoff run signoff/pifo_sched.toml --release --out build/signoff/release -j 8``.

- ``make signoff RECORD=1``, 41 minutes, then every own check passed::

      SIGNOFF PASS pifo_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``make views``, 43 s: ``PASS check_views: 0 failed``.
- ``make worst-paths``, 7 s: the five worst setup paths at SS and hold paths at FF, below.
- ``signoff run ... --release``, 36 minutes, with the release bars set::

      SIGNOFF PASS pifo_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recording run wrote ``runs/signoff.csv`` from its figures, and the release run's record check then
passed against them (``report.json``: verdict PASS, release true, nothing left out). The whole flow,
synthesis to GDS, took about 5 minutes of the recording run on 8 threads.

.. image:: 018-layout.png

Figures
-------

==================================  ==================================================
Figure                              Closing run (bf6a5f6)
==================================  ==================================================
Setup slack, func at SS             +99.1 ps
Hold slack, worst (func, FF)        +1.6 ps, into a register file's write data
Setup slack, shift at SS            +897 ps
Throughput, workload                850.3 Mpps enqueue and dequeue, latency 4 cycles
One flow, eight credits             680.4 Mpps
Cells                               46,304 after synthesis, 55,195 placed
Die, utilization                    177.12 x 110.70 um (19,607 um2), 55.5% routed
Clock slew, worst (own report)      50.4 ps at SS, 40.3 at TT, 39.1 at FF (limit 60)
``clk`` skew / insertion (SS)       37.8 ps / 266.0 ps (targets 40 and 300)
Static drop, VDD / VSS              1.30% / 1.45%
Power on the workload (TT)          69.0 mW, 61.9 mW of it in the macros
Census                              every master approved, SLVT 5.1%
Idle ratio, TT / SS                 7.2% / 12.3%
Coverage                            100% lines, 99.7% branches
Mutants                             96.7% all, 80% control
Wire, vias                          372 mm, 600,372
==================================  ==================================================

The own checks of the recording run, after sign-off (the random-start runs continue for seeds 2 and 3)::

    utilization: 55.5% (cells, taps and macros), floorplan target 52%, +3.5 points
    PASS clock_report: 12 of 12 clock figures within the targets of flow/settings.tcl
    PASS clock_report: 12 of 12 clock trees read in full and within the slew limit of their SDC
    PASS census: SLVT 2828 of 55195 logic instances, 5.1% (at most 25%)
    PASS census: every master is approved or a macro (fakeregfile_128x64)
    PASS idle_ratio: standard cells draw 7.2% of their full-load power when idle at TT (at most 15%), 12.3% at SS
    PASS scan_flush: every chain gives its pattern back after exactly its length
    random start: seed 1, both first, passed
    random start: seed 1, core first, passed
    random start: seed 1, fab first, passed

Worst paths
-----------

From ``make worst-paths``, on sign-off's own extraction, functional mode (slack in ps):

.. code-block:: text

   setup at SS: slack, start point, end point, units
   99.1 u_sched.insert[5]$_DFFE_PP_/QN u_sched.insert[17]$_DFFE_PP_/D u_sched
   99.1 u_rank.s3_select[4]$_DFF_P_/QN u_rank.s4_finish[40]$_DFF_P_/D u_rank
   99.5 u_sched.insert[5]$_DFFE_PP_/QN u_sched.level_count[5][7]$_SDFF_PP0_/D u_sched
   102.0 u_sched.insert[5]$_DFFE_PP_/QN u_sched.insert[11]$_DFFE_PP_/D u_sched
   102.3 u_rank.s3_select[4]$_DFF_P_/QN u_rank.s4_finish[46]$_DFF_P_/D u_rank
   hold at FF: slack, start point, end point, units
   1.5 u_rank.s4_desc[13]$_DFF_P_/QN u_flowq.u_desc_mem_1.u_macro/wdata_in[13] u_rank,u_flowq
   5.5 u_rank.s4_desc[13]$_DFF_P_/QN u_flowq.u_desc_mem_6.u_macro/wdata_in[13] u_rank,u_flowq
   6.4 u_rank.s4_desc[13]$_DFF_P_/QN u_flowq.u_desc_mem_2.u_macro/wdata_in[13] u_rank,u_flowq
   6.5 u_rank.s4_desc[13]$_DFF_P_/QN u_flowq.u_desc_mem_7.u_macro/wdata_in[13] u_rank,u_flowq
   9.4 u_flowq.stored_rank[111][3]$_DFFE_PP_/QN u_flowq.stored_rank[110][7]$_DFFE_PP_/SI u_flowq

The clock is limited by two loops. The insert register of ``u_sched`` is reloaded at every edge from the take
decision, and its next rank and the sorter's shift selects come through the compare of ``ins`` with entry 0;
and the SFQ finish tag of ``u_rank`` adds the scaled length to the last finish in one stage (``s3_select``
to ``s4_finish``). Both have about 100 ps left of the 1,176 ps period. For a faster grade we would first
precompute the insert register's two next values (taken and not taken) so that the take decision only
selects, then split the finish-tag addition over s3 and s4 with a carry-save form, and only then spend more
of the SLVT share (5.1% of the 25% allowed). The four worst hold paths end on the register files' write
data, whose hold time comes from the typical-only view with a 10% derate, so they are estimates.

Not checked
-----------

- The deck ran on 44 of the die's 216 windows, as sign-off draws them.
- The register file has no layout and only a typical view: its timing at SS and FF, the hold margin into
  it, its power and the drop near it are estimates.
- Control mutants: 16 of 20 caught. The survivors 91, 92 and 105 keep a clock gate or the AHB slave's idle
  flag on, which changes power only; 109 lets a data register of the head stage load during reset, behind
  a valid bit that the reset clears. No port can show any of them, and the bench was not changed for them.
