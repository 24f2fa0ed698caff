# Port budgets and repair on the top's built tree

# As in the partition, the constraints are read again with the tree in place,
# so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
