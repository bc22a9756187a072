source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/held_wires.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_sdc $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)

# GUIDES
# Global routing writes a guide for every net, and the detailed router takes up every net that
# has one and routes it afresh over its old wires, which gave 726,697 violations in the first
# try of this stage. So the guides of the nets that kept their wires are removed again, and the
# router works only on the nets that the repair sessions left without wires.
proc unrouted_nets {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

proc guide_unrouted_nets {block} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# Routing beside the kept wires left hundreds of spacing violations on M1 and M2 and pins
# without access (DRT-1231) in earlier tries, for a handful of new nets. With ECO_REROUTE_ALL
# every signal net loses its wires instead and the router starts afresh on new guides, as the
# flow's own detailed route did. The wires go first, since global routing leaves out a net that
# still has them. A round that changed no wire (flavour swaps alone) keeps every wire.
#
# With ECO_KEEP_GUIDES as well, the nets that kept their wires keep their global-route guides
# from the routed layout too, and only the changed nets take new ones. A fresh global route of
# every net gave other paths than the flow's own, whose repair had been timed on them: on the
# compact layout, one resized gate and every net routed again on new guides took setup at SS
# from +8.7 to -18.0 ps and the worst transition from 150.7 to 191.2 ps (runs/compact.rst).
#
# A held clock net routes on no guide (CLOCK NETS below), so its guides are not kept: the
# production revision's clock nets have none, since its round held them.
proc saved_guides {block clock_nets} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {![llength $guides]} {
      error "eco: net [$net getName] has wires but no guides to keep"
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc restore_guides {block saved} {
  set count 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    $net clearGuides
    # A net lists its newest guide first, so they are created last to first, in their old order.
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
      incr count
    }
  }
  puts "eco: [dict size $saved] nets keep their $count guides"
}

# CLOCK NETS
# The production and muting revisions keep the frozen clock tree's wires. With ECO_HOLD_CLOCKS
# every clock net keeps its wires through the round as an ordinary routed net without guides,
# which the detailed router reads and routes around but neither rips up nor routes again, and
# the script compares its shapes before and after. Held as special wires instead, the clock nets
# kept every shape too, but the router does not apply corner spacing and end-of-line rules
# against special wires, and sign-off's router check found 115 such violations beside them
# (runs/relayout-b73d956.rst). The router writes the nets that it reads back with the same
# shapes but without DEF's TAPER mark on the pin segments of nets with a non-default rule
# (runs/eco-9ff9c92.rst). So each held net's own wire is detached before routing and the router
# gets a copy of it. After routing, the copy's shapes are compared with the original's, the copy
# is destroyed and the original wire is attached again, marks and all.
set hold_clocks [expr {[info exists ::env(ECO_HOLD_CLOCKS)] && $::env(ECO_HOLD_CLOCKS)}]
set clock_nets {}
if {$hold_clocks} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set clock_nets [$net getName] $net
    }
  }
  if {![llength $clock_nets]} {
    error "eco: no routed clock net to hold"
  }
}

set unrouted [unrouted_nets $block]
if {$::env(ECO_REROUTE_ALL) && $unrouted > 0} {
  set keep_guides [expr {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)}]
  if {$keep_guides} {
    set saved [saved_guides $block $clock_nets]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if {$keep_guides} {
    restore_guides $block $saved
  }
  set unrouted [unrouted_nets $block]
} elseif {$unrouted > 0} {
  guide_unrouted_nets $block
}
puts "eco: $unrouted nets to route"

# The router's copy of each held clock net gives way to the net's own wire.
proc restore_clock_wires {block clock_wires} {
  dict for {name original} $clock_wires {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $original attach $net
  }
}

set clock_shapes {}
set clock_wires {}
if {$hold_clocks && $unrouted > 0} {
  dict for {name net} $clock_nets {
    dict set clock_shapes $name [wire_shapes $net]
    $net clearGuides
    set original [$net getWire]
    $original detach
    set copy [odb::dbWire_create $net]
    $copy append $original
    dict set clock_wires $name $original
  }
  puts "eco: [dict size $clock_nets] clock nets keep their wires, without guides"
}

# DETAILED ROUTING
# The router can stop on a pin of an untouched net that has lost its access point beside a new
# cell (DRT-1231). Such nets lose their wires too, and the database is written for another
# session to route, because a second detailed_route in the same session starts from the first
# one's half-finished state.
if {$unrouted > 0} {
  utl::teeStringBegin
  # With the clock nets held, the router's count stood at 458 spacing violations on M1 and M2
  # from its fifth pass to its eighth in the first try, which it had no guided net to mend, so
  # the round ends after ten passes.
  set passes [expr {$hold_clocks ? 10 : 64}]
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $passes -verbose 1}]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error "eco: detailed routing failed"
    }
    foreach {line pin} $pins {
      set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      if {[dict exists $clock_nets [$net getName]]} {
        error "eco: held clock net [$net getName] has no access at $pin"
      }
      puts "eco: [$net getName] at $pin loses its wires for the next session"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    restore_clock_wires $block $clock_wires
    write_db $::env(ECO_RETRY_OUTPUT)
    exit 3
  }
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
set changed 0
dict for {name shapes} $clock_shapes {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    puts "eco: clock net $name changed its wires"
    incr changed
  }
}
if {$changed} {
  write_db [file rootname $::env(ECO_OUTPUT)]_rejected.odb
  error "eco: $changed held clock nets changed their wires"
}
if {[dict size $clock_shapes]} {
  restore_clock_wires $block $clock_wires
  dict for {name shapes} $clock_shapes {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      error "eco: clock net $name did not take its own wire back"
    }
  }
  puts "eco: [dict size $clock_wires] clock nets have their own wires again"
}
# The router's report names the sources of each violation. Every violation with a signal net
# among them stops the stage. One between held clock nets, supply nets and cells alone is a count
# of the router's that it cannot mend, since it routes none of them: the same clock wires, rails
# and cells pass sign-off's router check in the base revision, and sign-off judges this layout
# the same way. Those are counted and listed here.
if {$unrouted > 0} {
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set text [read $report]
  close $report
  lassign [violation_sources $block $text $clock_shapes] signal held kinds
  if {$signal > 0} {
    write_db [file rootname $::env(ECO_OUTPUT)]_rejected.odb
    error "eco: $signal routing violations left at signal nets, $held at held clock nets alone"
  }
  if {$held > 0} {
    if {!$hold_clocks} {
      error "eco: $held routing violations left"
    }
    puts "eco: $held violations in the router's count between held clock nets, supply nets and cells alone: $kinds"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
