# THE 1 GHZ GRADE
# The core clock at 1,000 ps, which make writes into the grade's design description, so that the bench runs
# at it.

# STATIC DROP
# The locked macro power, 3.0 mW a macro, is the 850 MHz figure. Static drop is linear in current, so the
# drop at 1 GHz, with the macros at 3.53 mW, stays within 3% when the drop with 3.0 mW is within
# 3% x 3.0 / 3.53 = 2.55%. The locked limits already set ir_drop_pct, which no other file may set again, so
# the tighter bar is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.55

# THROUGHPUT
# One enqueue and one dequeue a cycle
[[goal]]
figure = "bench_enq_mpps"
min = 1000

[[goal]]
figure = "bench_deq_mpps"
min = 1000
