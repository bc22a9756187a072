source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Sign-off's extraction of the routed input, for both corners. Nets that this session makes have
# no parasitics until the layout is extracted again.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

puts "eco: $::env(ECO_MODE) before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# CELLS BEFORE THE CHANGE
# A cell's footprint is its master without the Vt flavour. The flavours of a cell share their
# layout, so a swap between them keeps the cell's place and its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

# SLEW BY VT SWAP
# A driver whose output is over the transition limit on the extracted wires first takes the next
# faster flavour of the same cell (RVT to LVT), which needs no new wire.
utl::redirectStringBegin
report_check_types -max_slew -violators
set violators [utl::redirectStringEnd]
set swapped 0
foreach {line pin} [regexp -all -line -inline {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    puts "eco: [get_full_name $cell] $master to $faster for [get_full_name $driver] at $pin"
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
}
puts "eco: $swapped drivers swapped to LVT for slew"
report_check_types -max_slew -violators

# REPAIR
# Slew and capacitance first, then hold with a margin for the wires that the new cells will get.
remove_fillers
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that this session left as it was is locked, so that legalisation moves only the
# new and resized ones into the free sites. These keep a site clear on each side, because a new
# cell that abuts an untouched one can take the access point of its pin from the router.
set status {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } elseif {![[$inst getMaster] isFiller]} {
    lappend placed [sta::find_instance $name]
  }
}
if {[llength $placed]} {
  set_placement_padding -instances $placed -left 1 -right 1
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so that the route session takes it
# up from its new pins. A cell swapped to another flavour in its place keeps them.
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $::env(ECO_MODE): $changed_cells cells new, resized or moved; [dict size $changed_nets] nets to route"

puts "eco: $::env(ECO_MODE) after repair, new nets unextracted"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUTPUT)
