source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# CHAIN HEADS
# The functional constraints have no path from the scan-in ports, so the repair after the tree
# never sees the hold check at the first flop of each chain. This session times shift mode
# alone and repairs its hold, which touches only those paths and the scan links.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
write_db $::env(SHIFT_ODB)
