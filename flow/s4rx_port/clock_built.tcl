# PORT BUDGETS BEHIND THE TREE
# The constraints are read again with the tree built, so that port delays count from the mean clock
# arrival at the registers, and the repair that the tree step skipped runs on them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
