# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 55,000 instances
and ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL:
850 MHz and 1 GHz.

![layout of the 850 MHz grade's release 2.0 layout, the 40 spare groups in magenta](runs/024-layout-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 2.0, both ECOs in the sources, both grades on a 15,796 um2 outline

Release 2.0 is commit 0960c3f (this README's later commit only names it). The sources now hold releases 1.2
and 1.3 (`QUEUED`, read-only writes refused, `ID` 0x5046_0102): `eco/queued.patch` and `eco/readonly.patch`
were applied as they were, in one commit (bf99b7c), and the bench and model are the locked ones byte for
byte. Both grades are built from them
with all layers new on a 1.6:1 outline at 65% utilization, 158.976 x 99.36 um (15,796 um2), a fifth smaller
than release 1.x's 19,607 um2. Function, register map and `ID` are release 1.3's, and software can't tell the
two outlines apart (doc/interface.rst, Revisions).

- Floorplan: the die is sized from the folded netlist as at the release 1.0 freeze (doc/specification.rst,
  Floorplan), the budget set on the rows that the macro row leaves (10,980 um2): placement density 0.80, fit
  cap 71%, no region over `u_sched`, channel kept at 6.372 um. The macro row keeps its order from the data
  flow; pins keep their edges, and their positions along an edge are in `doc/pins-850.csv` and
  `doc/pins-1000.csv`. The flow places 40 spare groups (400 gates and 40 ties) on a grid over the rows, for
  metal-only ECOs on release 2.0. Sign-off's feed points were taken again from this layout.
- Trial (runs/023): both grades placed and globally routed on the first floorplan, 1 GHz first: no overflow,
  the channels at most 86% in the congestion map, every class of path above +50 ps; the detailed route then
  ended with 0 violations. No second attempt was needed.

**Signed off**: from a clean clone of e3034f8 with an empty build folder (its flow, constraints, settings and
sign-off configuration are those of 0960c3f; the commits between change documents, records, the tied-pin list
of `make equiv-mutants` and a record script's column width), `make signoff RECORD=1` gave
`SIGNOFF PASS pifo_sched-850: 28 passed`, `make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS pifo_sched-1000: 28 passed`, and the release runs
(`signoff run signoff/pifo_sched.toml -D grade=850 --release` and `-D grade=1000 --release`) gave `SIGNOFF PASS pifo_sched-850: 29 passed`
and `SIGNOFF PASS pifo_sched-1000: 29 passed`. Each `make signoff` also ran every own check and the own equivalence (pass). runs/024 is the
record; the figures below come from those runs.

| target | specification | 850 MHz, release 2.0 | 850 MHz, release 1.3 | 1 GHz, release 2.0 | 1 GHz, release 1.3 |
|---|---|---|---|---|---|
| outline | 1.6:1, die at most 15,800 um2 (goal) | 158.976 x 99.36 um, 15,796 um2 | 177.12 x 110.7 um, 19,607 um2 | 15,796 um2 | 19,607 um2 |
| utilization | 65% at the floorplan | 65.0% (69.2% routed) | 51.8% (55.5% routed) | 65.8% (70.5% routed) | 52.7% (57.1% routed) |
| core clock | 1,176 ps / 1,000 ps | setup +65.3 ps at SS, 5% OCV | +68.4 ps | +62.9 ps | +50.2 ps |
| hold | SS and FF, both modes | +8.0 ps (FF) | +9.0 ps | +8.8 ps (FF) | +9.4 ps |
| hold into the macros | 10 ps at FF, both modes | +23.0 ps | +22.8 ps | +27.4 ps | +28.0 ps |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 850.3, 850.3 | 1,000.0 and 1,000.0 Mpps | 1,000.0, 1,000.0 |
| request to descriptor | at most 5 cycles | 4 | 4 | 4 | 4 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps | 680.4 | 800.1 Mpps | 800.1 |
| instances | about 50,000 | 55,274 placed, 46,821 after synthesis | 54,902 | 57,508 placed, 48,241 after synthesis | 58,410 |
| wire length | | 352,562 um | 372,372 um | 354,773 um | 397,049 um |
| clock slew at every tree pin | 60 ps / 53 ps | 52.1 ps (SS) | 47.8 ps | 47.5 ps (SS) | 48.6 ps |
| clock skew, insertion | 40 ps, 300 ps | 33.4 ps, 272.2 ps (SS) | 31.4, 259.1 | 27.7 ps, 269.4 ps (SS) | 34.6, 271.9 |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.0% | 4.6% | every master approved, SLVT 13.8% | 18.9% |
| idle power over full load | at most 15% at TT | 7.1% (11.7% at SS) | 7.2% | 7.4% (13.2% at SS) | 7.1% |
| static IR drop | 3% / 2.55% per rail | 1.27% VSS, 1.09% VDD | 1.45%, 1.30% | 1.40% VSS, 1.20% VDD | 1.60%, 1.43% |
| DRC, LVS, routing, antennas | clean | 0 judged markers, LVS and routing pass | clean | 0 judged markers, LVS and routing pass | clean |
| coverage | 90% lines and branches | 100% and 99.7% | 100%, 99.7% | 100% and 99.7% | 100%, 99.7% |
| mutants | 85% of 30, 70% of 20 | 96.7% and 85% (80% in the recording run) | 96.7%, 85% | 96.7% and 85% (80% in the recording run) | 96.7%, 85% |
| own equivalence | every output and macro pin | 1,569 of 1,569 points | 1,569 of 1,569 | 1,569 of 1,569 points | 1,569 of 1,569 |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 | 9 of 9 runs | 9 of 9 |

Sources: sign-off's reports of each closing run, the own checks that ran after it, and `make compare` (runs/024).
The 2.55% bar of the 1 GHz grade is a goal on sign-off's `ir_drop_pct`, as in release 1.x, since the locked
macro power is the 850 MHz figure. Release 1.3's figures are from runs/022.

What is closed: the fold (review row O-1: the lock item passes on the folded sources, and releases 1.1 to 1.3
are rebuilt from 3df3b0b by `make rebuild-1.x` with their final DEFs held to `releases/released.md5`: all six
equal, runs/024), both
grades on the 65% outline with every target of their grade (rows O-2, O-3, O-7), feed points and pin positions
taken again (O-4, O-5), pin edges as before (O-6), the channel judged in the channels (O-8), the 13 hand-made
mutants of both ECOs' logic re-based on the sources (`make hand-mutants`, in CI, each failing its named test),
and the own equivalence of each grade's final netlist with the folded RTL.

What is open or rests on estimates:

- `make equiv-mutants` on the 850 MHz release 2.0 netlist: 37 tied pins (28 from release 1.x's list and nine
  for groups of release 2.0's random points), 33 caught; `u_sched.level_count[1][2]`,
  `u_elig.entry_data[12][35]`, `u_sched.level_count[0][0]` and `u_sched.level_count[2][0]` ended with no
  answer after 20 to 27 minutes each, so the target fails as the list says it will (listed misses). It was not
  run on the 1 GHz netlist.
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (169 of 32,391 at 850 MHz, 290 at
  1 GHz); the project's own equivalence check proves every output and macro pin but does not pair registers
  one to one, a standing gap. The tied-pin list of `make equiv-mutants` gained one entry for each of the nine
  groups of release 2.0's random points that it did not hold.
- Mutants 13, 91, 92 and 105 survive in the RTL as in release 1.3 (power-only or unobservable). Mutant 109
  (`u_clkctl.reset` held at 0 in a condition of `pifo_head.sv`) survived in both recording runs, where the
  control share reads 80% (bar 70%), and was caught in both release runs (85%) and in the 1 GHz development
  run: whether the bench kills it varies from run to run. It has no test of its own: the bench is locked for
  this release.
- Sign-off's DRC runs the deck on 36 of the die's 160 windows of each layout, which it draws; the router's own
  check of the whole routing (0 violations) stands for the rest, which the deck did not check.
- The register-file figures are estimates, as in release 1.x: the kit gives the macros a typical timing view
  only, no power characterization and no layout (doc/integration.rst, Estimates).
- The bench does not write read-only registers in its random runs, and checks that a refused write takes as
  many cycles as before only against the read that follows it. The `LEVEL_EDF` write enable is not gated by
  `refused`, which is harmless while no `LEVEL_EDF` write is refused.
- No synchronizer MTBF (the kit gives no resolution time constant); hold repair keeps no setup margin;
  plain OpenSTA reads more slack on the views' `clk` outputs than the team's timer. These stand as in
  release 1.1.
- The metal-ECO targets (`make METAL=1 ...`) were kept for the next ECO on release 2.0 but have not run on it:
  there is no patch yet. Their last run was release 1.3's, on release 1.2's layout.

How the earlier releases are rebuilt: `make rebuild-1.x` (and `GRADE=1000`) checks out commit 3df3b0b in a
worktree under `build/releases`, builds release 1.1 (`make finish`), 1.2 (`make ECO=1 finish`) and 1.3
(`make METAL=1 finish`) there and holds their final DEFs to `releases/released.md5`; their sign-off stands in
runs/020 to runs/022, and a sign-off run in the worktree compares the bench and model locked at that commit's
time, not the folded ones, so its lock item fails (review row O-1). Release 1.3 itself is commit 3df3b0b,
release 1.2 commit 97cbcab and release 1.1 commit fd53c12. Release 1.0 is commit a318ca6 (its records;
design and flow of bf6a5f6): `make finish` there rebuilds its layout; its sign-off stands in runs/018.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks of the sources (lock, design, bench and coverage at both grades' periods,
mutants at the 850 MHz grade's) and the 13 hand-made mutants of the logic that releases 1.2 and 1.3 added
(`make hand-mutants`), beside the flow of the 850 MHz grade to placement with the floorplan check and its bad
cases (outline, die-area goal, 65%, spare grid, a turned macro, a taller die, a moved spare group), the early
sign-off of the placed layout, the hand-off views with their check and its bad case, the resets from random
start states, the bench at the 1 GHz grade's period and at periods at which the core and fabric clocks
drift, for both grades, and equivalence of the placed netlist with the RTL. `.ci/run` passed on a clean clone
of 35a9d0d with an empty HOME in 20 minutes (1,214 s; runs/024); the commits after it change documents and
records, which no check of CI judges.

`make signoff` builds the 850 MHz grade's release 2.0 layout from a clean checkout (synthesis, floorplan,
supply grid, placement with the spare grid, clock tree, global and detailed route, the ECO stage, finish,
GDS), signs it off (`signoff/pifo_sched.toml`), then runs the project's own checks on it (utilization with
the floorplan check, clock skew, insertion and slew, cell census with the spares, idle ratio, hold into the
macros, scan flush, resets from a random start), the own equivalence of the final netlist with the RTL, and
`make record` (the five worst paths each way and into each macro, the worst slack of each class of endpoint,
the picture); it fails unless sign-off exits 0 and all of these pass. `make signoff GRADE=1000` does the same
for the 1 GHz grade; `RELEASE=1` judges the run by the release bars and `RECORD=1` writes its figures to
runs/signoff.csv. Whole sign-off runs wait on a lock, so both grades can be built at once. Other targets:
`make groute` and `make congestion` (the trial's stages and congestion map), `make compare OLD=folder` (an
earlier release's layout beside this one, by class of endpoint), `make equiv-mutants` (tied pins that the own
equivalence must catch), `make pin-table`, `make own-bad-cases` (each own check failing on a bad input), and
a metal-only ECO on release 2.0: `make METAL=1 METAL_PATCH=eco/NAME.patch METAL_FRAGMENT=eco/NAME.fragment
METAL_REGISTERS='cells' finish` (then `signoff`, `metal-record`), with the spare binding, held-wiring route
and splice of release 1.3.

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the release 2.0 layout into
`build/GRADE/views`: `pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`,
`pifo_sched_FF.lib`, `pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and
then checks them (`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the
final stage's slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's
ports and supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets.
The views of one grade belong to its layout only. For release 2.0 the views of both layouts were written and
checked on layouts byte-identical to the closing runs' (`PASS check_views: 0 failed` for each, every port
with a budget timed in plain OpenSTA, 232 of 232 in both modes; runs/024). doc/integration.rst describes the
views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
