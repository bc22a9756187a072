# PORT BUDGETS ON THE TREE
# The constraints are read again now that the tree exists, so that the port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
