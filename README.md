# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 55,000 instances
and ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL:
850 MHz and 1 GHz.

![layout of the 850 MHz grade's release 1.2 ECO, patch cells in magenta, spare groups in cyan](runs/021-layout-eco-850.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 1.2, the QUEUED register as an ECO on both grades

Release 1.2 is commit 97cbcab (this README's later commit only names it). It adds one read-only register, `QUEUED` at 0x0028 (the descriptors that the
block holds in the core cycle of the access), and raises `ID` to 0x5046_0101, so that software can tell that
the block is empty before it changes a flow's level or formula or resets the core. The change is a functional
ECO on the frozen release 1.1 layouts of both grades. The RTL, testbench, model, constraints, flow scripts,
synthesis script and settings of release 1.1 stay as they are, and `make` still rebuilds the frozen layouts
with the same final DEFs (md5 4fe4d62e for the 850 MHz grade, 0a8b92fb for the 1 GHz grade). The change is
a patch in `eco/queued.patch` that make applies to a copy of the sources in `build/GRADE/eco/src`; the copy
is synthesized by the same script, and `eco/apply.tcl` copies the patched netlist's cones of the 13 changed
registers into the grade's routed frozen database, sweeps the dead gates, places the new cells in free sites
with every frozen cell locked, adds 40 groups of combinational spare gates, and reroutes only the nets whose
pins changed. The ECO layout is the product of release 1.2; `make views` writes its hand-off views.

**Signed off**: from a clean clone with an empty build folder (commit f72a359, fast-forwarded to 0e70346
during the first run, which changes only the own clock report's and macro hold's count of parasitic gaps),
`make signoff RECORD=1` and `make signoff GRADE=1000 RECORD=1` gave, for the frozen configuration,
`SIGNOFF PASS pifo_sched-850: 28 passed` and `SIGNOFF PASS pifo_sched-1000: 28 passed`, and for the ECO
configuration `SIGNOFF PASS pifo_sched-eco850: 29 passed` and `SIGNOFF PASS pifo_sched-eco1000: 29
passed`; every own check passed on all four layouts. The release
runs of the ECO configuration gave `SIGNOFF PASS pifo_sched-eco850: 30 passed` and `SIGNOFF PASS
pifo_sched-eco1000: 30 passed`, and gave them again after the ECO's own targets were added as goals on the
frozen figures (no frozen cell moved or resized, at most 85 removed; commit 43f108b, to which the clone was
fast-forwarded), with every goal met (runs/021-release-1.2.rst). The figures below come from those runs.

| target | specification | 850 MHz grade, ECO | 1 GHz grade, ECO |
|---|---|---|---|
| core clock | 1,176 ps / 1,000 ps | setup +68.5 ps at SS, 5% OCV (frozen +75.9) | setup +50.2 ps at SS, 5% OCV (frozen +50.1) |
| hold | SS and FF, both modes | +9.0 ps (FF, a scan shift) | +9.4 ps (FF, a scan shift) |
| hold into the macros | 10 ps at FF, both modes | +22.1 ps | +28.0 ps |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | 4 cycles (at most 5) | 4 | 4 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps | 800.1 Mpps |
| `QUEUED`, `ID` | held count in the access's core cycle; 0x5046_0101 | patched bench passes at 1.176 and 1.174 ns | patched bench passes at 1.000 and 0.998 ns |
| frozen layout | no frozen cell moved; removed only where swept | 0 moved, 81 removed, all swept | 0 moved, 85 removed, all swept |
| cells added | patch and spares counted apart | 396 patch and repair, 440 spares | 375 patch and repair, 440 spares |
| instances | about 50,000 | 54,902 placed, 46,755 after synthesis | 58,410 placed, 48,977 after synthesis |
| outline | at most 19,650 um2, 1.6:1 | 19,607 um2, 1.600 (frozen) | 19,607 um2, 1.600 (frozen) |
| utilization | 52% at RTL freeze | 55.5% routed | 57.1% routed |
| clock slew at every tree pin | 60 ps / 53 ps | 47.8 ps (SS) | 48.6 ps (SS) |
| clock skew, insertion | 40 ps, 300 ps | 31.4 ps, 259.1 ps (SS) | 34.6 ps, 271.9 ps (SS) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.6%, spares RVT | every master approved, SLVT 18.9%, spares RVT |
| idle power over full load | at most 15% at TT | 7.2% (11.9% at SS) | 7.1% (14.1% at SS) |
| static IR drop | 3% / 2.55% per rail | 1.45% VSS, 1.30% VDD | 1.60% VSS, 1.43% VDD |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.7% |
| mutants | 85% of 30, 70% of 20 | 96.7% and 85% | 96.7% and 85% |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |

Sources: sign-off's reports of each closing run, the own checks that ran after it, and `make eco-record`
(the ECO's record of changed windows and of slack by class, runs/021). The 2.55% bar of the 1 GHz grade is
a goal on sign-off's `ir_drop_pct`, as in release 1.1, since the locked macro power is the 850 MHz figure.

What is closed: `QUEUED` and the new `ID` on both grades' ECO layouts with every target of release 1.1 held
(table above), the `[frozen]` check of each ECO layout against its frozen final DEF (no frozen cell moved;
only the swept gates removed, listed under `except`), equivalence of each ECO netlist with its patched
synthesis (sign-off's `equiv`) and with the patched RTL (sign-off's `rtl`, and the project's own check,
`make ECO=1 equiv`: 1,569 of 1,569 points, every output and macro pin), the patched bench at both periods and
in the drift runs, and review rows E-1 to E-5 and E-7 to E-9 in doc/design_review.rst (E-6, DRC of every
changed window, stays open below).

What is open or rests on estimates:

- DRC on the ECO layouts is not complete: sign-off's own draw and further draws (`make eco-drc-draw`, six
  seeds at 850 MHz, three at 1 GHz) checked 92 of the 131 windows that the 850 MHz ECO changed (a new cell or
  a rerouted net) and 72 of the 116 of the 1 GHz ECO, all with 0 judged markers. The 39 and 44 windows that
  no draw reached are listed in runs/021; most of the 850 MHz grade's lie over the macro row. Review row E-6
  asks for every changed window, so it stays open.
- The register-file figures are estimates, as in release 1.1: the kit gives the macros a typical timing view
  only, no power characterization and no layout (doc/integration.rst, Estimates).
- Sign-off's rtl check leaves some compare points to 20,000 random cycles (221 and 220 of 32,391 in the ECO
  runs); the project's own equivalence check proves every output and macro pin but does not pair registers
  one to one, a standing gap. `make equiv-mutants` was not run on the ECO netlists.
- Mutants 13, 91, 92 and 105 survive in the patched RTL as in release 1.1 (power-only or unobservable). None
  of sign-off's drawn mutants falls in the new logic; six mutants of it made by hand each fail the
  `registers` run at every period (runs/021).
- No synchronizer MTBF (the kit gives no resolution time constant); hold repair keeps no setup margin;
  plain OpenSTA reads about 37 ps more slack on the views' `clk` outputs than the team's timer. These stand
  as in release 1.1.

How release 1.1 is rebuilt: the frozen layouts are built by this commit's `make finish` (and `GRADE=1000`),
and `make signoff` signs them off before the ECO; `make views-frozen` writes their views. Release 1.1 itself
is commit fd53c12. How release 1.0 is rebuilt: check out commit a318ca6 (its records; design and flow of
bf6a5f6), make `build` an empty folder and run `make signoff`.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks of the 850 MHz grade (lock, design, bench, coverage, mutants) beside the
flow to the final layout, the floorplan check and its bad cases, the early sign-off of the placed layout,
the hand-off views of the frozen layout with their check and its bad case, the resets from random start
states, the bench at the 1 GHz grade's period and at a period at which the core and fabric clocks drift, for
both grades, and equivalence of the placed netlist with the RTL. Beside them it runs the ECO's function
checks on the patched copies: sign-off's lock, design, bench and coverage for both grades (mutants at the
850 MHz grade's period), the patched bench's drift runs at both grades, and `eco-bad-case`, in which the
patched bench must fail a copy of the patched RTL that leaves the rank pipeline's terms out of `QUEUED`. The
ECO stage needs the routed database, so it runs under `make signoff` only. `.ci/run` passed on a clean clone
of a1b14c1 with an empty HOME in 19 minutes, with DRC draws running beside it (runs/021); the commits after it
change documents, records and the ECO configuration's goals, which no check of CI judges.

`make signoff` rebuilds every result of the 850 MHz grade from a clean checkout: the frozen layout, its whole
sign-off and the project's own checks (utilization, clock skew, insertion and slew, cell census, idle ratio,
hold into the macros, scan flush, resets from a random start), which must pass; then the patched copy, its
synthesis, the ECO stage on the frozen final database, the ECO layout's sign-off (the ECO configuration,
`signoff/pifo_sched_eco.toml`) and the same own checks on it; then `make eco-record`, which lists the DRC
windows that the ECO changed and which of them DRC drew, and puts the worst slack of each class of endpoint of
both layouts side by side. `make signoff GRADE=1000` does the same for the 1 GHz grade. Whole sign-off runs
wait on a lock, so both grades can be built at once. `make ECO=1 TARGET` builds any target (`finish`,
`equiv`, `worst-paths`, `own-checks`) on the ECO layout, and `make eco-drc-draw SEED=N` runs a further DRC
draw on it. `make own-bad-cases` shows each own check failing on a bad input.

## Hand-off views

`make views` (and `make views GRADE=1000`) writes the views of the release 1.2 ECO layout into
`build/GRADE/eco/views`, and `make views-frozen` those of the frozen layout into `build/GRADE/views`:
`pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`,
`pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them
(`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the final stage's
slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. The views
of one grade belong to its layout only. For release 1.2 the views of both ECO layouts were written and checked
on layouts byte-identical to the closing runs' (`PASS check_views: 0 failed` for each, runs/021).
doc/integration.rst describes the views with the pins, clocks, resets, supply, test and spare cells.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
