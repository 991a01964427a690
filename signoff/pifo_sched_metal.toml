# A METAL-ONLY ECO ON RELEASE 2.0
# A patch made in the metal layers alone on each grade's release 2.0 layout (make METAL=1 with the patch, the
# fragment and the registers by name). The patched copy of the sources has a design description of its own.
include = ["signoff/pifo_sched.limits.toml", "signoff/pifo_sched.common.toml", "signoff/grade-$grade.toml"]
name = "pifo_sched-metal$grade"
design = "build/$grade/metal/design.json"

[vars]
grade = "850"

[files]
synth = "build/$grade/metal/synth/pifo_sched.v"
def = "build/$grade/metal/layout/6_final.def"
gds = "build/$grade/metal/layout/6_final.gds"

# FROZEN LAYOUT
# Every cell of release 2.0 keeps its master and place, fill included, and the supply-only layers stay
[frozen]
start = "build/$grade/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# TARGETS OF THE METAL ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
