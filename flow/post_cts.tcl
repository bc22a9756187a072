# S_AXI_ACLK TREE DELAY
# The AXI tree has a ninth of the clk tree's registers and came out 18 ps (SS) and 15 ps (FF)
# earlier than it. One LVT BUFx4 at its root brought both to within 4 ps of the clk tree, so that
# the settings paths into the core need no hold buffers for the difference.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets s_axi_aclk] -buffer_name aclk_tree_delay \
  -net_name aclk_tree_delay
detailed_placement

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
