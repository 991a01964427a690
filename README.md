# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 55,000 instances
and ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL:
850 MHz and 1 GHz.

![layout of the 850 MHz grade (release 2.0's layout, which release 2.1 keeps), the 40 spare groups in magenta](runs/024-layout-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 2.1, release 2.0's layouts with the verification holes closed

Release 2.1 is commit 83ec8fd (this README's later commit only names it). It changes the testbench, the
tests, the equivalence scripts and the documents; the RTL, constraints, flow and settings are release 2.0's
(commit 0960c3f), so both grades' final DEFs are byte-identical to release 2.0's (md5 b54c930e at 850 MHz,
aa6fc3d5 at 1 GHz, rebuilt from a clean clone) and `ID` stays 0x5046_0102. The layouts are release 2.0's:
both ECOs folded into the sources, both grades on a 1.6:1 outline at 65% utilization, 158.976 x 99.36 um
(15,796 um2), with 40 spare groups for metal-only ECOs (doc/specification.rst, Floorplan; runs/023 and
runs/024).

- Testbench: the random runs write every read-only register at random times under traffic (4 to 8 writes of
  each of the nine addresses a run) and in the first cycle after each core and fabric reset, and check the
  ERROR response, its time from the address phase (doc/interface.rst, Registers), that the register reads as
  though the write had not been made, and that no enqueue cycle is lost. Twelve hand-made mutants of the
  refusal each fail a named random run.
- Idle clock gates: `make own-idle-gating` runs the bench's idle run under a probe of the six root clock
  gates and the ten macros' enables at RTL and on the synthesized and final netlists, against the idle
  behaviour that the specification now states (Clocks, resets and gating): in 3,000 idle cycles the gates of
  `u_rank` and `u_deq` stay shut, the other four open only for the scrubber's three slots (18 edges each),
  and no macro but the shaper's is read or written. It kills sign-off's power-only mutants 13, 91 and 105,
  copied as hand-made mutants; it is an own check of `make signoff`, and CI runs it at RTL for both grades.
- Equivalence: `make equiv-mutants` ran at 1 GHz for the first time (33 of 37 tied pins caught, the same four
  with no answer as at 850 MHz), and those four are decided at both grades by `make equiv-bounded`, a bounded
  check from reset whose traces are replayed in the simulator: each differs at a macro pin, the level counters
  at cycle 153 of a 170-cycle bound, the eligibility entry at cycle 891 of 920 (runs/025 gives the chain of
  events that sets each depth). On the netlist with no pin tied the check finds nothing and fails, as it must.

**Signed off**: from a clean clone of da1d905 with an empty build folder (its bench, tests, own checks and
sign-off configuration are those of 83ec8fd; the commits between add the bounded check's make targets,
documents and records), `make signoff RECORD=1` gave `SIGNOFF PASS pifo_sched-850: 28 passed`,
`make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS pifo_sched-1000: 28 passed`, and the release runs
(`signoff run signoff/pifo_sched.toml -D grade=850 --release` and `-D grade=1000 --release`) gave
`SIGNOFF PASS pifo_sched-850: 29 passed` and `SIGNOFF PASS pifo_sched-1000: 29 passed`. Each `make signoff`
also ran every own check, the idle clock-gate check among them, and the own equivalence (pass). runs/025 is
the record; the figures below come from those runs.

| target | specification | 850 MHz | 1 GHz |
|---|---|---|---|
| outline | 1.6:1, die at most 15,800 um2 (goal) | 158.976 x 99.36 um, 15,796 um2 | the same |
| utilization | 65% at the floorplan | 65.0% (69.2% routed) | 65.8% (70.5% routed) |
| core clock | 1,176 ps / 1,000 ps | setup +65.3 ps at SS, 5% OCV | +62.9 ps |
| hold | SS and FF, both modes | +8.0 ps (FF) | +8.8 ps (FF) |
| hold into the macros | 10 ps at FF, both modes | +23.0 ps | +27.4 ps |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | at most 5 cycles | 4 | 4 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps | 800.1 Mpps |
| instances | about 50,000 | 55,274 placed, 46,821 after synthesis | 57,508 placed, 48,241 after synthesis |
| wire length | | 352,562 um | 354,773 um |
| clock slew at every tree pin | 60 ps / 53 ps | 52.1 ps (SS) | 47.5 ps (SS) |
| clock skew, insertion | 40 ps, 300 ps | 33.4 ps, 272.2 ps (SS) | 27.7 ps, 269.4 ps (SS) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.0% | every master approved, SLVT 13.8% |
| idle power over full load | at most 15% at TT | 7.1% (11.7% at SS) | 7.4% (13.2% at SS) |
| static IR drop | 3% / 2.55% per rail | 1.27% VSS, 1.09% VDD | 1.40% VSS, 1.20% VDD |
| DRC, LVS, routing, antennas | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |

The layout figures are release 2.0's to the last digit (same layouts; release 1.3's stand in runs/024). The
2.55% bar of the 1 GHz grade is a goal on sign-off's `ir_drop_pct`, as before. Verification, release 2.1
against release 2.0:

| check | release 2.1, 850 MHz | release 2.1, 1 GHz | release 2.0 (both grades) |
|---|---|---|---|
| coverage, lines and branches (90%) | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control (85% of 30, 70% of 20), recording run | 96.7%, 85% | 96.7%, 85% | 96.7%, 80% |
| the same, release run | 96.7%, 85% | 96.7%, 80% (109 survived, see below) | 96.7%, 85% |
| hand-made mutants, each failing its named test | 28 of 28 | 28 of 28 | 13 of 13 |
| refused writes in the random runs, recording run | 195 under traffic, 15 after resets | 160 under traffic, 11 after resets | none |
| idle clock-gate check, RTL and both netlists | pass, 18 edges on four gates, 0 on two | pass, the same | none |
| own equivalence, final netlist | 1,569 of 1,569 points | 1,569 of 1,569 points | 1,569 of 1,569 |
| tied pins decided (`equiv-mutants`, then `equiv-bounded`) | 33 + 4 of 37 (33 from run 024) | 33 + 4 of 37 | 33 of 37 (850 MHz only) |

Mutants that sign-off's bench does not kill, and why (runs/025 gives each):

- 13, 91 and 105 hold a macro's read enable or a root clock gate on. They change power only, which no port
  shows, and sign-off's bench sees only the ports; the idle clock-gate check kills all three, copied as
  hand-made mutants of the RTL, and a root gate held open in the final netlist.
- 92 makes the AHB slave take an address phase while its request waits, which only a master that drives
  `hready` high while this slave holds `hreadyout` low can start; AHB-Lite forbids it, so no specified
  behaviour shows it.
- 109 loses the reset of `u_head.h2_length`, which nothing reads but the H3 charge, whose valid bit the reset
  clears, so no output shows it. Sign-off replaces it when its proof of that ends within its CPU-time limit, and
  leaves it a survivor when the proof is stopped on a loaded machine, which is why its verdict varies between
  runs: it survived the 1 GHz release run, which ran beside CI and the equivalence runs (control share 80%,
  85% in the other three).

What is closed: the four items of release 2.0's open list that this release takes (mutants 13, 91, 105 killed
by an own check and 92 and 109 explained, the read-only writes of the random runs, the equivalence mutants at
both grades with every entry decided), review rows V-1 to V-4, and everything that release 2.0 closed, on the
same layouts.

What is open or rests on estimates:

- The four tied pins `u_sched.level_count[1][2]`, `[0][0]`, `[2][0]` and `u_elig.entry_data[12][35]` are
  still not decided by the equivalence check itself (no answer after 16 to 27 minutes each); the bounded check
  decides them. `make equiv-mutants` therefore fails as the list says it will. At 850 MHz the answers are run
  024's on the same netlist; it was not run again.
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (169 of 32,391 at 850 MHz, 290 at
  1 GHz); the own equivalence proves every output and macro pin but does not pair registers one to one.
- Sign-off's DRC runs the deck on 36 of the die's 160 windows of each layout, which it draws; the router's own
  check of the whole routing (0 violations) stands for the rest, which the deck did not check.
- The register-file figures are estimates: the kit gives the macros a typical timing view only, no power
  characterization and no layout (doc/integration.rst, Estimates).
- The random runs write a read-only register after a core reset only when the seed resets the core (one to
  four times a run in the recording runs); the under-traffic bound of 14 edges is loose against the 7 or 8
  measured, and a counter read under traffic can't show an error of one. The `LEVEL_EDF` write enable is not
  gated by `refused`, which is harmless while no `LEVEL_EDF` write is refused.
- No synchronizer MTBF (the kit gives no resolution time constant); hold repair keeps no setup margin;
  plain OpenSTA reads more slack on the views' `clk` outputs than the team's timer.
- The metal-ECO targets (`make METAL=1 ...`) have not run on release 2.0's layout: there is no patch yet.

Earlier releases: release 2.0 is commit 0960c3f (runs/024), release 1.3 commit 3df3b0b, release 1.2 commit
97cbcab, release 1.1 commit fd53c12 and release 1.0 commit a318ca6. `make rebuild-1.x` (and `GRADE=1000`)
checks out 3df3b0b in a worktree under `build/releases`, builds releases 1.1, 1.2 (`ECO=1`) and 1.3
(`METAL=1`) there and holds their final DEFs to `releases/released.md5`; their sign-off stands in runs/020 to
runs/022. A sign-off run in that worktree compares the bench and model locked at that commit's time, so its
lock item fails (review row O-1). `make finish` at a318ca6 rebuilds release 1.0's layout; its sign-off stands
in runs/018.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks of the sources (lock, design, bench and coverage at both grades' periods,
mutants at the 850 MHz grade's), the 28 hand-made mutants (`make hand-mutants`: the logic that releases 1.2 and
1.3 added, the refused writes of the random runs and the idle clock gates) and the idle clock-gate check at RTL
for both grades, beside the flow of the 850 MHz grade to placement with the floorplan check and its bad cases
(outline, die-area goal, 65%, spare grid, a turned macro, a taller die, a moved spare group), the early sign-off
of the placed layout, the hand-off views with their check and its bad case, the resets from random start states,
the bench at the 1 GHz grade's period and at periods at which the core and fabric clocks drift, for both grades,
and equivalence of the placed netlist with the RTL. `.ci/run` passed on a clean clone of 9816f35 with an empty
HOME in 18 minutes (1,050 s; runs/025); the commit after it only rewraps lines of documents.

`make signoff` builds the 850 MHz grade's layout from a clean checkout (synthesis, floorplan, supply grid,
placement with the spare grid, clock tree, global and detailed route, the ECO stage, finish, GDS), signs it
off (`signoff/pifo_sched.toml`), then runs the project's own checks on it (utilization with the floorplan
check, clock skew, insertion and slew, cell census with the spares, idle ratio, the idle clock-gate check at
RTL and on both netlists, hold into the macros, scan flush, resets from a random start), the own equivalence
of the final netlist with the RTL, and `make record` (the five worst paths each way and into each macro, the
worst slack of each class of endpoint, the picture); it fails unless sign-off exits 0 and all of these pass.
`make signoff GRADE=1000` does the same for the 1 GHz grade; `RELEASE=1` judges the run by the release bars
and `RECORD=1` writes its figures to runs/signoff.csv. Whole sign-off runs wait on a lock, so both grades can
be built at once. Other targets: `make groute` and `make congestion` (the trial's stages and congestion map),
`make compare OLD=folder` (an earlier release's layout beside this one, by class of endpoint),
`make equiv-mutants` (tied pins that the own equivalence must catch, about 2.5 hours), `make equiv-bounded`
(the bounded check of the tied pins that it leaves with no answer, about 25 minutes) and
`make equiv-bounded-bad` (the same check failing on the netlist with no pin tied), `make pin-table`,
`make own-bad-cases` (each own check failing on a bad input), and a metal-only ECO on release 2.0's layout:
`make METAL=1 METAL_PATCH=eco/NAME.patch METAL_FRAGMENT=eco/NAME.fragment METAL_REGISTERS='cells' finish`
(then `signoff`, `metal-record`), with the spare binding, held-wiring route and splice of release 1.3.

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the layout into
`build/GRADE/views`: `pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`,
`pifo_sched_FF.lib`, `pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and
then checks them (`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the
final stage's slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's
ports and supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets.
The views of one grade belong to its layout only, and each corner's Liberty is written in a session of its own.
For release 2.1 the views of both layouts were written again and checked on layouts byte-identical to the
closing runs' (`PASS check_views: 0 failed` for each, every port with a budget timed in plain OpenSTA, 232 of
232 in both modes; runs/025). doc/integration.rst describes the
views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
