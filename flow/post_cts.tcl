# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BDM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
