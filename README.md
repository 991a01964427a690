# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 60,000 instances and
ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL: 850 MHz
and 1 GHz.

![layout of the 850 MHz grade in release 2.2 and 2.3, the 40 spare groups in magenta](runs/028-layout-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with its
sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run that
decided something.

## Status: release 2.3, release 2.2's open items closed on its layouts

Release 2.3 is commit 2bea936; the later commits add three entries to the bounded check (which runs at a release,
not in sign-off or CI), its records, documents and this README, and change nothing that the build, sign-off or CI
reads. It changes no RTL, constraint, flow script or setting: both grades' final DEFs
are release 2.2's byte for byte (md5 ba7be05b at 850 MHz, eb6a2bc0 at 1 GHz), with release 2.1's function,
register map and `ID` (0x5046_0102). It closes what release 2.2 left open in its own verification and records
(runs/030 is the record):

- The release RTL is proved equal to release 2.1's RTL at both grades (`make equiv-previous`): the synthesized
  netlist is proved equal to the release RTL (1,968 of 1,968 points), a copy of it gets release 2.1's names for
  the 2,944 registers that moved into the flows' generate blocks, by a renaming checked to be one to one and to
  leave every connection as it was, and the copy is proved equal to release 2.1's RTL (1,569 of 1,569 points:
  every output and every macro pin in every cycle). The checker pairs registers by name, which is why release
  2.2's attempt ended with no answer (review rows P-15 and S-1). Both bad cases, release 1.3's RTL and a copy of
  the release RTL with flow 5's count changed, end in a found difference at both grades.
- `make equiv-mutants` and `make equiv-bounded` ran on release 2.2's netlists at both grades: the checker finds
  29 of the 37 tied pins at each grade and ends 8 with no answer; the bounded check, given three new entries, decides 7 of those 8 as found
  differences. `u_head.head_refusals[0]` is decided by neither and stays a listed miss (below).
- `eco/` holds ECO scripts only; `make METAL=1 ... finish` in an empty build folder makes the patched copy and
  its description itself, and did so once from a patch kept outside the repository (7 spare gates, 0 routing
  violations, 4.5 minutes at 850 MHz).
- The broken tables of runs 021, 027 and 028 are mended, and `make check-docs` (in CI) parses every .rst of doc/,
  runs/ and tools/ and fails on any warning, error or two table rows joined; its bad cases fail it.
- `make rebuild-2.x` builds releases 2.0, 2.1 and 2.2 from their commits and held all six final DEFs to the
  released sums in `releases/released.md5`.
- CI: `.ci/run` passed on a clean clone of 017b4d6 with an empty HOME in 1,164 s (19 minutes) with nothing
  else running on the machine, under the aim of about 20 minutes, so no step was shortened (938dc57 had taken
  1,144 s at the last landing); release 2.3 adds the document check and the renaming's bad cases.

**Signed off**: from a clean clone of 2bea936 with an empty build folder, `make signoff RECORD=1` gave `SIGNOFF
PASS pifo_sched-850: 28 passed` and `make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS pifo_sched-1000: 28
passed`, each with every own check passing and the own equivalence of the final netlist with the RTL (1,968 of
1,968 points); then, one at a time on the lock, `signoff run signoff/pifo_sched.toml -D grade=850 --release` gave
`SIGNOFF PASS pifo_sched-850: 29 passed` and `-D grade=1000 --release` gave `SIGNOFF PASS pifo_sched-1000: 29
passed`. The recorded figures did not move: runs/signoff.csv is unchanged. The figures below come from these runs
and equal release 2.2's (runs/028).

### Release 2.2's change: standard-cell power cut on release 2.0's outline

Release 2.2 (commit b210e0b) cut the standard cells' power at full load by 15.2% at 850 MHz and 18.4% at 1 GHz,
on release 2.0's outline, pins and macro places. The RTL puts 133 clock gates below the root gates on register
groups that synthesis left clocked on every edge though they seldom load: each flow's ring state, next rank and
flags in the flow queue (128 gates), the drop, raise and overflow counters, and the core end's held access and
response (doc/specification.rst, Clocks, resets and gating). Each enable is the union of every condition under
which a register behind it can change, forced open by the core reset. The post-route stage gives data paths'
slack back as smaller cells and higher threshold voltages, with the clock network, registers and hold cells
held, and the tree builder aims its slew at 80% of the grade's limit. runs/026 is the breakdown of release 2.1
that chose these levers, runs/027 the three attempts, runs/028 its closing runs.

| standard cells, TT, workload window of 3,001 cycles | release 2.1, 850 MHz | release 2.2, 850 MHz | release 2.1, 1 GHz | release 2.2, 1 GHz |
|---|---|---|---|---|
| full load (target: 9.65 mW and 11.68 mW) | 11.363 mW | 9.640 mW (-15.2%) | 13.742 mW | 11.215 mW (-18.4%) |
| full load at SS | 9.634 mW | 8.330 mW | 11.884 mW | 9.871 mW |
| idle, and idle over full load (at most 15%) | 0.809 mW, 7.1% | 0.632 mW, 6.6% | 1.013 mW, 7.4% | 0.830 mW, 7.4% |
| registers | 4.245 mW | 2.854 mW | 4.969 mW | 3.336 mW |
| clock tree buffers | 3.588 mW | 3.168 mW | 4.464 mW | 3.571 mW |
| clock gates (synthesis, root, new) | 0.697 mW | 0.720 mW | 0.787 mW | 0.761 mW |
| other cells | 2.833 mW | 2.897 mW | 3.522 mW | 3.547 mW |

The figures are the own idle-ratio check's (run 030's closing runs read the same), on the final netlist at the
grade's period with the final parasitics, and by class from the power breakdown of the same runs (runs/027, on layouts byte-identical to the closing
runs'). No enable of a new gate depends on how full the sorters are, so the target figure is the run with every
enable working. The 850 MHz grade meets its target by 0.01 mW: the `DC` clock gates that keep skew within 40 ps
cost 0.36 mW there (runs/027, attempt 3; review row P-12).

Release 2.3's closing runs (above) read these targets on the same layouts:

| target | specification | 850 MHz | 1 GHz |
|---|---|---|---|
| outline | 1.6:1, die at most 15,800 um2 (goal) | 158.976 x 99.36 um, 15,796 um2 | the same |
| utilization | 65% at the floorplan (release 2.0's netlists) | 65.8% (71.5% routed) | 66.5% (72.5% routed) |
| core clock | 1,176 ps / 1,000 ps | setup +65.25 ps at SS, 5% OCV (release 2.1: +65.3 ps) | +50.1 ps (+62.9 ps) |
| hold | SS and FF, both modes | +9.6 ps (FF) | +8.0 ps (FF) |
| hold into the macros | 10 ps at FF, both modes | +26.2 ps | +29.7 ps |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | at most 5 cycles | 4 | 4 |
| instances | about 50,000 | 59,488 placed, 48,778 after synthesis | 61,168 placed, 49,245 after synthesis |
| wire length | | 371,804 um | 402,830 um |
| clock slew at every tree pin | 60 ps / 53 ps | 58.6 ps (SS) | 52.3 ps (SS) |
| clock skew, insertion | 40 ps, 300 ps | 35.7 ps, 270.8 ps (SS) | 31.0 ps, 277.8 ps (SS) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 6.0% | every master approved, SLVT 12.7% |
| standard-cell power at full load, TT | 9.65 mW / 11.68 mW | 9.640 mW | 11.215 mW |
| idle power over full load | at most 15% at TT | 6.6% (12.9% at SS) | 7.4% (14.7% at SS) |
| static IR drop | 3% / 2.55% per rail | 1.27% VSS, 1.09% VDD | 1.40% VSS, 1.20% VDD |
| DRC, LVS, routing, antennas | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |
| spare groups | 40 | 40 of 40 | 40 of 40 |

Verification of release 2.2's change:

- Equivalence: release 2.3's `make equiv-previous` proves the release RTL equal to release 2.1's RTL at every
  output and every macro pin in every cycle at both grades, through the synthesized netlist and its copy with
  release 2.1's register names (above; runs/030). Release 2.2 itself had proved only commit 353ec68's RTL, before
  the registers moved into the generate blocks. The own equivalence of each final netlist with the release RTL,
  in `make signoff`, proves 1,968 of 1,968 points, and sign-off's rtl check passes.
- Gate pulses: `make own-gate-pulses` runs the workload, registers and review runs under a probe that holds each
  of the 133 gates to the edges on which its specified enable holds, at RTL and on the synthesized and final
  netlists; the flow gates open on 4.0% of the root clock's edges at full load. Its bad cases (a flow gate held
  open, a counter's gate held shut, in copies of the final netlist) fail it. Every gate held open is a hand-made
  mutant that the check kills, and held shut one that the bench kills.
- Hand-made mutants: 45 of 45 killed (`make hand-mutants`, CI), among them copies of sign-off's four survivors of
  release 2.2's sample, killed by the design's own assertions, the gate pulse check and the idle clock-gate
  check.
- Releases 2.0, 2.1 and 2.2 rebuild from their commits with their final DEFs at the released md5 sums (`make
  rebuild-2.x` at both grades in release 2.3: b54c930e and aa6fc3d5 for 2.0 and 2.1, ba7be05b and eb6a2bc0 for
  2.2, six of six).

Sign-off's mutants of release 2.2's RTL that its bench does not kill (0, 14, 22 and 26 of 30 at both grades,
86.7%; control 80% at both grades in release 2.3's recording runs, where release 2.2's 850 MHz run read 85%),
and why: 0 and 26 change `in_elig` of one flow or of all, which only the design's
own assertions see; 22 drops one term of flow 73's gate enable, which changes power only; 14 holds a descriptor
macro's read enable on, power only. Hand-made copies of all four are killed by the design's assertions, the gate
pulse check and the idle clock-gate check. Control survivors 91, 92, 106 and 110 are the kinds that release 2.1
explained (power only, an AHB-Lite protocol violation, a reset that no output shows).

What is closed: the standard-cell power targets of both grades, with every other target of release 2.0 held on
its outline, pins and macro places; review rows P-1 to P-15 and S-1 to S-5; the equivalence of the release RTL
with release 2.1's RTL; the equivalence mutants and the bounded check on release 2.2's netlists but one entry; the gate pulse check with its bad cases and mutants; the document check;
releases 2.0, 2.1 and 2.2 rebuilt from their commits.

What is open or rests on estimates:

- The 850 MHz grade meets its power target by 0.01 mW (9.640 against 9.65 mW). The `DC` clock gates that keep
  skew within 40 ps cost it 0.36 mW; the flow gates' flow numbers are not qualified by valid bits, so a flow
  whose number stays in an idle register keeps its gate open (runs/027, review rows P-10 and P-12).
- The levers that the plan ranked below the gates were taken only in part: the tree was not rebuilt with fewer
  buffers, and scan chains were not stitched again by clock branch (hold buffers 4,350 and 4,115, against 2,726
  and 2,508 in release 2.1, drawing 0.16 and 0.17 mW); no bus into the macros is held.
- `u_head.head_refusals[0]` tied to 1 (the head stage's refusal counter never reaches the count that holds a
  take) is decided neither by the equivalence check, which ends with no answer on release 2.2's netlists where it
  had found release 2.1's, nor by the bounded check, whose fill runs make no seven refused head reads in a row:
  `make equiv-mutants` fails on it and on the seven that the bounded check decides, as listed in
  tests/equiv/mutants.txt (runs/030, review row S-6).
- The metal-only ECO targets have had no whole sign-off on the released layouts: runs/029 signed off a
  demonstration on the layouts of commit 39b1a88 at 1 GHz only (29 passed; `record` failed against release 1.3's
  rows), and run 030 took the same patch through `finish` at 850 MHz on the released layout, with no sign-off run.
- The gate pulse check runs from a random known start, so it does not see unknown values through the gates; the
  four-state checks do.
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (220 of 32,391 at 850 MHz, 253 at 1
  GHz); the own equivalence proves every output and macro pin but does not pair registers one to one.
- Sign-off's DRC runs the deck on 36 of the die's 160 windows of each layout, which it draws; the router's own
  check of the whole routing stands for the rest.
- The register-file figures are estimates: the kit gives the macros a typical timing view only, no power
  characterization and no layout (doc/integration.rst, Estimates).
- From release 2.1: the random runs write a read-only register after a core reset only when the seed resets the
  core, and some bounds are loose (runs/025); no synchronizer MTBF; hold repair keeps no setup margin; plain
  OpenSTA reads more slack on the views' `clk` outputs than the team's timer.

Earlier releases: release 2.2 is commit b210e0b (runs/028), with the layouts of release 2.3; release 2.1 is
commit 83ec8fd (runs/025) and release 2.0 commit 0960c3f (runs/024), with the same layouts as each other; `make
rebuild-2.x` (and `GRADE=1000`) builds the three commits in worktrees under `build/releases` and holds their final
DEFs to the released md5 sums in `releases/released.md5` (six of six matched for release 2.3). Release 1.3 is commit 3df3b0b, release 1.2 commit 97cbcab, release 1.1 commit fd53c12 and release 1.0
commit a318ca6; `make rebuild-1.x` checks out 3df3b0b in a worktree, builds releases 1.1, 1.2 (`ECO=1`) and 1.3
(`METAL=1`) there and holds their final DEFs to the same file; their sign-off stands in runs/020 to runs/022. A
sign-off run in an earlier release's worktree compares the bench and model locked at that commit's time, so its
lock item fails (review row O-1). `make finish` at a318ca6 rebuilds release 1.0's layout; its sign-off stands in
runs/018.

## Running

The test command, which CI runs:

    make ci

It runs the document check (every .rst of doc/, runs/ and tools/ parsed with docutils, with its two bad cases)
and the register renaming's bad cases, sign-off's function checks of the sources (lock, design, bench and
coverage at both grades' periods, mutants at the 850 MHz grade's), the 45 hand-made mutants (`make hand-mutants`: the logic that releases 1.2 and
1.3 added, the refused writes of the random runs, the idle clock gates, the gates below the root gates and copies
of sign-off's survivors), the idle clock-gate check and the gate pulse check at RTL for both grades, beside the
flow of the 850 MHz grade with the floorplan check and its bad cases (outline, die-area goal, 65%, spare grid, a
turned macro, a taller die, a moved spare group), the early sign-off of the placed layout, the hand-off views
with their check and its bad case, the resets from random start states, the bench at the 1 GHz grade's period and
at periods at which the core and fabric clocks drift, for both grades, and equivalence of the placed netlist with
the RTL. `.ci/run` passed on a clean clone of 017b4d6 with an empty HOME in 1,164 s with nothing else running;
the commits after it change records and this README only.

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
equiv-previous` (the release RTL against release 2.1's RTL, through the synthesized netlist and its copy with
release 2.1's register names) and `make equiv-previous-bad` (the same against release 1.3's RTL and against the
release RTL with one flow's count changed, each of which must end in a found difference), `make check-docs` and
`make rename-bad`, `make power-breakdown` (where the standard cells' power goes, from the
idle ratio's dumps), `make own-gate-pulses`, `make groute` and `make congestion`, `make compare OLD=folder`,
`make equiv-mutants` (`EQUIV_MUTANTS_JOBS` checks at once), `make equiv-bounded` and `make equiv-bounded-bad`, `make pin-table`, `make own-bad-cases`
(each own check failing on a bad input), `make rebuild-2.x` and `make rebuild-1.x`, and a metal-only ECO on the
release layout: `make METAL=1 METAL_PATCH=eco/NAME.patch METAL_FRAGMENT=eco/NAME.fragment METAL_REGISTERS='cells'
finish` (then `signoff`, `metal-record`), with the spare binding, held-wiring route and splice of release 1.3
(runs/029 ran it with a demonstration patch, held in commit 938dc57; run 030 ran it again from a patch kept outside
the repository).

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the layout into `build/GRADE/views`:
`pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`,
`pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them
(`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the final stage's
slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. The views of
one grade belong to its layout only, and each corner's Liberty is written in a session of its own. For release
2.2 the views of both layouts were written again and checked on layouts byte-identical to the closing runs'
(`PASS check_views: 0 failed` for each, 232 of 232 ports with a budget timed in plain OpenSTA).
doc/integration.rst describes the views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, KLayout, Python
3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7 platform of
OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
