# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers. Repair then works on the final budgets.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
