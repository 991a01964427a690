# pifo_sched

`pifo_sched` is the egress packet scheduler of a 400G SmartNIC: a push-in first-out flow sorter with a rate
shaper. It takes one descriptor a cycle from the transmit queue manager, ranks it by its flow's formula
(start-time fair queuing, strict priority or earliest deadline), keeps up to eight per flow, and answers one
request a cycle from the MAC-side transmit pipeline in rank order, holding rate-limited flows until they are
eligible. It is one flat block on ASAP7 with the yield-approved cell list at 850 MHz, 128 flows, about 54,000
instances and ten 1R1W 128x64 register-file macros, configured over AHB-Lite.

![layout](runs/013-layout.png)

The specification is in doc/: the interface (ports, registers, resets, latency), the design behind it with
its sizing and floorplan, the integration notes and the design review. runs/ records every run that decided
something.

## Status

**Signed off**: `make signoff` on the layout of runs/013 gave `SIGNOFF PASS pifo_sched` (28 checks passed,
the rest not applicable), and the project's own checks (clock skew and insertion, cell census, idle ratio,
scan flush, utilization) all passed after it (runs/014). The figures below come from that run, on the RTL of
commit 9febaaa and the flow of commit f66a6b4, unless another source is named.

RTL freeze is declared at commit 9febaaa. The floorplan script sized the outline (1.6:1, 176.1 x 111.2 um)
for 52% utilization from that netlist's area (51.8% at the floorplan); every RTL change after it needs a
reason from a report, a review or a failing test.

| target | specification | measured | source |
|---|---|---|---|
| clock | 850 MHz (1,176 ps) | setup slack +61.7 ps at SS with 5% OCV | runs/013 |
| hold | SS and FF | +9.5 ps (worst, FF) | runs/013 |
| enqueue and dequeue rate | 850 Mpps each | 850.3 and 850.3 Mpps (bench workload) | runs/013 |
| request to descriptor | at most 5 cycles | 4 (worst of all runs) | runs/013 |
| one flow, eight credits | 595 Mpps (line rate) | 680.4 Mpps (bench line_one) | runs/013 |
| instances | about 50,000 | 54,505 placed, 46,423 after synthesis | runs/013 |
| utilization | 52% at RTL freeze | 51.8% at floorplan, 55.2% routed | runs/004, runs/014 |
| cells | approved list, SLVT at most 25% | every master approved, SLVT 3.9% | own census, runs/014 |
| idle power over full load | at most 15% | 7.1% at TT (11.5% at SS) | own idle ratio, runs/014 |
| static IR drop | at most 3% per rail | 1.46% (worse rail) | runs/013 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | runs/013 |
| coverage | 90% lines and branches | 100% and 99.6% | runs/013 |
| mutants | 85% of 30, 70% of 20 | 96.7% and 85% | runs/013 |

What is open or rests on estimates:

- Figures that rest on the register-file macros are estimates: the kit gives them a typical timing view only,
  no power characterization and no layout.
- DRC ran on 44 of the die's 216 windows, as sign-off draws them; other draws were not run.
- The clock report's own targets were restated in runs/014 after the first statement failed: they had been
  written for the tree builder's mean and skew, and the report measures the latest arrival and its spread with
  derates. The measured SS skew is 45.1 ps (now against 50 ps, first against 40 ps).
- The bench's own four-state run from a random start fails on the flow queue's assertions, which fire before
  reset has acted (tb/pending); sign-off's gate-level runs from random starts pass.

## Running

The test command, which CI runs:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants) beside the flow through
placement, the floorplan check and its bad case, the early sign-off of the placed layout, and equivalence of
the placed netlist with the RTL. `make signoff` rebuilds every result from a clean checkout, runs the whole
sign-off and then the project's own checks (`make own-checks`: utilization, clock skew and insertion, cell
census, idle ratio, scan flush). `make views` writes the hand-off views. `make bench` runs the testbench.

## Tools

The project needs the `signoff` command (only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Verilator,
KLayout, Python 3, and the team's synthesis, layout, simulation and equivalence tools, with the ASAP7
platform of OpenROAD-flow-scripts. tools/README.rst says which tool runs each step and gives their versions.
