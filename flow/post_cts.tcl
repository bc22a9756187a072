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

# SLOW CLOCK PINS
# The tree builder can hang a sink far from the rest of its leaf. It did so with the AXI reset
# synchroniser, which sits by its port on the south edge, and gave it 75 ps clock edges at SS.
# Such sinks get a buffer of their own beside them, on their own leaf.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 50} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $pins] / $micron}] [expr {$y / [llength $pins] / $micron}]]
  puts "slow clock pins on $net: [llength $pins], buffered at $location um"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
    -buffer_name clock_sink_buffer$index -net_name clock_sink_net$index
  incr index
}
if {$index > 0} {
  detailed_placement
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
}

# REPAIR
source $::env(MACRO_HOLD_MARGIN_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
