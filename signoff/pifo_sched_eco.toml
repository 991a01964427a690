# RELEASE 1.2
# The QUEUED register and the new revision, patched into each grade's frozen release 1.1 layout. The patched
# copy of the sources has a design description of its own, so this configuration takes the grade's goals and
# not its frozen design.
include = ["signoff/pifo_sched.limits.toml", "signoff/pifo_sched.common.toml", "signoff/grade-$grade.toml",
  "build/$grade/eco/frozen.toml"]
name = "pifo_sched-eco$grade"
design = "build/$grade/eco/design.json"

[vars]
grade = "850"

[files]
synth = "build/$grade/eco/synth/pifo_sched.v"
def = "build/$grade/eco/layout/6_final.def"
gds = "build/$grade/eco/layout/6_final.gds"

# FROZEN LAYOUT
# The rails, the lower straps and the scan chains share M1 to M7 with rerouted signals, so only the layers that
# carry supply alone are held; the grid and drop checks and the scan flush cover the rest.
[frozen]
start = "build/$grade/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# TARGETS OF THE ECO
# No frozen cell moves or changes its master, and cells go only where the patch swept them: the except list
# of the ECO stage names each grade's swept gates (81 at 850 MHz, 85 at 1 GHz), and the bound on their number
# is the larger of the two.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 85
