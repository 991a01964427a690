# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 55,000 instances
and ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL:
850 MHz and 1 GHz.

![layout of the 850 MHz grade's release 1.3 layout, the spare gates that the metal ECO uses in cyan, the spare cells left in magenta](runs/022-layout-metal-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 1.3, read-only writes refused, as a metal-only ECO on both grades

Release 1.3 is commit 3df3b0b (this README's later commit only names it). A write to a read-only register (`ID`,
`STATUS`, the five counters, `TIME`, `QUEUED`) now gets the two-cycle ERROR response and changes nothing, as
an access to an unmapped address does, where release 1.2 ignored it with OKAY; `ID` reads 0x5046_0102. The
change is made in the metal layers alone, on each grade's release 1.2 layout: every cell of release 1.2, fill
included, keeps its master and place, and only the 28 nets whose pins change are routed again.

- The RTL change is a second patch, `eco/readonly.patch`, which make applies after `eco/queued.patch` to a
  copy of the sources in `build/GRADE/metal/src`; the copy is synthesized by the same script. Releases 1.1 and
  1.2 stay as they are, and `make signoff` holds their rebuilt final DEFs to the released ones
  (`eco/released.md5`: 4fe4d62e and 0a8b92fb, dd969a8f and 9630a501).
- The new logic is `eco/readonly.fragment`, 15 gates of the spare kinds at each grade. Its inputs are found in
  the release 1.2 netlist by register and by function (`scripts/metal_fragment.py`), and the rewired netlist
  is proved equal to the twice-patched RTL before any gate is bound. `eco/metal.tcl` binds each gate to the
  nearest free spare of its kind, and `eco/metal_route.tcl` routes the changed nets on M2 to M7 in a scratch
  session in which every other net, the clock nets included, is held as special wiring; the wiring is spliced
  back (`scripts/def_splice.py`).

**Signed off**: from a clean clone with an empty build folder (commit 459b437, fast-forwarded to b1116ff and
84fc80f, which only add the record rows that the release runs compare with), `make signoff RELEASE=1` gave `SIGNOFF
PASS pifo_sched-metal850: 30 passed`, `make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS pifo_sched-metal1000: 29 passed`, and the release run of the
1 GHz grade (`signoff run signoff/pifo_sched_metal.toml -D grade=1000 --release`) gave `SIGNOFF PASS
pifo_sched-metal1000: 30 passed`. Each `make signoff` also found the rebuilt release 1.1 and 1.2 final DEFs equal to the
released ones, and every own check and the own equivalence passed on both release 1.3 layouts
(runs/022-release-1.3.rst). The figures below come from those runs.

| target | specification | 850 MHz grade, release 1.3 | 1 GHz grade, release 1.3 |
|---|---|---|---|
| core clock | 1,176 ps / 1,000 ps | setup +68.4 ps at SS, 5% OCV (1.2: +68.5) | setup +50.2 ps at SS, 5% OCV (1.2: +50.2) |
| hold | SS and FF, both modes | +9.0 ps (FF, a scan shift) | +9.4 ps (FF, a scan shift) |
| hold into the macros | 10 ps at FF, both modes | +22.8 ps | +28.0 ps |
| changed registers, setup at SS (flow's extraction) | at most one added stage under 100 ps | `response_error` +60.1, `response_data[0]` +246.6, `[1]` +210.2 ps (1.2: +63.3, +380.0, +318.4) | +126.6, +39.4, +75.3 ps (1.2: +127.5, +135.7, +102.5) |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | 4 cycles (at most 5) | 4 | 4 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps | 800.1 Mpps |
| read-only writes, `ID` | ERROR, no effect; 0x5046_0102 | twice-patched bench passes at 1.176 and 1.174 ns | passes at 1.000 and 0.998 ns |
| metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; 28 nets rerouted, all changed | 0, 0, 0, 0; 28 nets rerouted, all changed |
| spares | used and left by group and kind | 15 used (5 INV, 3 NAND2, 7 NOR2), 385 left | 15 used (5 INV, 3 NAND2, 7 NOR2), 385 left |
| instances | about 50,000 | 54,902 placed, 46,821 after synthesis | 58,410 placed, 48,241 after synthesis |
| outline | at most 19,650 um2, 1.6:1 | 19,607 um2, 1.600 (frozen) | 19,607 um2, 1.600 (frozen) |
| clock slew at every tree pin | 60 ps / 53 ps | 47.8 ps (SS), as release 1.2 | 48.6 ps (SS), as release 1.2 |
| clock skew, insertion | 40 ps, 300 ps | 31.4 ps, 259.1 ps (SS) | 34.6 ps, 271.9 ps (SS) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.6% | every master approved, SLVT 18.9% |
| idle power over full load | at most 15% at TT | 7.2% (11.9% at SS) | 7.1% (14.1% at SS) |
| static IR drop | 3% / 2.55% per rail | 1.45% VSS, 1.30% VDD | 1.60% VSS, 1.43% VDD |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.7% |
| mutants | 85% of 30, 70% of 20 | 96.7% and 85% | 96.7% and 85% |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |

Sources: sign-off's reports of each closing run, the own checks that ran after it, and `make metal-record`
(runs/022). The 2.55% bar of the 1 GHz grade is a goal on sign-off's `ir_drop_pct`, as in releases 1.1 and
1.2, since the locked macro power is the 850 MHz figure.

What is closed: the refusal of read-only writes and the new `ID` on both grades' release 1.3 layouts with every
target of the grade held, the metal-only change (`[frozen]` against the release 1.2 final DEF with placement,
base layers, clock tree and the supply-only layers kept, no cell added, removed, resized or moved, nets
rerouted equal to the changed nets), equivalence of each release 1.3 netlist with the twice-patched synthesis
(sign-off's `equiv`) and with the twice-patched RTL (sign-off's `rtl`, and the project's own check at both
grades: 1,569 of 1,569 points), the twice-patched bench at both periods and in the drift runs, the 13
hand-made mutants of both ECOs' logic (`make METAL=1 hand-mutants`, each failing its test), and review rows
M-2 to M-11 in doc/design_review.rst (M-1 stays open below).

What is open or rests on estimates:

- DRC of every window that either ECO changed (review row M-1): sign-off's draws hardly move with the seed on
  these layouts, and its own draw with the further draws that add a changed window (`make metal-drc-draw`)
  checked 17 of the 116 changed windows off the register files at 850 MHz and 12 of 110 at 1 GHz, all with 0
  judged markers, and none of the 14 and 21 windows that release 1.3's own nets cross. The rest, and the 15
  and 7 changed windows over the register files that no run of the GDS can check (row M-2), are listed in
  runs/022; for them the detailed router's own check of the final routing stands in (0 violations in the
  route of the changed nets, 0 in release 1.2's ECO route), and the deck did not check them.
- `make METAL=1 equiv-mutants` on the 850 MHz release 1.3 netlist (development build, byte-identical DEF and
  netlist) caught 26 of its 28 tied pins; the two listed misses (`u_sched.level_count[1][2]` and
  `u_elig.entry_data[12][35]`) again ended with no answer after about 17 minutes each, so the target fails as
  the list says it will. It was not run on the 1 GHz netlist.
- The register-file figures are estimates, as in release 1.1: the kit gives the macros a typical timing view
  only, no power characterization and no layout (doc/integration.rst, Estimates).
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (203 of 32,391 at 850 MHz, 283 at
  1 GHz); the project's own equivalence check proves every output and macro pin but does not pair registers
  one to one, a standing gap.
- Mutants 13, 91, 92 and 105 survive in the twice-patched RTL as in release 1.2 (power-only or unobservable).
  In the development sign-off of the 850 MHz grade, run beside other jobs, mutant 109 (`u_clkctl.reset` held
  at 0 in a condition of `pifo_head.sv`) survived as well and the control share read 80%; in the closing runs it
  was caught (85%). It has no test of its own yet.
- The twice-patched bench does not write read-only registers in its random runs, and checks that a refused
  write takes as many cycles as before only against the read that follows it; `resets` at 0.998 ns ends at
  141,293 of its 150,000-cycle watchdog. The `LEVEL_EDF` write enable is not gated by `refused`, which is
  harmless while no `LEVEL_EDF` write is refused.
- No synchronizer MTBF (the kit gives no resolution time constant); hold repair keeps no setup margin;
  plain OpenSTA reads about 37 ps more slack on the views' `clk` outputs than the team's timer. These stand
  as in release 1.1.

How the earlier releases are rebuilt: this commit's `make finish` (and `GRADE=1000`) builds the release 1.1
layouts, and `make ECO=1 finish` the release 1.2 layouts, which `make signoff` checks against the released
final DEFs; `make signoff-all` signs off all three layouts of a grade (outside the closing pass), `make
views-eco` and `make views-frozen` write the views of release 1.2 and 1.1. Release 1.2 itself is commit
97cbcab and release 1.1 commit fd53c12. How release 1.0 is rebuilt: check out commit a318ca6 (its records;
design and flow of bf6a5f6), make `build` an empty folder and run `make signoff`.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks of the 850 MHz grade (lock, design, bench, coverage, mutants) beside the
flow to the final layout, the floorplan check and its bad cases, the early sign-off of the placed layout,
the hand-off views of the frozen layout with their check and its bad case, the resets from random start
states, the bench at the 1 GHz grade's period and at a period at which the core and fabric clocks drift, for
both grades, and equivalence of the placed netlist with the RTL. Beside them it runs release 1.3's function
checks on the twice-patched copies: sign-off's lock, design, bench and coverage for both grades (mutants at
the 850 MHz grade's period), the drift runs at both grades, the 13 hand-made mutants of both ECOs' logic at
1.176 ns (`make METAL=1 hand-mutants`), and release 1.2's `eco-bad-case`. Release 1.2's own function checks
on its patched copies, which release 1.3's cover, moved from CI to `make ci-eco`. The ECO stages need the
routed databases, so they run under `make signoff` only. `.ci/run`
passed on a clean clone of 0592b38 with an empty HOME in 14 minutes (runs/022); the commits after it change
documents and records, which no check of CI judges.

`make signoff` rebuilds every result of the 850 MHz grade from a clean checkout: the release 1.1 layout and
the release 1.2 layout, whose final DEFs must equal the released ones; then the twice-patched copy, its
synthesis, the fragment and its proof, the metal ECO on the release 1.2 final database, the release 1.3
layout's sign-off (`signoff/pifo_sched_metal.toml`), the project's own checks on it (utilization, clock
skew, insertion and slew, cell census with the spares used and left, idle ratio, hold into the macros, scan
flush, resets from a random start) and its own equivalence, which must pass; then `make metal-record`, which
lists the DRC windows that either ECO changed and which of them DRC drew, and puts the worst slack of the
changed registers and of each class of endpoint of the release 1.2 and 1.3 layouts side by side. `make signoff
GRADE=1000` does the same for the 1 GHz grade; `RELEASE=1` judges the run by the release bars and `RECORD=1`
writes its figures to runs/signoff.csv. Whole sign-off runs wait on a lock, so both grades can be built at
once. `make signoff-all` signs off all three layouts of a grade. `make METAL=1 TARGET` builds any target
(`finish`, `equiv`, `equiv-mutants`, `own-checks`) on the release 1.3 layout, `make ECO=1 TARGET` on the
release 1.2 layout, and `make metal-drc-draw SEED=N` runs a further DRC draw. `make own-bad-cases` shows each
own check failing on a bad input.

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the release 1.3 layout into
`build/GRADE/metal/views`; `make views-eco` and `make views-frozen` write those of the release 1.2 and 1.1
layouts: `pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`,
`pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them
(`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the final stage's
slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. The views
of one grade belong to its layout only. For release 1.3 the views of both layouts were written and checked on
layouts byte-identical to the closing runs' (`PASS check_views: 0 failed` for each, runs/022).
doc/integration.rst describes the views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
