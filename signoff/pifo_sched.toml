# SPEED GRADES
# One configuration for both grades: -D grade=1000 runs the 1 GHz grade. Each grade's file holds what it
# tightens, and make writes each grade's design description with its core period. Both variants are the release
# 2.0 layouts; a metal-only ECO on them has a configuration of its own, with the same tables.
include = ["signoff/pifo_sched.limits.toml", "signoff/pifo_sched.common.toml", "signoff/grade-$grade.toml"]
name = "pifo_sched-$grade"
design = "build/$grade/design.json"

[vars]
grade = "850"

[files]
synth = "build/$grade/synth/pifo_sched.v"
def = "build/$grade/layout/6_final.def"
gds = "build/$grade/layout/6_final.gds"
