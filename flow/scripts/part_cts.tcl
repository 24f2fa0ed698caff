# Port budgets and repair on the built tree

# The constraints are read again with the tree in place, so that the port
# delays count from the registers' mean clock arrival. SDC_FILE is no longer
# set at this stage, so the flow passes the path in PART_BUDGET_SDC.
set ::clock_tree_built 1
source $::env(PART_BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
