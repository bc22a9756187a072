source $::env(SCRIPTS_DIR)/util.tcl
source flow/held_wires.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# RELEASED NETS
# The router checks a routed wire against the held nets' special wires, but not for corner
# spacing or end-of-line rules, which sign-off's routing check then finds. So each violation
# that sign-off listed in the round before releases both of its nets, and every other net with a
# wire on M2 to M4 within ECO_RELEASE_UM of it, so that the wires around it are routed together
# under every rule. A clock net, or a net with wire on V5 or above, keeps its wires, since the
# tree and the upper masks stay as they are, and only the other nets around it are released.
set released {}
set released_wires {}
set kept {}
if {[info exists ::env(ECO_VIOLATIONS)] && $::env(ECO_VIOLATIONS) ne ""} {
  set radius [expr {round($::env(ECO_RELEASE_UM) * $micron)}]
  set file [open $::env(ECO_VIOLATIONS)]
  set sites {}
  set names {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^[^:]+: (\S+) and (\S+) at ([-\d.]+) ([-\d.]+) um$} $line - first second x y]} {
      error "eco_metal_route: cannot read '$line'"
    }
    lappend names $first $second
    lappend sites [list [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
  }
  close $file
  set candidates {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_metal_route: no net $name"
    }
    dict set candidates [$net getName] $net
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $candidates [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni {M2 M3 M4}} {
        continue
      }
      foreach site $sites {
        lassign $site x y
        if {$x1 <= $x + $radius && $x2 >= $x - $radius && $y1 <= $y + $radius && $y2 >= $y - $radius} {
          dict set candidates [$net getName] $net
          break
        }
      }
      if {[dict exists $candidates [$net getName]]} {
        break
      }
    }
  }
  dict for {name net} $candidates {
    set upper 0
    foreach shape [wire_shapes $net] {
      if {[regexp {^(M[6-9]|V[5-8]|VIA[5-8])} [lindex $shape 0]]} {
        set upper 1
      }
    }
    if {$upper || [$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
      lappend kept $name
      continue
    }
    dict set released_wires $name [$net getWire]
    [$net getWire] detach
    $net clearGuides
    lappend released $name
  }
}
puts "eco_metal_route: [llength $released] nets released around the violations of the round before: $released"
puts "eco_metal_route: [llength $kept] nets kept there, clock nets or with wire above M5: $kept"

# NETS TO ROUTE AND NETS HELD
# Every signal net that kept its wires is held, as special wires or as set out below, and only the nets without
# wires are routed.
set open {}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    dict set open [$net getName] $net
  } else {
    dict set held [$net getName] $net
  }
}
puts "eco_metal_route: [dict size $open] nets to route, [dict size $held] nets held"
set fixed [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "fixed"}]
if {![dict size $open] && !$fixed} {
  error "eco_metal_route: no net to route"
}

# With ECO_HOLD = fixed, only clock nets and nets with wire above M5 are held, and every other
# net keeps its wires as a routed net of its own, which the router takes up only where a rule
# fails around it. The router then applies every rule between the new wires and those nets,
# which it does not against held ones.
set free {}
if {$fixed} {
  dict for {name net} $held {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
      continue
    }
    set upper 0
    foreach shape [wire_shapes $net] {
      if {[regexp {^(M[6-9]|V[5-8]|VIA[5-8])} [lindex $shape 0]]} {
        set upper 1
        break
      }
    }
    if {!$upper} {
      dict set free $name $net
    }
  }
  dict for {name net} $free {
    dict unset held $name
  }
  puts "eco_metal_route: [dict size $free] nets keep their wires unheld"
}

set before {}
set wires {}
dict for {name net} $free {
  dict set before $name [wire_shapes $net]
}
dict for {name net} $held {
  dict set before $name [wire_shapes $net]
  dict set wires $name [hold_net $net]
}

clear_access_points $block

# ROUTING
# The new wires stay on M1 to M5, so that V5 and every layer above keep every shape.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M5
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

# A released net that global routing takes above M5, where the held wires leave no room, gets
# its own wires back and is held with the others.
foreach name $released {
  set net [dict get $open $name]
  set upper 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 5} {
      set upper 1
    }
  }
  if {$upper} {
    $net clearGuides
    [dict get $released_wires $name] attach $net
    dict set before $name [wire_shapes $net]
    dict set wires $name [hold_net $net]
    dict set held $name $net
    dict unset open $name
    puts "eco_metal_route: $name is held again, since global routing took it above M5"
  }
}
dict for {name net} $free {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 5} {
      $net clearGuides
      dict set wires $name [hold_net $net]
      dict set held $name $net
      dict unset free $name
      break
    }
  }
}
dict for {name net} $open {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 5} {
      error "eco_metal_route: global routing takes $name above M5"
    }
  }
}
# With ECO_HOLD = unguided, the held nets stay special wires for global routing alone: held as
# routed nets, their wires filled M2 to M5 in its count, and it took seven of the 51 new nets
# onto M6. For detailed routing each held net, the clock nets too, becomes an ordinary routed net
# without guides again, as the production revision's routing round keeps its clock nets
# (flow/eco_route.tcl): the router reads those wires under every rule and routes only the nets
# with guides. Each held net's own wire is detached and the router gets a copy, so that the
# original, with DEF's TAPER marks, is attached again afterwards.
set originals {}
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "unguided"} {
  dict for {name wire} $wires {
    set net [dict get $held $name]
    release_net $net $wire
    $net clearGuides
    $wire detach
    [odb::dbWire_create $net] append $wire
    dict set originals $name $wire
  }
  set wires {}
  puts "eco_metal_route: [dict size $originals] nets keep their wires without guides"
}

# A round that holds only the fixed nets stops after ECO_END_ITER passes, since the violations
# that it cannot clear lie against wires that it may not take up.
set passes [expr {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne "" ? $::env(ECO_END_ITER) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -droute_end_iter $passes -verbose 1

dict for {name wire} $wires {
  release_net [dict get $held $name] $wire
}
set copies_changed 0
dict for {name original} $originals {
  set net [dict get $held $name]
  if {[wire_shapes $net] ne [dict get $before $name]} {
    puts "eco_metal_route: the router changed the wires of $name"
    incr copies_changed
  }
  odb::dbWire_destroy [$net getWire]
  $original attach $net
}
if {$copies_changed} {
  error "eco_metal_route: the router changed the wires of $copies_changed nets without guides"
}

# CHECKS
set changed 0
dict for {name net} $held {
  if {[wire_shapes $net] ne [dict get $before $name]} {
    puts "eco_metal_route: held net $name changed its wires"
    incr changed
  }
}
if {$changed} {
  error "eco_metal_route: $changed held nets changed their wires"
}
set moved {}
dict for {name net} $free {
  if {[wire_shapes $net] ne [dict get $before $name]} {
    lappend moved $name
  }
}
puts "eco_metal_route: [llength $moved] unheld nets changed their wires: $moved"
set unrouted 0
set upper 0
dict for {name net} $open {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
  foreach shape [wire_shapes $net] {
    if {[regexp {^(M[6-9]|V[5-8]|VIA[5-8])} [lindex $shape 0]]} {
      puts "eco_metal_route: $name has wire on [lindex $shape 0]"
      incr upper
    }
  }
}
if {$unrouted || $upper} {
  error "eco_metal_route: $unrouted nets unrouted, $upper shapes above M5"
}
set report [open $::env(REPORTS_DIR)/5_metal_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco_metal_route: [dict size $open] nets routed, [dict size $held] held nets unchanged, $markers violations in the router's own check"

write_db $::env(ECO_OUTPUT)
