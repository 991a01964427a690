# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list at 850 MHz, 128 flows, about 55,000
instances and ten 1R1W 128x64 register-file macros, configured over AHB-Lite.

![layout](runs/018-layout.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status: release 1.0

**Signed off**: `make signoff RECORD=1` from a clean clone of commit bf6a5f6, with an empty build folder, gave
`SIGNOFF PASS pifo_sched` (28 checks passed, the rest not applicable), and every own check passed after it.
The release run on the same clone, `signoff run signoff/pifo_sched.toml --release`, gave
`SIGNOFF PASS pifo_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(runs/018-release-1.0.rst). The figures below come from those runs. Later commits hold their records and
documents, and build `make bench` through the team's simulator with the same options; the design, flow and
constraints are those of bf6a5f6.

RTL freeze stands at commit 9febaaa, with one change after it for a failing test (the head stage's take
hold, review row C-6, runs/017). The outline is frozen with the RTL: a 1.6:1 die of 177.120 x 110.700 um
(19,607 um2) that gives the freeze netlist 52% of the core, fixed in `flow/settings.tcl`.

| target | specification | measured | source |
|---|---|---|---|
| clock | 850 MHz (1,176 ps) | setup slack +99.1 ps at SS with 5% OCV | runs/018 |
| hold | SS and FF | +1.6 ps (worst, FF, into a register file) | runs/018 |
| enqueue and dequeue rate | 850 Mpps each | 850.3 and 850.3 Mpps (bench workload) | runs/018 |
| request to descriptor | at most 5 cycles | 4 (worst of all runs) | runs/018 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps (bench line_one) | runs/018 |
| instances | about 50,000 | 55,195 placed, 46,304 after synthesis | runs/018 |
| outline | at most 19,650 um2, 1.6:1 | 19,607 um2, 1.600 | runs/018 |
| utilization | 52% at RTL freeze | 51.8% at floorplan, 55.5% routed | runs/018 |
| clock slew | 60 ps at every tree pin, SS | 50.4 ps (SS), 40.3 (TT), 39.1 (FF) | own clock report, runs/018 |
| clock skew, insertion | 40 ps, 300 ps | 37.8 ps, 266.0 ps (SS) | own clock report, runs/018 |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 5.1% | own census, runs/018 |
| idle power over full load | at most 15% | 7.2% at TT (12.3% at SS) | own idle ratio, runs/018 |
| static IR drop | at most 3% per rail | 1.45% (VSS), 1.30% (VDD) | runs/018 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | runs/018 |
| coverage | 90% lines and branches | 100% and 99.7% | runs/018 |
| mutants | 85% of 30, 70% of 20 | 96.7% and 80% | runs/018 |
| scan | 16 chains flushed | 16 of 16 | own scan flush, runs/018 |
| resets | random start, every case | 9 of 9 runs (3 seeds, 3 orders) | own random start, runs/018 |

The census by function and threshold voltage (own census, runs/018):

| function | LVT | RVT | SLVT | macro | total |
|---|---|---|---|---|---|
| register | 10,279 | 0 | 0 | 0 | 10,279 |
| clock gate | 988 | 0 | 0 | 0 | 988 |
| logic | 3,417 | 26,537 | 2,170 | 0 | 32,124 |
| buffer | 1,224 | 9,406 | 658 | 0 | 11,288 |
| tie | 516 | 0 | 0 | 0 | 516 |
| tap | 1,887 | 0 | 0 | 0 | 1,887 |
| macro | 0 | 0 | 0 | 10 | 10 |

The idle ratio is standard-cell power with the clocks running and no traffic (the bench's idle window, 3,000
cycles) over full load (the workload window, one enqueue and one dequeue every cycle), on the final netlist
and parasitics (own idle ratio, runs/018):

| corner | idle | full load | ratio | limit |
|---|---|---|---|---|
| TT | 0.828 mW | 11.443 mW | 7.2% | 15% |
| SS | 1.197 mW | 9.749 mW | 12.3% | reported |

What is open or rests on estimates:

- Figures that rest on the register-file macros are estimates: the kit gives them a typical timing view only,
  no power characterization and no layout (doc/integration.rst, Estimates). The worst hold path, +1.6 ps, ends
  on a register file's write data and is one of them.
- DRC ran on 44 of the die's 216 windows, as sign-off draws them; other draws were not run.
- Four control mutants survive (91, 92, 105, 109). Three change only a clock gate's or the AHB slave's idle
  enable, so only power, and one lets a head-stage data register load during reset behind a cleared valid
  bit. No port shows them, so the bench has no test for them.
- The shift view's `clk` port budgets count from a register behind a clock gate, which plain OpenSTA leaves
  untimed (doc/integration.rst, Views).
- The bench draws its traffic from the simulator's random generator, so sign-off's run and the simulator's
  own runs see different traffic. Since runs/017 the workload reaches 850.3 Mpps on 40 of 40 seeds in the
  simulator as well.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants) beside the flow to the final
layout, the floorplan check and its bad cases, the early sign-off of the placed layout, the hand-off views
with their check and its bad case, the resets from random start states, and equivalence of the placed
netlist with the RTL. `make signoff` rebuilds every result from a clean checkout, runs the whole sign-off and
then the project's own checks (`make own-checks`: utilization, clock skew, insertion and slew, cell census,
idle ratio, scan flush, resets from a random start); `make own-bad-cases` shows each of them failing on a bad
input. `make worst-paths` lists the worst paths on sign-off's extraction, and `make bench` runs the
testbench.

## Hand-off views

`make views` writes into `build/views`, from the final stage: `pifo_sched.gds`, `pifo_sched.lef`,
`pifo_sched_SS.lib`, `pifo_sched_TT.lib`, `pifo_sched_FF.lib`, `pifo_sched.v`, `pifo_sched.spef`,
`pifo_sched.func.sdc` and `pifo_sched.shift.sdc`, and then checks them (`scripts/check_views.py`): each view
SDC read back with the views' netlist and SPEF gives the final stage's slack within 1 ps, the LEF's ports and
supply straps match the design, and the slow Liberty's port arcs fit the periods with their budgets. From a
clean clone of bf6a5f6 it took 43 s and passed. doc/integration.rst describes the views with the pins,
clocks, resets, supply and test.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
