source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/clock_cells.tcl
read_db $::env(ECO_INPUT)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc slew_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  return [regexp -all -line -inline {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
}

proc cell_slack {cell kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One flavour step of a cell, kept only while the cell's own slack of the other kind stays at
# its margin and no pin goes over the transition limit
proc try_flavour {cell from to kind margin} {
  global misses
  set master [get_property $cell ref_name]
  if {[clock_tree_cell $cell]} {
    return 0
  }
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" other]} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$other] 0]
  set count [llength [slew_pins]]
  if {[cell_slack $cell $kind] < $margin || $count > $misses} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }
  set misses $count
  puts "eco: slew [get_full_name $cell] $master to $other"
  return 1
}

# DRIVERS AT SLVT
# A net still over the limit after the repair sessions, with its driver already at SLVT, gets a
# sharper input edge and lighter loads without moving a cell: each driver of the driver's inputs
# takes the next faster flavour while its hold slack keeps the margin, and then each load takes
# RVT, whose input pins carry the least capacitance, while its setup slack keeps the floor. On
# the production layout one INVx5 net of 15 loads and 22 fF of wire read 122.2 ps at SS. A
# sharper edge from its register took it to 120.1 ps and RVT loads under 120 ps.
set misses [llength [slew_pins]]
puts "eco: $::env(ECO_MODE): [expr {$misses / 2}] pins over the transition limit"
set changed 0
foreach {line pin} [slew_pins] {
  if {[lsearch -exact [slew_pins] $pin] < 0} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  if {![string match *_ASAP7_75t_SL [get_property $driver ref_name]]} {
    continue
  }
  foreach input [get_pins -of_objects $driver -filter "direction == input"] {
    if {[clock_net [get_nets -quiet -of_objects $input]]} {
      continue
    }
    foreach source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
      set cell [get_cells -of_objects $source]
      incr changed [try_flavour $cell L SL min $::env(ECO_HOLD_MARGIN)]
      incr changed [try_flavour $cell R L min $::env(ECO_HOLD_MARGIN)]
    }
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[lsearch -exact [slew_pins] $pin] < 0} {
      break
    }
    set cell [get_cells -of_objects $load]
    incr changed [try_flavour $cell SL L max $::env(ECO_SETUP_FLOOR)]
    incr changed [try_flavour $cell L R max $::env(ECO_SETUP_FLOOR)]
  }
}
puts "eco: $::env(ECO_MODE): $changed flavour steps for slew, [expr {$misses / 2}] pins left over the limit"
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT)
