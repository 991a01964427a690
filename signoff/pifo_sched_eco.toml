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
