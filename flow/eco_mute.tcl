source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/held_wires.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# START CELLS
# Every cell of the production revision stays where it is, so placement later legalises the new
# cells alone.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# NETLIST EDITS
# The edits that flow/eco_patch.py derives from the patched synthesis call these procedures. A
# start net that gains or loses a pin is noted, so that it loses its wires before routing.
set new_cells {}
set touched {}

proc eco_cell {name master} {
  global block db new_cells
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco_mute: no cell $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_mute: $name exists already"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  lappend new_cells $inst
  return $inst
}

proc eco_new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco_mute: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_mute: no net $name"
  }
  return $net
}

proc eco_pin_net {name pin} {
  global block branches
  if {[dict exists $branches $name/$pin]} {
    return [dict get $branches $name/$pin]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_mute: no cell $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_mute: $name/$pin is not connected"
  }
  return $net
}

proc eco_port_net {name} {
  global block
  return [[$block findBTerm $name] getNet]
}

proc note_touched {net} {
  global touched
  if {[$net getWire] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc eco_hook {name pin net} {
  global block
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    note_touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  note_touched $net
}

# A start cell's input pin moves to a new net
proc move_pin {iterm net} {
  note_touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# ADDRESS BIT 2
# The net that address[2] drives through its SLVT inverter is at the transition limit at SS, so
# the new decode takes the bit from the flop's buffered branch instead (same polarity as QN).
set branches {}
set address_flop [$block findInst {regs.address\[2\]$_DFF_P_}]
set address_branch ""
foreach iterm [[[$address_flop findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set address_branch [[$inst findITerm Y] getNet]
  }
}
if {$address_branch eq ""} {
  error "eco_mute: address\[2\] has no buffered branch"
}
dict set branches {regs.address\[2\]$_DFF_P_/QN} $address_branch
puts "eco_mute: address\[2\] is taken from [$address_branch getName]"

# NEW REGISTERS AND THEIR CONES
set eco_registers {}
source $::env(ECO_PATCH)
puts "eco_mute: [llength $new_cells] cells from the patched synthesis"

# OUTPUT ZEROING
# A muted block's data bits are zeroed ahead of the output registers, which stay the port
# registers: each D input takes an AND with the held bit's QN, fed by four buffers.
set held_inverse [eco_pin_net {egress.mute_held$_DFFE_PP_} QN]
set zero_buffers {}
for {set index 0} {$index < 4} {incr index} {
  set buffer [eco_cell mute_zero_buffer$index BUFx4_ASAP7_75t_R]
  set net [eco_new_net mute_zero_enable$index]
  [$buffer findITerm A] connect $held_inverse
  [$buffer findITerm Y] connect $net
  lappend zero_buffers $net
}
set count 0
foreach bus {td_i td_q} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [$block findInst "egress.$bus\\\[$bit\\\]\$_SDFF_PN0_"]
    if {$flop eq "NULL"} {
      error "eco_mute: no output register $bus\[$bit\]"
    }
    set data [$flop findITerm D]
    set gate [eco_cell mute_zero_${bus}_$bit AND2x2_ASAP7_75t_R]
    set net [eco_new_net mute_zero_${bus}_${bit}_y]
    [$gate findITerm A] connect [$data getNet]
    [$gate findITerm B] connect [lindex $zero_buffers [expr {$count / 8}]]
    [$gate findITerm Y] connect $net
    move_pin $data $net
    incr count
  }
}

# READ DATA
# STREAM_MUTE reads back in bits 7..0 and ID bits 1..0 read 10, both only in EXECUTE (state
# bit 2), where the released read data holds 0 for 0x040 and 01 for ID.
proc pin_net {name pin} {
  global block
  return [[[$block findInst $name] findITerm $pin] getNet]
}

proc gate {name master args} {
  set cell [eco_cell $name $master]
  set net [eco_new_net ${name}_y]
  foreach {pin input} $args {
    [$cell findITerm $pin] connect $input
    note_touched $input
  }
  [$cell findITerm Y] connect $net
  return $net
}

foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [eco_pin_net "regs.address\\\[$bit\\\]\$_DFF_P_" QN]
}
set execute_n [pin_net {regs.state\[2\]$_DFF_P_} QN]
set low_zero [gate mute_read_low AND5x1_ASAP7_75t_R A $address_n(2) B $address_n(3) C $address_n(4) \
  D $address_n(5) E $address_n(7)]
set high_zero [gate mute_read_high AND4x1_ASAP7_75t_R A $address_n(8) B $address_n(9) C $address_n(10) \
  D $address_n(11)]
set mute_execute [gate mute_read_execute NOR2x1_ASAP7_75t_R A $execute_n B $address_n(6)]
set mute_select [gate mute_read_select AND3x1_ASAP7_75t_R A $low_zero B $high_zero C $mute_execute]
set execute [gate mute_read_state INVx1_ASAP7_75t_R A $execute_n]
set id_select [gate mute_read_id AND4x1_ASAP7_75t_R A $low_zero B $high_zero C $address_n(6) D $execute]
set id_keep [gate mute_read_id_keep INVx1_ASAP7_75t_R A $id_select]
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [$block findInst "regs.s_axi_rdata\\\[$bit\\\]\$_DFF_P_"]
  set data [$flop findITerm D]
  set old [$data getNet]
  set mute_bit [gate mute_read_bit$bit INVx1_ASAP7_75t_R \
    A [eco_pin_net "regs.stream_mute\\\[$bit\\\]\$_SDFFE_PP0P_" QN]]
  switch $bit {
    0 {
      set new [gate mute_read_data$bit AO22x1_ASAP7_75t_R A1 $old A2 $id_keep B1 $mute_select B2 $mute_bit]
    }
    1 {
      set new [gate mute_read_data$bit AO211x2_ASAP7_75t_R A1 $mute_select A2 $mute_bit B $id_select C $old]
    }
    default {
      set new [gate mute_read_data$bit AO21x1_ASAP7_75t_R A1 $mute_select A2 $mute_bit B $old]
    }
  }
  move_pin $data $new
}
puts "eco_mute: [llength $new_cells] new cells before repeaters"

# ISOLATION
# A start net driven by a register that gains new loads keeps its own loads, and the new ones
# hang on a BUFx2 beside the register, since a scan flop's output is weak and its net was sized
# for the start loads only (state[2] took three more loads and went over the transition limit).
set isolated {}
set isolation_count 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$iterm isOutputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] >= 0 ||
        ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend isolated [$net getName] $iterm
  }
}
set isolation_anchor {}
dict for {name iterms} $isolated {
  set net [eco_net $name]
  set register [[$net getFirstOutput] getInst]
  set buffer [eco_cell mute_isolation$isolation_count BUFx2_ASAP7_75t_R]
  set output [eco_new_net mute_isolation${isolation_count}_y]
  incr isolation_count
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  note_touched $net
  dict set isolation_anchor [$buffer getName] [$register getLocation]
}
puts "eco_mute: $isolation_count register outputs get an isolation buffer for their new loads"

# INITIAL PLACES
# A new register starts among its own unit's start registers, and a new gate at the mean of the
# pins that it drives, so that each cone sits beside the register it feeds and only the nets
# into a cone run far. The places are refined in rounds from the start cells' fixed ones.
proc location {inst} {
  global place
  set name [$inst getName]
  if {[info exists place($name)]} {
    return $place($name)
  }
  return [$inst getLocation]
}

foreach inst $new_cells {
  set place([$inst getName]) {}
}

# New registers sit among their own unit's start registers
proc unit_centre {unit} {
  global block start_cells
  set x 0
  set y 0
  set count 0
  dict for {name status} $start_cells {
    if {[string match "$unit.*" $name]} {
      set point [[$block findInst $name] getLocation]
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
  }
  if {!$count} {
    error "eco_mute: no start cell in unit $unit"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set anchored {}
foreach {name clock} $eco_registers {
  set unit [lindex [split $name .] 0]
  set place($name) [unit_centre $unit]
  dict set anchored $name 1
}
dict for {name point} $isolation_anchor {
  set place($name) $point
  dict set anchored $name 1
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set point [location $neighbour]
        if {$point eq ""} {
          continue
        }
        incr x [lindex $point 0]
        incr y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      set place([$inst getName]) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  set point $place([$inst getName])
  if {$point eq ""} {
    error "eco_mute: no place for [$inst getName]"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}
unset place

# REPEATERS
# A net whose far loads lie over 60 um from its driver gets a chain of buffers along the line to
# those loads, one every 60 um or less, so that its wire stays well under the transition limit.
# The first stands at the driver, whose own net then stays short: a scan flop or a small gate
# that drove the first 60 um itself went to 215 ps at SS once routed.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set reach [expr {60 * $micron}]
set repeaters 0
set long_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set long_nets [$net getName] $net
    }
  }
}
dict for {name net} $long_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set origin [[$driver getInst] getLocation]
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [lsearch -exact $new_cells [$iterm getInst]] < 0} {
      continue
    }
    if {[distance $origin [[$iterm getInst] getLocation]] > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    set point [[$iterm getInst] getLocation]
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set target [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
  set stages [expr {int(ceil(double([distance $origin $target]) / $reach))}]
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [eco_cell mute_repeater$repeaters BUFx4_ASAP7_75t_R]
    set output [eco_new_net mute_repeater${repeaters}_y]
    incr repeaters
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {int([lindex $origin 0] + $fraction * ([lindex $target 0] - [lindex $origin 0]))}] \
      [expr {int([lindex $origin 1] + $fraction * ([lindex $target 1] - [lindex $origin 1]))}]
    $buffer setPlacementStatus PLACED
    note_touched $input
    set input $output
  }
  foreach iterm $far {
    move_pin $iterm $input
  }
  puts "eco_mute: $name gets $stages repeaters for [llength $far] loads"
}

# CLOCKS
# Each new register hangs on the nearest leaf buffer of its own clock's ungated tree that has
# room left: the new registers of a clock are spread over its leaves, two at most on a leaf
# where there are enough leaves (s_axi_aclk has two, so four each). Eight new sinks on one
# s_axi_aclk leaf took its clock pin slew to 61.5 ps at TT (limit 60) and delayed its start
# sinks into a hold miss at FF.
set leaf_pattern(clk) {^clknet_leaf_\d+_clk_regs$}
set leaf_pattern(s_axi_aclk) {^clknet_\d+_\d+__leaf_s_axi_aclk_regs$}
foreach clock {clk s_axi_aclk} {
  set leaves 0
  foreach net [$block getNets] {
    if {[regexp $leaf_pattern($clock) [$net getName]]} {
      incr leaves
    }
  }
  set registers [llength [lsearch -all -exact $eco_registers $clock]]
  if {!$leaves} {
    error "eco_mute: no leaf of $clock"
  }
  set leaf_room($clock) [expr {max(2, int(ceil(double($registers) / $leaves)))}]
  puts "eco_mute: $registers new $clock registers over $leaves leaves, at most $leaf_room($clock) a leaf"
}
set leaf_sinks {}
foreach {name clock} $eco_registers {
  set flop [$block findInst $name]
  set point [$flop getLocation]
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {![regexp $leaf_pattern($clock) [$net getName]]} {
      continue
    }
    if {[dict exists $leaf_sinks [$net getName]] && [dict get $leaf_sinks [$net getName]] >= $leaf_room($clock)} {
      continue
    }
    set buffer [[$net getFirstOutput] getInst]
    set gap [distance $point [$buffer getLocation]]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco_mute: no leaf of $clock for $name"
  }
  [$flop findITerm CLK] connect $best
  note_touched $best
  dict incr leaf_sinks [$best getName]
  puts [format "eco_mute: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / double($micron)}]]
}

# SCAN ENABLE
# The new registers of each clock take their scan enable from a BUFx4 of their own among them,
# which the stitching below feeds from the enable net of the chain that they join: seventeen
# more loads on that net's leaf buffer took its slew to 147 ps at SS.
set enable_buffers {}
foreach clock {clk s_axi_aclk} {
  set x 0
  set y 0
  set count 0
  foreach {name register_clock} $eco_registers {
    if {$register_clock eq $clock} {
      set point [[$block findInst $name] getLocation]
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set buffer [eco_cell mute_scan_enable_$clock BUFx4_ASAP7_75t_R]
  [$buffer findITerm Y] connect [eco_new_net mute_scan_enable_${clock}_y]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  dict set enable_buffers $clock $buffer
}

# LEGALISATION
# Only the new cells move, one site apart from their neighbours, since a new cell that abuts a
# start cell can take the access point of its pin from the router.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [lmap inst $new_cells {sta::find_instance [$inst getName]}] -left 1 -right 1
set hold_clocks [expr {[info exists ::env(ECO_HOLD_CLOCKS)] && $::env(ECO_HOLD_CLOCKS)}]
set blockages [expr {$hold_clocks ? [block_clock_sites $block] : {}}]
detailed_placement
if {[llength $blockages]} {
  set under [cells_under_blockages $block $new_cells $blockages]
  if {[llength $under]} {
    error "eco_mute: new cells under held clock wires: $under"
  }
  puts "eco_mute: [llength $new_cells] new cells kept clear of [llength $blockages] clock wire shapes"
  unblock_sites $blockages
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose

# SCAN CHAINS
# The new registers of each clock join the chain of the nearest start register of that clock,
# ahead of it, in an order that walks from register to nearest register.
proc read_chains {path} {
  set chains {}
  set order {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) length (\d+) inversions (\d+)$} $line -> index clock length inversions]} {
      set current $index
      lappend order $index
      dict set chains $index [dict create clock $clock flops {}]
    } elseif {[string trim $line] ne ""} {
      dict with chains $current {
        lappend flops [string trim $line]
      }
    }
  }
  close $channel
  return [list $order $chains]
}

lassign [read_chains $::env(ECO_CHAINS_IN)] chain_order chains
foreach clock {clk s_axi_aclk} {
  set group {}
  foreach {name domain} $eco_registers {
    if {$domain eq $clock} {
      lappend group $name
    }
  }
  if {![llength $group]} {
    continue
  }

  # nearest start register of the clock's chains
  set first [$block findInst [lindex $group 0]]
  set best ""
  set best_distance 1e30
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    foreach name [dict get $chain flops] {
      set gap [distance [$first getLocation] [[$block findInst $name] getLocation]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best [list $index $name]
      }
    }
  }
  lassign $best chain_index next_name

  # walk order
  set ordered {}
  set point [[$block findInst $next_name] getLocation]
  while {[llength $group]} {
    set nearest 0
    set nearest_distance 1e30
    for {set index 0} {$index < [llength $group]} {incr index} {
      set gap [distance $point [[$block findInst [lindex $group $index]] getLocation]]
      if {$gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
    }
    set name [lindex $group $nearest]
    lappend ordered $name
    set point [[$block findInst $name] getLocation]
    set group [lreplace $group $nearest $nearest]
  }
  set ordered [lreverse $ordered]

  # stitching, scan in to scan out: ... previous, ordered ..., next
  set next [$block findInst $next_name]
  set scan_in [[$next findITerm SI] getNet]
  set enable_buffer [dict get $enable_buffers $clock]
  if {[[$enable_buffer findITerm A] getNet] ne "NULL"} {
    error "eco_mute: the scan enable buffer of $clock feeds two chains"
  }
  [$enable_buffer findITerm A] connect [[$next findITerm SE] getNet]
  note_touched [[$next findITerm SE] getNet]
  set enable [[$enable_buffer findITerm Y] getNet]
  foreach name $ordered {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $enable
    note_touched $scan_in
    set scan_in [[$flop findITerm QN] getNet]
  }
  move_pin [$next findITerm SI] $scan_in
  set flops [dict get $chains $chain_index flops]
  set position [lsearch -exact $flops $next_name]
  dict set chains $chain_index flops [linsert $flops $position {*}$ordered]
  puts "eco_mute: [llength $ordered] $clock registers join chain $chain_index ahead of $next_name"
}
set channel [open $::env(ECO_CHAINS_OUT) w]
foreach index $chain_order {
  set chain [dict get $chains $index]
  set length [llength [dict get $chain flops]]
  puts $channel "chain $index [dict get $chain clock] length $length inversions $length"
  foreach name [dict get $chain flops] {
    puts $channel "  $name"
  }
}
close $channel

# NETS TO ROUTE AGAIN
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set area 0
foreach inst $new_cells {
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
puts [format "eco_mute: %d new cells, %.2f um2, %d repeaters; %d start nets lose their wires" \
  [llength $new_cells] [expr {$area / double($micron) / $micron}] $repeaters [dict size $touched]]

write_db $::env(ECO_OUTPUT)
