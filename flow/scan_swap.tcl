set block [ord::get_db_block]
set db [ord::get_db]

if {[llength [[$block getTopModule] getModInsts]] > 0} {
  error "scan_swap: the netlist is hierarchical, the swap needs a flat block"
}

# Follow a clock net back through buffers and clock gates to its input port.
# An inverter ends the search, because an inverted clock would need its own chain.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FIND PLAIN FLOPS
set flops {}
set unsupported {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} {
    dict lappend unsupported $cell [$inst getName]
  }
}

# Yosys maps to DFFHQx4 (output Q) unless it is a dont_use cell, and the falling-edge,
# set-reset and latch cells have no scan twin with the same function.
dict for {cell names} $unsupported {
  puts "scan_swap: [llength $names] instances of $cell, for example [lindex $names 0]"
}
if {[dict size $unsupported] > 0} {
  error "scan_swap: cells without a scan twin ([dict keys $unsupported]); DFFHQx4 belongs in DONT_USE_CELLS"
}

# CLOCK DOMAINS
set domains {}
set unclocked {}
set swaps {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk s_axi_aclk}} {
    lappend unclocked "[$inst getName] ($port)"
  }
  dict incr domains $port
  lappend swaps [linsert $flop end $port]
}
if {[llength $unclocked] > 0} {
  error "scan_swap: [llength $unclocked] flops not clocked from clk or s_axi_aclk: [lrange $unclocked 0 9]"
}

# CONSTRAINTS ON FLOPS
# Rebuilding a flop silently drops every constraint that names its pins or the instance,
# and write_sdc then leaves an exception without its points. Stop instead.
close [file tempfile sdc .sdc]
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set text [read $channel]
close $channel
file delete $sdc
set names {}
foreach swap $swaps {
  dict set names [string map {\\ {}} [[lindex $swap 0] getName]] 1
}
set named {}
foreach {-> kind objects} [regexp -all -inline {get_(pins|cells) \{([^\}]*)\}} $text] {
  foreach object [split [string map {\\ {}} $objects]] {
    if {$kind eq "pins"} {
      set object [file dirname $object]
    }
    if {[dict exists $names $object]} {
      lappend named $object
    }
  }
}
if {[llength $named] > 0} {
  error "scan_swap: the SDC names [llength $named] flops that the swap rebuilds, for example [lindex $named 0];\
    constrain them by port or clock, or after the swap"
}

# SWAP
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name
# with the same D, CLK and QN nets. SI stays open for the stitcher.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach swap $swaps {
  lassign $swap inst scan_cell port
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_cell] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ni {NONE UNPLACED}} {
    $scan_flop setPlacementStatus $status
  }
  odb::dbStringProperty_create $scan_flop scan_clock $port
}

# REPORT
dict for {port count} $domains {
  puts "scan_swap: $count flops on $port"
}
puts "scan_swap: [llength $flops] flops swapped to SDFH"
