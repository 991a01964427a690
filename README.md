# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list, 128 flows, about 55,000 instances
and ten 1R1W 128x64 register-file macros, configured over AHB-Lite, built in two speed grades from one RTL:
850 MHz and 1 GHz.

![layout of the 1 GHz grade](runs/020-layout-1000.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 1.1, two speed grades

Release 1.1 is commit fd53c12. It builds one RTL in two speed grades, the 850 MHz grade of release 1.0 (`make
signoff`, the default) and a 1 GHz grade (`make signoff GRADE=1000`), each into a build folder of its own
(`build/850`, `build/1000`) with its own synthesis, layout, own checks, views and records.

**Signed off**: from a clean clone of commit bce3492 with an empty build folder, `make signoff RECORD=1` gave
`SIGNOFF PASS pifo_sched-850: 28 passed` and `make signoff GRADE=1000 RECORD=1` gave `SIGNOFF PASS
pifo_sched-1000: 28 passed` (the rest not applicable), and every own check passed after each. The release runs
on the same clone, `signoff run signoff/pifo_sched.toml -D grade=850 --release` and `-D grade=1000 --release`,
gave `SIGNOFF PASS pifo_sched-850: 29 passed` and `SIGNOFF PASS pifo_sched-1000: 29 passed`
(runs/020-release-1.1.rst). The figures below come from those runs. The commits from bce3492 to release 1.1
change the hand-off views' script and check, the equivalence check's tool layer and mutant run, the Makefile's
targets for those two, documents, and the records that the recording runs wrote. The flow and the constraints
read none of them, and a clean build of release 1.1 gives the same final DEF as the closing runs, byte for
byte (md5 4fe4d62e for the 850 MHz grade, 0a8b92fb for the 1 GHz grade). `.ci/run` passed on a clean clone of
5b4d5ef, which differs from release 1.1 only in this README, in 14 minutes.

The 1 GHz grade needed no RTL change: the release 1.0 RTL placed at 1,000 ps had +46.8 ps of setup slack at
SS, above the +45 ps that the clock tree and the macros' hold margin take (runs/019). The RTL, its freeze at
9febaaa with the one later change of review row C-6, and the frozen outline of 177.120 x 110.700 um are the
same in both grades.

| target | specification | 850 MHz grade | 1 GHz grade |
|---|---|---|---|
| core clock | 1,176 ps / 1,000 ps | setup +75.9 ps at SS, 5% OCV | setup +50.1 ps at SS, 5% OCV |
| hold | SS and FF, both modes | +9.0 ps (FF, a scan shift) | +9.4 ps (FF, a scan shift) |
| hold into the macros | 10 ps at FF, both modes | +21.7 ps | +26.5 ps |
| enqueue and dequeue rate | 850 / 1,000 Mpps | 850.3 and 850.3 Mpps | 1,000.0 and 1,000.0 Mpps |
| request to descriptor | 4 cycles (at most 5) | 4 | 4 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps | 800.1 Mpps |
| instances | about 50,000 | 54,147 placed, 46,304 after synthesis | 57,680 placed, 48,300 after synthesis |
| outline | at most 19,650 um2, 1.6:1 | 19,607 um2, 1.600 | 19,607 um2, 1.600 |
| utilization | 52% at RTL freeze | 55.1% routed | 56.8% routed |
| clock slew at every tree pin | 60 ps / 53 ps | 47.8 ps (SS) | 48.6 ps (SS) |
| clock skew, insertion | 40 ps, 300 ps | 31.1 ps, 258.8 ps (SS) | 34.6 ps, 271.9 ps (SS) |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.6% | every master approved, SLVT 19.1% |
| idle power over full load | at most 15% at TT | 7.2% (11.9% at SS) | 7.1% (14.0% at SS) |
| static IR drop | 3% / 2.55% per rail | 1.45% VSS, 1.30% VDD | 1.60% VSS, 1.44% VDD |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | 0 judged markers, LVS and routing pass |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.7% |
| mutants | 85% of 30, 70% of 20 | 96.7% and 80% | 96.7% and 80% |
| scan | 16 chains flushed | 16 of 16 | 16 of 16 |
| resets | random start, every case | 9 of 9 runs | 9 of 9 runs |

Sources: sign-off's reports of each closing run, and the own checks that ran after it (clock report,
census, idle ratio, macro hold, scan flush, random start). The 2.55% bar of the 1 GHz grade stands because the
locked macro power of 3.0 mW is the 850 MHz figure: at 1 GHz a macro draws 3.53 mW, static drop is linear in
current, so a drop of 3% x 3.0 / 3.53 = 2.55% computed with 3.0 mW bounds the real drop by 3%. Cell and
Liberty power are already at the grade's period, since sign-off runs the bench at it. The locked limits
already set `ir_drop_pct`, which sign-off lets no other file set again, so the bar is a goal on the same
figure in `signoff/grade-1000.toml`. doc/integration.rst gives the census and idle tables of both grades.

What is closed in both grades: every target above, the four findings of the release review of 1.0 (review
rows R-1 to R-4 in doc/design_review.rst), and the plan's own review (rows G-1 to G-5).

What is open or rests on estimates, in both grades:

- Figures that rest on the register-file macros are estimates: the kit gives them a typical timing view only,
  no power characterization and no layout (doc/integration.rst, Estimates). Their flat setup and hold times
  are not reached by the 10% derate, so the flow keeps 5 ps of setup and 10 ps of hold more at their inputs.
- Sign-off's rtl check proves the outputs, clocks and resets in full but leaves some compare points to
  20,000 random cycles: 196 of 32,391 in the 850 MHz grade and 287 in the 1 GHz grade (macro read and write
  enables and addresses of the descriptor macros, and registers such as `u_flowq.shaped_count`).
  The project's own equivalence check (`make equiv`, tools/) proves every output and all 1,460 macro pins of
  the final netlist equal to the RTL from any start state, so the macro points are closed. It does not pair
  registers one to one, so those registers' next states are covered only through what they drive, and no
  check proves them one by one: a standing gap. `make equiv-mutants` ties one pin of each group in a copy of
  the netlist; on the release 1.0 netlist the check found 26 of 28, and for `u_sched.level_count` and
  `u_elig.entry_data` it ended with no answer after 17 minutes (listed misses; the run takes 2.5 hours and
  is not part of CI).
- DRC ran on 44 of the die's 216 windows, as sign-off draws them; other draws were not run.
- Four control mutants survive (91, 92, 105, 109), and mutant 13. Three change only a clock gate's or the AHB
  slave's idle enable, so only power, one lets a head-stage data register load during reset behind a
  cleared valid bit, and 13 holds a descriptor macro's read enable on. No port shows them, so the bench has
  no test for them.
- No MTBF is given for the synchronizers: the kit gives no resolution time constant for its flops. Their
  settling slack at SS is in runs/020 (763 to 857 ps on `clk` at 1 GHz).
- Hold repair in the flow keeps no setup margin. The paths that carry its cells into the macros keep 59 ps
  or more of setup slack at SS in the 1 GHz grade, so it was left so.
- The hand-off views read in plain OpenSTA give about 37 ps more slack on `clk` outputs than the team's timing
  tool, which counts the reference register's shared clock path differently; the budgets are the team tool's
  and sign-off's.
- The 850 MHz grade's setup slack fell from +99.1 ps (release 1.0) to +75.9 ps, since the macros' margins
  changed the layout; it still passes, with 6.5% of the period left.

How release 1.0 is rebuilt: check out commit a318ca6 (its records; design and flow of bf6a5f6), make
`build` an empty folder and run `make signoff`. That commit has no grades and builds into `build/` itself.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks of the 850 MHz grade (lock, design, bench, coverage, mutants) beside the
flow to the final layout, the floorplan check and its bad cases, the early sign-off of the placed layout,
the hand-off views with their check and its bad case, the resets from random start states, the bench at the
1 GHz grade's period and at a period at which the core and fabric clocks drift, for both grades, and
equivalence of the placed netlist with the RTL.

`make signoff` rebuilds every result of the 850 MHz grade from a clean checkout, runs the whole sign-off and
then the project's own checks (`make own-checks`: utilization, clock skew, insertion and slew, cell census,
idle ratio, hold into the macros, scan flush, resets from a random start); `make signoff GRADE=1000` does the
same for the 1 GHz grade. `make own-bad-cases` shows each own check failing on a bad input. `make
worst-paths` lists the worst paths, the worst path into each macro and the synchronizers' settling slack on
sign-off's extraction, and `make bench` runs the testbench at the grade's period.

## Hand-off views

`make views` (and `make views GRADE=1000`) writes into `build/GRADE/views`, from that grade's final stage:
`pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`,
`pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them
(`scripts/check_views.py`): each view SDC read back with the views' netlist and SPEF gives the final stage's
slack within 1 ps, every port with a budget is timed when plain OpenSTA reads the view, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. The views
of one grade belong to its layout only. For release 1.1 the views of both grades were written and checked from
copies of the closing runs' final stages (6 minutes each) and passed, with 232 of 232 ports timed in plain
OpenSTA in both modes (runs/020). doc/integration.rst describes the views with the pins, clocks, resets,
supply and test of both grades.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
