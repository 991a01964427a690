# OWN CHECKS
# The scripts fill in {out}, {files}, {top}, {args} and {vcd}. Cell models come from the same Liberty files that
# synthesis maps to; the simulator runs in four states, so an unknown at a scan output fails the flush.
OWN_CELL_MODELS = gatesyn models $(addprefix --lib ,$(SLOW_LIBS)) -o {out}
OWN_SIMULATE = poppy sim --threads $(OWN_THREADS) --timescale 1ns/1ps -f {files} --top {top} {args}
OWN_SIM_DUMP = -vcd {vcd}

# The clock report, the idle ratio and the power breakdown run their Tcl sessions in the layout tool, one thread
# each, since the scripts run up to OWN_THREADS sessions side by side
OWN_SESSION = laypnr -no_splash -threads 1 -exit

# The gate pulse check starts every flop of the design from a random known state (seed 1). In four states the
# sorter's flow fields, which have no reset, leave every flow gate's enable unknown for thousands of edges.
OWN_KNOWN_START = --two-state=random:1 --two-state-module $(TOP)
