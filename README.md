# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 60,000 instances and
ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL: 850 MHz
and 1 GHz.

![layout of the 850 MHz grade in release 2.4, the 40 spare groups in magenta](runs/031-layout-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with its
sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run that
decided something.

## Status: release 2.4, two RTL faults mended on a new layout of both grades

Release 2.4 is commit b5d8cb1; the later commits change no RTL, bench, constraint, flow script or setting, only
records, documents and this README. runs/031 is the record. It mends two faults of release 2.3's RTL,
at both grades and for any `N_FLOWS`, and builds both grades anew from the sources on release 2.0's outline,
macro places and pin edges. Registers and `ID` (0x5046_0102) are unchanged.

- A level with its `LEVEL_EDF` bit set, while empty, also followed `now / 16` at the edge at which a candidate of
  the level entered the insert register, held against the service tag from before that edge. The service tag
  could then jump back by about 4,100 units under the new tag, the level's tags came more than 4,096 apart, the
  sorter copied one entry and lost another, and a descriptor was delivered twice (or one never enqueued was
  delivered). The level no longer follows at such an edge (review row T-1).
- `enq_ready` and `deq_valid` were high in the cycle that ends at the first edge at which the core is in reset,
  so both ports transferred at that edge. They now clear from the reset synchronizer's output, and the core
  enters reset one edge later through one more flop: counting from the fall of `rst_n`, the ports transfer at the
  first three edges at most and the core is in reset from the fourth (it was the third). Leaving reset is as
  before. Stopping the ports after two edges with the core's entry kept at the third would need the
  synchronizer's first stage to drive more than its second stage, which sign-off's crossing rule for a reset
  forbids (review row T-2). `pifo_sched` asserts that no port transfers at an edge in reset.
- Tests in the bench: `review2` makes the service-tag jump (it fails on release 2.3's RTL with the flow queue's
  assertion, and with the assertions left out the scoreboard sees a descriptor twice); `resets` drops `rst_n` at
  twelve phases under full traffic both ways and checks the ports' edges, which are the same for release 2.3's
  RTL, so only the new assertion tells the two apart (it fires on release 2.3's RTL with the assertion added);
  `registers` clears the rates of flow 73 and two drawn flows while their heads wait in the eligibility sorter,
  and sweeps all 128 flows' flags after their heads leave. These kill sign-off's mutants 0, 22 and 26 (review
  row T-3).
- The interface and integration notes correct eleven statements (review row T-4), among them the reset edges and
  the `LEVEL_EDF` following as the mended RTL has them.
- The new layouts place the pins on the same edges and layers, but at new positions along them:
  doc/pins-850.csv and doc/pins-1000.csv are regenerated, and the abstract and views are new.

**Signed off**: from a clean clone of b5d8cb1 with an empty build folder, `make signoff RECORD=1` gave `SIGNOFF PASS
pifo_sched-850: 28 passed` and `make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS pifo_sched-1000: 28 passed`, each with every own check
passing and the own equivalence of the final netlist with the RTL (1,968 of 1,968 points); then, one at a time on
the lock, `signoff run signoff/pifo_sched.toml -D grade=850 --release` gave `SIGNOFF PASS pifo_sched-850: 29 passed` and `-D grade=1000
--release` gave `SIGNOFF PASS pifo_sched-1000: 29 passed` (mutants 96.7%, control 80%, record 22 of 22 at
each). Both recording runs wrote their figures to runs/signoff.csv. The figures below come from these runs.

| target | specification | 850 MHz (release 2.3) | 1 GHz (release 2.3) |
|---|---|---|---|
| outline | 1.6:1, die at most 15,800 um2 (goal) | 158.976 x 99.36 um, 15,796 um2 | the same |
| utilization | 65% at the floorplan | 70.6% routed (71.5%) | 72.2% routed (72.5%) |
| core clock | 1,176 ps / 1,000 ps | setup +53.8 ps at SS, 5% OCV (+65.25 ps) | +57.8 ps (+50.1 ps) |
| hold | SS and FF, both modes | +8.9 ps at FF (+9.6 ps) | +8.5 ps at FF (+8.0 ps) |
| hold into the macros | 10 ps at FF, both modes | +27.0 ps (+26.2 ps) | +28.3 ps (+29.7 ps) |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | at most 5 cycles | 4 | 4 |
| instances | about 50,000 | 58,204 placed, 48,171 after synthesis (59,488, 48,778) | 59,998 placed, 48,509 after synthesis (61,168, 49,245) |
| wire length | | 373,588 um (371,804 um) | 386,840 um (402,830 um) |
| clock slew at every tree pin | 60 ps / 53 ps | 49.1 ps at SS (58.6 ps) | 52.9 ps at SS (52.3 ps) |
| clock skew, insertion | 40 ps, 300 ps | 27.0 ps, 275.8 ps at SS (35.7, 270.8) | 36.8 ps, 299.2 ps at SS (31.0, 277.8) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 3.9% (6.0%) | every master approved, SLVT 15.1% (12.7%) |
| standard-cell power at full load, TT | 9.65 mW / 11.68 mW | 9.649 mW (9.640 mW) | 11.401 mW (11.215 mW) |
| idle power over full load | at most 15% at TT | 7.4%, 13.1% at SS (6.6%, 12.9%) | 7.7%, 15.3% at SS (7.4%, 14.7%) |
| static IR drop | 3% / 2.55% per rail | 1.27% VSS, 1.09% VDD | 1.40% VSS, 1.20% VDD |
| DRC, LVS, routing, antennas | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |
| spare groups | 40 | 40 of 40 | 40 of 40 |

The standard-cell power is the own idle-ratio check's, on the final netlist at the grade's period with the final
parasitics, over the workload window of 3,001 cycles. The 850 MHz grade meets its target by 0.001 mW.

Verification of the change:

- Sign-off's mutants: 29 of 30 caught at both grades (96.7%; release 2.3 read 86.7%) and 16 of 20 in control
  logic (80%). The one survivor of the 30, 14, holds descriptor macro 7's read enable on: the extra reads reach no
  output, so it changes power only, and the idle clock-gate check kills a copy of it. Control survivors 91 and 106
  hold the flow queue's busy term or its clock-gate enable on (power only; copies are caught by the idle
  clock-gate check), 92 lets the AHB slave take an address phase while its request to the core is open, which
  cannot happen while the slave holds `ahb_hreadyout` low as AHB-Lite has it, and 109 lets the head stage's
  length register load during a core reset, which no output shows, since it is read only behind its valid bit.
- Hand-made mutants: 49 of 49 killed (`make hand-mutants`, CI), among them copies of sign-off's mutants 0, 22 and
  26 caught by the `registers` run's own checks (26 at flow 90 by the design's assertion first).
- Equivalence: the own equivalence of each final netlist with the RTL proves 1,968 of 1,968 points, and
  sign-off's rtl check passes (161 of 32,394 compare points at 850 MHz and 176 at 1 GHz rest on random cycles).
- The gate pulse check passes at RTL and on both netlists of both grades, with the new reset register read from
  the netlists.

What is closed: both RTL faults, with their tests; sign-off's mutants 0, 22 and 26; the eleven statements of the
notes; every target of release 2.3 on the new layouts of both grades; review rows T-1 to T-6.

What is open or rests on estimates:

- The ports stop one edge after the synchronizer's output rises, so they can transfer at three edges after
  `rst_n` falls, not at two only; the core's entry into reset moved to the fourth edge instead (above). The
  bench cannot see the difference from release 2.3 at the ports; the design's assertion does.
- The `review2` case depends on the pipeline's latencies: a change of more than one edge would move the candidate
  out of the window and the test would pass without reaching it. The check that a cleared flag stays counted
  while the head waits covers flows 73, 96 and 31; the sweep covers every flow after the head has left.
- The 850 MHz grade meets its power target by 0.001 mW (9.649 against 9.65 mW), and at 1 GHz the clock tree's
  insertion (299.2 against 300 ps) and slew (52.9 against 53 ps) meet theirs by under 1 ps.
- `make equiv-mutants` on release 2.4's 850 MHz final netlist catches 29 of the 37 tied pins and ends the same 8
  as on release 2.2's with no answer (runs/031); it was not run at 1 GHz, and `make equiv-bounded`, which decided
  7 of the 8 on release 2.2's netlists (run 030, `u_head.head_refusals[0]` undecided by both), was not run on
  release 2.4's. `make equiv-previous` proves release 2.3's RTL equal to release 2.1's and runs at commit
  2bea936; release 2.4's RTL differs from both by the two mends.
- The metal-only ECO targets (eco/, `make METAL=1`) ran at commit 2bea936 on release 2.2's layouts (runs/029 and
  030) and have not run on release 2.4's; they have had no whole sign-off on a released layout.
- From release 2.2: the tree was not rebuilt with fewer buffers, scan chains were not stitched again by clock
  branch, and no bus into the macros is held; the flow gates' flow numbers are not qualified by valid bits.
- The gate pulse check runs from a random known start, so it does not see unknown values through the gates; the
  four-state checks do.
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (above); the own equivalence proves
  every output and macro pin but does not pair registers one to one.
- Sign-off's DRC runs the deck on 36 of the die's 160 windows of each layout, which it draws; the router's own
  check of the whole routing stands for the rest.
- The register-file figures are estimates: the kit gives the macros a typical timing view only, no power
  characterization and no layout (doc/integration.rst, Estimates).
- From release 2.1: the random runs write a read-only register after a core reset only when the seed resets the
  core, and some bounds are loose (runs/025); no synchronizer MTBF; hold repair keeps no setup margin; plain
  OpenSTA reads more slack on the views' `clk` outputs than the team's timer.

Earlier releases: release 2.3 is commit 2bea936 (runs/030) and release 2.2 commit b210e0b (runs/028), with the
same layouts; release 2.1 is commit 83ec8fd (runs/025) and release 2.0 commit 0960c3f (runs/024), with the same
layouts as each other; `make rebuild-2.x` (and `GRADE=1000`) builds releases 2.0 to 2.2 in worktrees under
`build/releases` and holds their final DEFs to the released md5 sums in `releases/released.md5` (six of six
matched in release 2.3; not run in release 2.4). Release 1.3 is commit 3df3b0b, release 1.2 commit 97cbcab,
release 1.1 commit fd53c12 and release 1.0 commit a318ca6; `make rebuild-1.x` checks out 3df3b0b in a worktree,
builds releases 1.1, 1.2 (`ECO=1`) and 1.3 (`METAL=1`) there and holds their final DEFs to the same file; their
sign-off stands in runs/020 to runs/022. A sign-off run in an earlier release's worktree compares the bench and
model locked at that commit's time, so its lock item fails (review row O-1). `make finish` at a318ca6 rebuilds
release 1.0's layout; its sign-off stands in runs/018. Release 2.2's power work is described in runs/026 to 028.

## Running

The test command, which CI runs:

    make ci

It runs the document check (every .rst of doc/, runs/ and tools/ parsed with docutils, with its two bad cases)
and the register renaming's bad cases, sign-off's function checks of the sources (lock, design, bench and
coverage at both grades' periods, mutants at the 850 MHz grade's), the 49 hand-made mutants (`make
hand-mutants`: the logic that releases 1.2 and 1.3 added, the refused writes of the random runs, the idle clock
gates, the gates below the root gates and copies of sign-off's mutants 0, 14, 22 and 26), the idle clock-gate check and the gate pulse check at RTL for both grades, beside the
flow of the 850 MHz grade with the floorplan check and its bad cases (outline, die-area goal, 65%, spare grid, a
turned macro, a taller die, a moved spare group), the early sign-off of the placed layout, the hand-off views
with their check and its bad case, the resets from random start states, the bench at the 1 GHz grade's period and
at periods at which the core and fabric clocks drift, for both grades, and equivalence of the placed netlist with
the RTL. `.ci/run` passed on a clean clone of 0b93865 (release 2.4 with its records) with an empty HOME in
1,123 s with nothing else running, under the aim of about 20 minutes; the commits after it change this README,
run 031's text and a comment of the hand-made mutant list (`make hand-mutants`: 49 of 49 after it).

`make signoff` builds the 850 MHz grade's layout from a clean checkout (synthesis, floorplan, supply grid,
placement with the spare grid, clock tree, global and detailed route, the post-route stage with its power
recovery, finish, GDS), signs it off (`signoff/pifo_sched.toml`), then runs the project's own checks on it
(utilization with the floorplan check, clock skew, insertion and slew, cell census with the spares, idle ratio,
the idle clock-gate check and the gate pulse check at RTL and on both netlists, hold into the macros, scan flush,
resets from a random start), the own equivalence of the final netlist with the RTL, and `make record` (the five
worst paths each way and into each macro, the worst slack of each class of endpoint, the picture); it fails
unless sign-off exits 0 and all of these pass. `make signoff GRADE=1000` does the same for the 1 GHz grade;
`RELEASE=1` judges the run by the release bars and `RECORD=1` writes its figures to runs/signoff.csv. Whole
sign-off runs wait on a lock (`SIGNOFF_LOCK`), because one takes up to 14 GB. Other targets: `make
equiv-previous` (release 2.3's RTL against release 2.1's RTL, through the synthesized netlist and its copy with
release 2.1's register names; it runs at commit 2bea936, since release 2.4's RTL differs from both) and `make
equiv-previous-bad` (the same against release 1.3's RTL and against the RTL with one flow's count changed, each
of which must end in a found difference), `make check-docs` and
`make rename-bad`, `make power-breakdown` (where the standard cells' power goes, from the
idle ratio's dumps), `make own-gate-pulses`, `make groute` and `make congestion`, `make compare OLD=folder`,
`make equiv-mutants` (`EQUIV_MUTANTS_JOBS` checks at once), `make equiv-bounded` and `make equiv-bounded-bad`, `make pin-table`, `make own-bad-cases`
(each own check failing on a bad input), `make rebuild-2.x` and `make rebuild-1.x`, and a metal-only ECO on the
release layout: `make METAL=1 METAL_PATCH=eco/NAME.patch METAL_FRAGMENT=eco/NAME.fragment METAL_REGISTERS='cells'
finish` (then `signoff`, `metal-record`), with the spare binding, held-wiring route and splice of release 1.3
(runs/029 ran it with a demonstration patch, held in commit 938dc57; run 030 ran it again at commit 2bea936, on
release 2.2's layouts, from a patch kept outside the repository; it has not run on release 2.4's layouts).

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the layout into `build/GRADE/views`:
`pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`,
`pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them
(`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the final stage's
slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. The views of
one grade belong to its layout only, and each corner's Liberty is written in a session of its own. For release
2.4 the views of both layouts were written and checked on layouts byte-identical to the closing runs' (`PASS
check_views: 0 failed` for each, 232 of 232 ports with a budget timed in plain OpenSTA).
doc/integration.rst describes the views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, KLayout, Python
3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7 platform of
OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
