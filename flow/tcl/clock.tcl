# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MRE_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
