# The tree builder spends skew on data paths unless it is bounded, so it gets the part of the core clock's skew
# target that the macros leave. It aims the slew below the grade's limit by the settings' share, since routing
# adds to its estimate.
source constraints/pifo_sched.grades.sdc
set ::cts_options [list -max_skew $::clock_tree_skew -max_slew [expr {$::clock_slew_aim * $clock_slew_limit}]]
