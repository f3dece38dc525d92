# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers. Repair then works on the final budgets.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# SETUP AND HOLD
if {[info exists ::env(REPAIR_PRICING_TCL)]} {
  source $::env(REPAIR_PRICING_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
