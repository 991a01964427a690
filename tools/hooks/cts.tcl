# The tree builder spends skew on data paths unless it is bounded, so it gets the part of the core clock's skew
# target that the macros leave
set ::cts_options [list -max_skew $::clock_tree_skew]
