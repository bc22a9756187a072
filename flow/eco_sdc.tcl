# The SDC of an ECO revision for the flow's final report, written in a session of its own once
# the routed database is complete. The constraints place the port delays against the registers'
# mean clock arrival only when the tree is marked built. The route session reads them without
# that mark, and the SDC that it wrote had flat port delays, so the report read every output path
# short by its register's clock arrival (td_q[8] at -90.9 ps, where sign-off reads +10.1 ps).
# Reading them with the mark in the route session changed its routed result (16,783 violations
# in the first pass against 17,007), so that session is left as it was, and this one writes the
# file over the route session's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
