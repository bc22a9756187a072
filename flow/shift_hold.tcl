source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(MACRO_HOLD_MARGIN_TCL)

# SHIFT-MODE HOLD
# The repair after the tree works on the functional constraints. This session times shift mode
# alone and repairs what is left of its hold, at the chain heads, on the scan links and at the
# registers behind clock gates, which the kit's own clock gate views left untimed here.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
write_db $::env(SHIFT_ODB)
