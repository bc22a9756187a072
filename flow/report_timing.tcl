source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# ENDPOINT GROUPS
# Memory pins first, then the ports, then each unit by its instance name.
set memories [get_cells -filter "is_memory == true || ref_name =~ fake*" *]
group_path -name memory_in -to [get_pins -of_objects $memories -filter "direction == input"]
group_path -name coefficient_read \
  -through [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *] -filter "direction == output"]
group_path -name memory_out -through [get_pins -of_objects $memories -filter "direction == output"]
group_path -name ports_in -from [all_inputs]
group_path -name ports_out -to [all_outputs]
foreach unit {regs ingress sharpen idft ppn coef_port commutator egress} {
  set cells [get_cells -quiet $unit.*]
  if {[llength $cells] > 0} {
    group_path -name $unit -to $cells
  }
}

# SETUP AT THE SLOW CORNER
report_tns -max
report_wns -max
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1

# CLOCK TREES
# Only once the clocks are propagated.
if {[get_property [get_clocks clk] is_propagated]} {
  report_clock_latency -clock {clk s_axi_aclk}
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
}

# HOLD AT BOTH CORNERS
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_worst_slack -min

# CELLS
set cells 0
set area 0.0
set slvt 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "cells %d, cell area %.1f um2, core %.1f x %.1f um" $cells [expr {$area / $micron / $micron}] \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
dict for {flavour count} $flavours {
  puts [format "  %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area
