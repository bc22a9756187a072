source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/clock_cells.tcl
source flow/held_wires.tcl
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
# A cell's footprint is its master without the Vt flavour.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

# FLAVOURS
# The flavours of a cell share their layout, so a swap between them keeps the cell's place and
# its wires. Faster is RVT to LVT to SLVT.
proc flavour_swap {cell direction} {
  set master [get_property $cell ref_name]
  if {$direction eq "faster"} {
    set map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  } else {
    set map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  }
  foreach {from to} $map {
    if {[regsub "${from}\$" $master $to other]} {
      set library [lindex [get_lib_cells -quiet */$other] 0]
      if {$library eq ""} {
        return ""
      }
      replace_cell $cell $library
      return $other
    }
  }
  return ""
}

# AXI TREE DELAY
# With ECO_ACLK_DELAY_MASTER, the delay buffer at the s_axi_aclk tree's root (flow/post_cts.tcl)
# takes that flavour of its size, which keeps its place and wires, in a revision whose tree is
# not frozen. insert_buffer numbered its name (aclk_tree_delay19594 in the compact layout).
if {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_ACLK_DELAY_MASTER)] && $::env(ECO_ACLK_DELAY_MASTER) ne ""} {
  set delay [get_cells -quiet aclk_tree_delay*]
  if {[llength $delay] != 1} {
    error "eco: [llength $delay] cells named aclk_tree_delay*"
  }
  set from [get_property $delay ref_name]
  if {[footprint $from] ne [footprint $::env(ECO_ACLK_DELAY_MASTER)]} {
    error "eco: [get_full_name $delay] is $from, not a flavour of $::env(ECO_ACLK_DELAY_MASTER)"
  }
  replace_cell $delay [lindex [get_lib_cells */$::env(ECO_ACLK_DELAY_MASTER)] 0]
  puts "eco: [get_full_name $delay] $from to $::env(ECO_ACLK_DELAY_MASTER)"
}

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  return [regexp -all -line -inline {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
}

proc object_slack {name kind} {
  if {[string first / $name] >= 0} {
    set objects [get_pins $name]
  } else {
    set objects [get_ports $name]
  }
  set worst 1e30
  foreach object $objects {
    set slack [get_property $object slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_slack {name kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [object_slack [get_full_name $pin] $kind]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths under a slack target, as endpoint names with the data cells of each path. Only names
# are kept, because a swap invalidates the timer's path objects.
proc failing_paths {check target} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $check -slack_max $target -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend paths [get_full_name [get_property $path_end endpoint]] $cells
  }
  return $paths
}

# For each failing endpoint, the data cell of its path with the most slack of the other kind
# takes the next flavour, and keeps it only while that slack stays above the floor and no pin
# goes over the transition limit. Registers and clock gates keep their flavour, since they are
# the clock tree's sinks.
proc flavour_repair {check target other floor direction} {
  global touched
  set slew_misses [llength [slew_violators]]
  set pattern [expr {$direction eq "slower" ? {_ASAP7_75t_(L|SL)$} : {_ASAP7_75t_(R|L)$}}]
  set changed 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set count 0
    foreach {endpoint cells} [failing_paths $check $target] {
      if {[object_slack $endpoint $check] >= $target} {
        continue
      }
      set best ""
      set best_slack $floor
      foreach name $cells {
        set master [get_property [get_cells $name] ref_name]
        if {[dict exists $touched $name] || ![regexp $pattern $master] || [regexp {^(SDF|DFF|ICG)} $master]} {
          continue
        }
        set slack [cell_slack $name $other]
        if {$slack > $best_slack} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        continue
      }
      dict set touched $best $check
      set cell [get_cells $best]
      set master [get_property $cell ref_name]
      set swapped [flavour_swap $cell $direction]
      if {$swapped eq ""} {
        continue
      }
      if {[cell_slack $best $other] < $floor || [llength [slew_violators]] > $slew_misses} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts "eco: $check $best $master to $swapped"
      incr count
    }
    incr changed $count
    if {!$count} {
      break
    }
  }
  return $changed
}

# SLOW CLOCK PINS
# With ECO_CLOCK_SINKS (the compact layout's first round, functional session), a clock leaf whose
# register clock pins come out over ECO_CLOCK_SLEW_PS at the slow corner on the extracted wires
# takes a buffer of its own beside each group of those pins, as the flow's tree step does on its
# estimates (flow/post_cts.tcl). The compact layout's routed wires gave one gated leaf of the PPN
# 12 sinks at 62 to 79 ps at SS and 11 over sign-off's 60 ps at TT, while every other clock pin
# stayed under 48 ps at SS. Pins within 15 um of a group's first pin join that group.
if {$::env(ECO_MODE) eq "func" && [info exists ::env(ECO_CLOCK_SINKS)] && $::env(ECO_CLOCK_SINKS)} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {15 * $micron}]
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
      lappend slow_pins [list $slew $pin]
    }
  }
  set groups {}
  foreach entry [lsort -real -decreasing -index 0 $slow_pins] {
    set pin [lindex $entry 1]
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set joined 0
    set index 0
    foreach group $groups {
      lassign $group group_net first_x first_y pins
      if {$group_net eq $net && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index 3 [concat $pins [list $pin]]
        set joined 1
        break
      }
      incr index
    }
    if {!$joined} {
      lappend groups [list $net $x $y [list $pin]]
    }
  }
  set index 0
  foreach group $groups {
    lassign $group net first_x first_y pins
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $micron}] [expr {$y / [llength $pins] / $micron}]]
    puts "eco: slow clock pins on $net: [llength $pins], buffered at $location um"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
      -buffer_name eco_clock_buffer$index -net_name eco_clock_net$index
    incr index
  }
  puts "eco: $index clock buffers for slow clock pins"
}

# SLEW BY VT SWAP
# A driver whose output is over the transition limit on the extracted wires takes the next
# faster flavour, in rounds until no driver is left to swap.

set touched {}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach {line pin} [slew_violators] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  set count 0
  dict for {name pin} $drivers {
    set cell [get_cells $name]
    if {[clock_tree_cell $cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    set faster [flavour_swap $cell faster]
    if {$faster ne ""} {
      dict set touched $name slew
      puts "eco: slew $name $master to $faster at $pin"
      incr count
    }
  }
  incr swapped $count
  if {!$count} {
    break
  }
}
puts "eco: $swapped drivers swapped to a faster flavour for slew"
report_check_types -max_slew -violators

# HOLD BY VT SWAP
# An endpoint under the hold margin first gets a data cell of its path in a slower flavour,
# as long as that cell keeps the setup floor. A cell sped up for slew is left alone. Repair by
# buffers follows for what is left.
set hold_margin $::env(ECO_HOLD_MARGIN)
set slowed [flavour_repair min $hold_margin max $::env(ECO_SETUP_FLOOR) slower]
puts "eco: $slowed cells swapped to a slower flavour for hold"
report_worst_slack -min

# SETUP BY VT SWAP
# Wires that are routed again can take setup below zero. A failing path then gets a data cell
# in a faster flavour, as long as that cell keeps the hold margin.
set quickened [flavour_repair max 0 min $hold_margin faster]
puts "eco: $quickened cells swapped to a faster flavour for setup"
report_worst_slack -max
report_check_types -max_slew -violators

# STRONGER DRIVERS
# A driver that is still over the limit at its fastest flavour is mended on the extracted wires
# by a larger size, a buffer or a clone, as set out ahead of the repair loop below.
# repair_design was no help here, since it does not read the extraction and, on the placement
# estimate, buffered 69 nets and cost 68 ps of setup.
proc net_slew_misses {net} {
  set misses 0
  set text [join [slew_violators] " "]
  foreach pin [get_pins -of_objects $net] {
    if {[string first " [get_full_name $pin] " " $text "] >= 0} {
      incr misses
    }
  }
  return $misses
}

proc stronger_sizes {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Z0-9]+?)x\d+f?_ASAP7_75t_(SL|L|R)$} $master -> family flavour]} {
    return {}
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  set sizes {}
  foreach library [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $library]
    if {[regexp "^${family}x\\d+f?_ASAP7_75t_$flavour\$" $name] && [get_property $library area] > $area} {
      dict set sizes $name [get_property $library area]
    }
  }
  return [lsort -real -stride 2 -index 1 $sizes]
}

# The half of a driver's loads that lies farther from it, along the axis of their larger spread,
# as pin names with their cells' locations; none for a driver of fewer than four loads.
proc far_loads {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set origin [[sta::sta_to_db_inst $cell] getLocation]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    lappend loads [list [get_full_name $pin] {*}$location]
  }
  set count [llength $loads]
  if {$count < 4} {
    return {}
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$count / 2}]
  set far [lrange $sorted $half end]
  set middle [lindex [lindex $sorted $half] $axis]
  if {[lindex $origin [expr {$axis - 1}]] >= $middle} {
    set far [lrange $sorted 0 [expr {$half - 1}]]
  }
  return $far
}

# NEW NETS
# A net made in this session has no extraction, and the timer read it without any wire: on the
# production layout a BUFx6f that took 24 scan-enable loads read under the limit here and 140 ps
# at SS once routed (runs/eco-9ff9c92.rst). A new net therefore carries an estimate of its wire
# capacitance, the platform's 0.173 fF/um for signal wires over the half perimeter of its pins'
# box, stretched by half the root of its load count for the branches to many loads, and a buffer
# takes the smallest size that drives its loads under ECO_NEW_NET_SLEW_PS (ps).
proc estimate_wire {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set half_perimeter [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $micron}]
  set stretch [expr {max(1.0, sqrt([llength $xs] - 1) / 2.0)}]
  set_load [format %.2f [expr {0.173 * $half_perimeter * $stretch}]] [get_nets [$db_net getName]]
}

proc worst_net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A clone stands among the far loads and takes them over, fed from the driver's own input net.
proc clone_driver {cell far} {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $output] != 1 || ![llength $far]} {
    return 0
  }
  set net [get_nets -of_objects $output]
  set count [llength [get_pins -of_objects $net -filter "direction == input"]]

  # through the database, whose changes the timer follows
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set suffix _clone
  set number 1
  while {[$block findInst [[sta::sta_to_db_inst $cell] getName]$suffix] ne "NULL"
      || [$block findNet [[sta::sta_to_db_net $net] getName]$suffix] ne "NULL"} {
    incr number
    set suffix _clone$number
  }
  set instance [odb::dbInst_create $block $master [[sta::sta_to_db_inst $cell] getName]$suffix]
  set clone_net [odb::dbNet_create $block [[sta::sta_to_db_net $net] getName]$suffix]
  [$instance findITerm [get_property $inputs lib_pin_name]] connect [sta::sta_to_db_net [get_nets -of_objects $inputs]]
  [$instance findITerm [get_property $output lib_pin_name]] connect $clone_net
  set x 0
  set y 0
  foreach load $far {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $load 0]]]
    $iterm disconnect
    $iterm connect $clone_net
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  $instance setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $instance setPlacementStatus PLACED
  estimate_wire $clone_net
  puts "eco: slew $name cloned as [$instance getName] for [llength $far] of $count loads"
  return 1
}

# A buffer at the middle of some of a driver's loads takes them over. The net ahead of the driver
# keeps its loads, which a clone would add to. The buffer is taken out again if it leaves the
# setup slack at its output below the floor.
proc buffer_loads {cell loads} {
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set net [get_nets -of_objects $output]
  set block [ord::get_db_block]
  set db_net [sta::sta_to_db_net $net]
  set iterms [lmap load $loads {sta::sta_to_db_pin [get_pins [lindex $load 0]]}]
  if {![llength $iterms]} {
    return 0
  }
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set number 1
  while {[$block findInst slew_buffer$number] ne "NULL" || [$block findNet slew_buffer_net$number] ne "NULL"} {
    incr number
  }
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set instance [odb::dbInst_create $block $master slew_buffer$number]
  set buffer_net [odb::dbNet_create $block slew_buffer_net$number]
  [$instance findITerm A] connect $db_net
  [$instance findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $instance setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $instance setPlacementStatus PLACED
  estimate_wire $buffer_net
  foreach size {BUFx6f BUFx10 BUFx12f BUFx16f BUFx24} {
    replace_cell [get_cells slew_buffer$number] [lindex [get_lib_cells */${size}_ASAP7_75t_L] 0]
    if {[worst_net_slew [get_nets slew_buffer_net$number]] < $::env(ECO_NEW_NET_SLEW_PS)} {
      break
    }
  }
  set slack [object_slack [get_full_name [get_pins slew_buffer$number/Y]] max]
  if {$slack < $::env(ECO_SETUP_FLOOR)} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $db_net
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $buffer_net
    puts [format "eco: slew %s: a buffer for %d loads would leave %.1f ps of setup" \
      [get_full_name $cell] [llength $loads] $slack]
    return 0
  }
  puts [format "eco: slew %s buffered as slew_buffer%d (%s, %.1f ps) for %d loads" [get_full_name $cell] $number \
    [get_property [get_cells slew_buffer$number] ref_name] [worst_net_slew [get_nets slew_buffer_net$number]] [llength $loads]]
  return 1
}

proc all_loads {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {[llength [[sta::sta_to_db_net $net] getBTerms]]} {
    return {}
  }
  lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    list [get_full_name $pin] {*}[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  }
}

# A register keeps its size, since a register of another size has its clock pin elsewhere and
# its clock net would be routed again: its loads move behind a buffer instead. Another driver
# takes the smallest larger size that clears its net; where none does, a buffer takes the far
# half of its loads, or else a clone does. A net that lost its wires earlier in this round, in
# the functional session, has no extraction here and is left to the next round, since its old
# extraction would have it mended twice.
# Three rounds, since a clone adds a load to the net ahead of it, whose driver the next round
# takes up. A driver is mended once in a session.
if {$::env(ECO_SLEW_REPAIR)} {
  set mended {}
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach {line pin} [slew_violators] {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
      if {$driver ne ""} {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $mended $name]} {
          dict set drivers $name 1
        }
      }
    }
    if {![dict size $drivers]} {
      break
    }
    puts "eco: slew repair round $round, [dict size $drivers] drivers"
    dict for {name unused} $drivers {
      dict set mended $name 1
      set cell [get_cells $name]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
        puts "eco: slew $name drives a net without wires, left to the next round"
        continue
      }
      if {[clock_tree_cell $cell]} {
        puts "eco: slew $name is a clock-tree cell and stays as it is"
        continue
      }
      if {[register_cell $cell]} {
        if {![buffer_loads $cell [all_loads $cell]]} {
          puts "eco: slew $name left over the limit"
        }
        continue
      }
      set master [get_property $cell ref_name]
      set cleared 0
      foreach {size area} [stronger_sizes $cell] {
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        if {![net_slew_misses $net]} {
          puts "eco: slew $name $master to $size"
          set cleared 1
          break
        }
      }
      if {!$cleared} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set far [far_loads $cell]
        if {![buffer_loads $cell $far] && ![clone_driver $cell $far]} {
          puts "eco: slew $name $master left over the limit"
        }
      }
    }
  }
  report_check_types -max_slew -violators
}

# LONG WIRES
# With ECO_SPLIT_WIRES, a net still over the limit after the steps above, which sizes and clones
# cannot mend because its own wire is too long, takes buffers at even steps along the way from
# its driver to the middle of its loads, one for every 45 um. Output ports count as loads here,
# since the steps above see only the pins of cells. The buffers are BUFx12f: the new nets have
# no extraction in this session, and on the compact layout a BUFx6f half way along 56 um drove
# the 26 loads of register-block net _15749_ at 153.1 ps at SS once routed
# (runs/relayout-b73d956.rst).
proc wire_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  return [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text]
}

proc point_of {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  return [list $x $y]
}

if {[info exists ::env(ECO_SPLIT_WIRES)] && $::env(ECO_SPLIT_WIRES)} {
  set step [expr {45 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach {line name} [wire_violators] {
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      dict set nets [get_full_name [get_nets -of_objects $object]] 1
    } else {
      dict set nets [[[$block findBTerm $name] getNet] getName] 1
    }
  }
  set split 0
  dict for {name unused} $nets {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [point_of [get_full_name $driver]] from_x from_y
    set to_x 0
    set to_y 0
    foreach load $loads {
      lassign [point_of $load] x y
      incr to_x $x
      incr to_y $y
    }
    set to_x [expr {$to_x / [llength $loads]}]
    set to_y [expr {$to_y / [llength $loads]}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil(double($length) / $step)) - 1}]
    set micron [$block getDbUnitsPerMicron]
    # insert_buffer leaves the net on the load side, so the buffer nearest the driver goes first
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      set location [list [expr {($from_x + $fraction * ($to_x - $from_x)) / $micron}] \
        [expr {($from_y + $fraction * ($to_y - $from_y)) / $micron}]]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -location $location \
        -buffer_name split_wire$split -net_name split_wire_net$split]
      # insert_buffer numbers the names that it is given; the net on the driver's side is new
      if {[catch {$buffer getName}]} {
        set buffer [sta::sta_to_db_inst $buffer]
      }
      set estimated 0
      foreach iterm [$buffer getITerms] {
        set split_net [$iterm getNet]
        if {$split_net ne "NULL" && ![$split_net isSpecial] && [$split_net getName] ne [get_full_name $net]} {
          estimate_wire $split_net
          incr estimated
        }
      }
      if {$estimated != 1} {
        error "eco: [$buffer getName] has $estimated new nets"
      }
      incr split
    }
    puts [format "eco: slew %s, %.1f um from driver to loads, %d buffers" $name [expr {double($length) / $micron}] $count]
  }
  puts "eco: $split buffers on long wires"
}

# HOLD REPAIR
# Buffers for what the swaps left, with a margin for the wires that the new cells will get
remove_fillers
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
set hold_clocks [expr {[info exists ::env(ECO_HOLD_CLOCKS)] && $::env(ECO_HOLD_CLOCKS)}]
set blockages [expr {$hold_clocks && [llength $placed] ? [block_clock_sites $block] : {}}]
detailed_placement
if {[llength $blockages]} {
  set under [cells_under_blockages $block [lmap cell $placed {sta::sta_to_db_inst $cell}] $blockages]
  if {[llength $under]} {
    error "eco: new cells under held clock wires: $under"
  }
  puts "eco: [llength $placed] new or resized cells kept clear of [llength $blockages] clock wire shapes"
  unblock_sites $blockages
}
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
# In a round that holds the clock wires (ECO_HOLD_CLOCKS) no clock net may lose them.
dict for {name net} $changed_nets {
  if {$hold_clocks && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    error "eco: clock net $name would lose its wires"
  }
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
