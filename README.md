# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list at 850 MHz, 128 flows, about 54,500
instances and ten 1R1W 128x64 register-file macros, configured over AHB-Lite.

![layout](runs/016-layout.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing, clock tree and floorplan, the integration notes and the design review. runs/ records every run
that decided something.

## Status

**Signed off**: `make signoff` from a clean clone of commit 5df76b8, with an empty build folder, gave
`SIGNOFF PASS pifo_sched` (29 checks passed, the rest not applicable), and every own check passed after it
(runs/016). The figures below come from that run unless another source is named. Commits after 5df76b8 change
the unit checks, the testbench, the own checks and the documents; the netlist and the layout are the same.

RTL freeze stands at commit 9febaaa. The outline is frozen with it: a 1.6:1 die of 177.120 x 110.700 um
(19,607 um2) that gives the freeze netlist 52% of the core, fixed in `flow/settings.tcl`.

| target | specification | measured | source |
|---|---|---|---|
| clock | 850 MHz (1,176 ps) | setup slack +68.9 ps at SS with 5% OCV | runs/016 |
| hold | SS and FF | +9.7 ps (worst, FF) | runs/016 |
| enqueue and dequeue rate | 850 Mpps each | 850.3 and 850.3 Mpps (bench workload) | runs/016 |
| request to descriptor | at most 5 cycles | 4 (worst of all runs) | runs/016 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps (bench line_one) | runs/016 |
| instances | about 50,000 | 54,536 placed, 46,423 after synthesis | runs/016 |
| outline | at most 19,650 um2, 1.6:1 | 19,607 um2, 1.600 | runs/016 |
| utilization | 52% at RTL freeze | 51.8% at floorplan, 55.3% routed | runs/016 |
| clock slew | 60 ps at every tree pin, SS | 52.8 ps (SS), 41.9 (TT), 38.7 (FF) | own clock report, runs/016 |
| clock skew, insertion | 40 ps, 300 ps | 23.5 ps, 262.3 ps (SS) | own clock report, runs/016 |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 4.0% | own census, runs/016 |
| idle power over full load | at most 15% | 7.3% at TT (11.9% at SS) | own idle ratio, runs/016 |
| static IR drop | at most 3% per rail | 1.46% (VSS), 1.31% (VDD) | runs/016 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | runs/016 |
| coverage | 90% lines and branches | 100% and 99.6% | runs/016 |
| mutants | 85% of 30, 70% of 20 | 96.7% and 85% | runs/016 |
| scan | 16 chains flushed | 16 of 16 | own scan flush, runs/016 |

What is open or rests on estimates:

- Figures that rest on the register-file macros are estimates: the kit gives them a typical timing view only,
  no power characterization and no layout (doc/integration.rst, Estimates).
- DRC ran on 44 of the die's 216 windows, as sign-off draws them; other draws were not run.
- The resets from random start states pass (nine runs, `make bench-random-start`) on the commits after
  5df76b8, and are not part of run 016.
- The shift view's `clk` port budgets count from a register behind a clock gate, which plain OpenSTA leaves
  untimed (doc/integration.rst, Views).

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants) beside the flow to the final
layout, the floorplan check and its bad cases, the early sign-off of the placed layout, the hand-off views
with their check and its bad case, the resets from random start states, and equivalence of the placed
netlist with the RTL. `make signoff` rebuilds every result from a clean checkout, runs the whole sign-off and
then the project's own checks (`make own-checks`: utilization, clock skew, insertion and slew, cell census,
idle ratio, scan flush, resets from a random start). `make views` writes the hand-off views into
`build/views` and checks them, `make worst-paths` lists the worst paths on sign-off's extraction, and
`make bench` runs the testbench.

## Hand-off views

`make views` writes, from the final stage: `pifo_sched.gds`, `pifo_sched.lef`, `pifo_sched_SS.lib`,
`pifo_sched_TT.lib`, `pifo_sched_FF.lib`, `pifo_sched.v`, `pifo_sched.spef`, `pifo_sched.func.sdc` and
`pifo_sched.shift.sdc`. doc/integration.rst describes them with the pins, clocks, resets, supply and test.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Verilator,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
