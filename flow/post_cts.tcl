# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARLAND_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
