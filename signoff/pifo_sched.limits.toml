kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # estimate, the kit has no characterized SRAM power

[timing]
max_delay_ns = 1.176

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_enq_mpps"
min = 850

[[goal]]
figure = "bench_deq_mpps"
min = 850

[[goal]]
figure = "bench_max_deq_latency_cycles"
max = 5

# OUTLINE
# Fixed at RTL freeze: 52% utilization of the frozen netlist's cells, scan flops, taps and macros
# (about 9,830 um2), 1.6:1, rounded up to whole row pairs
[[goal]]
figure = "die_area_um2"
max = 19650
