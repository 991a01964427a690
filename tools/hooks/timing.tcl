# Repair rebuilds logic only from each cone's own leaves, which the equivalence check proves quickly
set_opt_config -keep_cones 1
