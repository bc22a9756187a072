source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# EXTRACTED TIMING
# The routed wires are extracted with the platform's rules, and the mode's constraints are read
# after that, so that the port budgets count from the extracted mean clock arrival. The stage
# runs once for each mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE CHANGE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Repair sees extracted delays on the nets it leaves alone and estimates on the nets it makes.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PORT BUFFERS
# Every signal port that meets logic gets a buffer, as the ports that existed at placement did.
# Databases placed before the scan stitch buffered its own ports need this. A tie cell at a
# constant output counts as the port's buffer.
proc is_buffer {inst} {
  regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk s_axi_aclk}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {![llength $cells] || ([llength $cells] == 1 && [is_buffer [lindex $cells 0]])} {
    continue
  }
  puts "eco: port buffer on [$bterm getName]"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires, so that the router takes
# it up afresh from the new pins.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets routed again"
global_route -end_incremental

# ROUTE
if {$changed_cells > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER THE CHANGE
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
