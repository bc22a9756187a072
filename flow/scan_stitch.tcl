set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [$output getInst]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Net that a port reaches inside the block, behind the buffer that buffer_ports may have added
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Input port that drives a net through buffers and inverters alone, if any
proc feeding_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops whose D pins a net reaches through buffers and inverters, or "" where it reaches other logic
proc flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [flop_loads [[$inst findITerm Y] getNet]]
      if {$next eq ""} {
        return ""
      }
      lappend flops {*}$next
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } else {
      return ""
    }
  }
  return [lsort -unique $flops]
}

# Remove a tie or buffer whose output has lost its last load, and whatever fed only it
proc remove_dead_driver {inst} {
  while {$inst ne "" && [regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && [$output getITermCount] + [$output getBTermCount] > 1} {
      return
    }
    set input ""
    if {[$inst findITerm A] ne "NULL"} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input eq "" || $input eq "NULL"} {
      return
    }
    set inst [driver_of $input]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  set micron [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Order one group of units as a U: north along its western half, back south along its
# eastern half, so that both ends of the chain lie on the south edge beside the scan pins.
# Each half is swept in bands of eight rows, alternating east and west.
proc order_u {units band} {
  set units [lsort -real -index 1 $units]
  set half [expr {([llength $units] + 1) / 2}]
  set order {}
  foreach side [list [lrange $units 0 $half-1] [lrange $units $half end]] direction {1 -1} {
    set bands {}
    foreach unit $side {
      dict lappend bands [expr {int([lindex $unit 2] / $band)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_clock]
  if {$property ne "NULL"} {
    dict lappend flops [$property getValue] $inst
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    error "scan_stitch: [$inst getName] ([[$inst getMaster] getName]) was not swapped for scan"
  }
}
foreach clock {clk s_axi_aclk} {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock; scan_swap.tcl must run after floorplan"
  }
}

# SYNCHRONISER PAIRS
# A flop fed straight from an input port is kept off both chain ends. When its output reaches
# only one other flop, that second stage follows it in the chain, so that the first stage of
# a reset synchroniser drives its own second stage and nothing else.
set port_fed {}
set second_stage {}
foreach clock {clk s_axi_aclk} {
  foreach inst [dict get $flops $clock] {
    set port [feeding_port [[$inst findITerm D] getNet]]
    if {$port eq ""} {
      continue
    }
    dict set port_fed $inst $port
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [flop_loads $output]
    if {[llength $loads] == 1 && [lindex $loads 0] ne $inst} {
      dict set second_stage $inst [lindex $loads 0]
    }
  }
}
set followers [dict values $second_stage]
puts "scan_stitch: [dict size $port_fed] flops fed from ports, [dict size $second_stage] of them with a second stage"

# UNITS
# A unit is a flop, or a first stage with its second stage, and is placed where its first flop is
set units {}
foreach clock {clk s_axi_aclk} {
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    dict lappend units $clock [list $members {*}[center $inst]]
  }
}

# CORE CHAINS
# Chains 0 to 14 take stripes of equal flop count from west to east, numbered in the order
# of their scan_in pins along the edge.
set band [expr {8.0 * [[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
set clk_units [lsort -real -index 1 [dict get $units clk]]
set total [llength [dict get $flops clk]]
set stripes {}
set done 0
foreach unit $clk_units {
  dict lappend stripes [expr {min(14, $done * 15 / $total)}] $unit
  incr done [llength [lindex $unit 0]]
}
set pins {}
for {set i 0} {$i < 15} {incr i} {
  lassign [[$block findBTerm "scan_in\[$i\]"] getFirstPinLocation] placed x y
  lappend pins [list $i $x]
}
set pins [lsort -integer -index 1 $pins]
set chains {}
for {set k 0} {$k < 15} {incr k} {
  dict set chains [lindex $pins $k 0] [order_u [dict get $stripes $k] $band]
}

# AXI CHAIN
dict set chains 15 [order_u [dict get $units s_axi_aclk] $band]

# CHAIN ENDS
# A chain runs from its scan_in pin towards its scan_out pin. A flop fed from an input port
# is kept off both ends, because at the tail its output would also reach scan_out and at the
# head its SI would be a second port input. The nearest other unit is moved to that end.
dict for {index order} $chains {
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] in_placed in_x
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] out_placed out_x
  if {$in_placed && $out_placed && $in_x > $out_x} {
    set order [lreverse $order]
  }
  for {set k [expr {[llength $order] - 1}]} {$k > 0} {incr k -1} {
    if {![dict exists $port_fed [lindex $order $k 0 end]]} {
      break
    }
  }
  set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
  for {set k 0} {$k < [llength $order] - 1} {incr k} {
    if {![dict exists $port_fed [lindex $order $k 0 0]]} {
      break
    }
  }
  set order [linsert [lreplace $order $k $k] 0 [lindex $order $k]]
  set flop_order {}
  foreach unit $order {
    lappend flop_order {*}[lindex $unit 0]
  }
  dict set chains $index $flop_order
}

# STITCH
# Each chain stays in one clock domain and its gated branches share that domain's root, so the
# shift paths are ordinary hold paths for the flow's repair and no lockup latch is needed.
set test_mode [port_net $block test_mode]
set core [$block getCoreArea]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set report [open $chain_file w]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
dict for {index order} [lsort -integer -stride 2 -index 0 $chains] {
  # port buffer on scan_in, since the flow buffered the ports before the chains existed
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] placed x y
  if {!$placed} {
    lassign [[lindex $order 0] getLocation] x y
  }
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - 1000))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]
  $buffer setPlacementStatus PLACED

  set wire 0.0
  set last ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    if {$last ne ""} {
      lassign [center $last] x0 y0
      lassign [center $flop] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $flop
  }

  # test_mode gate on scan_out, in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  if {[$old getITermCount] + [$old getBTermCount] == 0} {
    odb::dbNet_destroy $old
  } elseif {[$old getITermCount] + [$old getBTermCount] == 1} {
    remove_dead_driver [driver_of $old]
  }
  set net [odb::dbNet_create $block "scan_out\[$index\]"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_$index"]
  }
  $port connect $net
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$vt] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  lassign [$port getFirstPinLocation] placed x y
  if {!$placed} {
    lassign [$last getLocation] x y
  }
  foreach cell [list $gate $buffer] {
    $cell setLocation [expr {max([$core xMin], min($x, [$core xMax] - 1000))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]
    $cell setPlacementStatus PLACED
  }

  set clock [[odb::dbStringProperty_find $last scan_clock] getValue]
  set length [llength $order]
  puts [format "scan_stitch: chain %2d %-10s %5d flops, %5d inversions, %8.1f um between flops" \
    $index $clock $length $length $wire]
  puts $report "chain $index $clock length $length inversions $length"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan_stitch: chains written to $chain_file"
