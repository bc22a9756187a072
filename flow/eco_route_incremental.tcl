source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/held_wires.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_sdc $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)
remove_fillers

# NETS TO ROUTE AND NETS HELD
# Every signal net that kept its wires is held, and only the nets that the repair sessions
# left without wires are routed.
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
puts "eco: [dict size $open] nets to route, [dict size $held] nets held"
if {![dict size $open]} {
  error "eco: no net to route"
}

# NEW CELLS AGAINST HELD WIRES
# A cell whose every signal net is open is taken as new, resized or moved. An untouched cell
# whose nets all changed is checked too. On its own shapes it passes, since the wires around it
# were legal, but with ECO_RELEASE_OVER_CELLS its outline can release nets that needed no move.
set cells {}
foreach inst [$block getInsts] {
  set pins 0
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr pins
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$pins && !$wired} {
    lappend cells $inst
  }
}
set wires {}
dict for {name net} $held {
  dict set wires $name [$net getWire]
}
set release [expr {[info exists ::env(ECO_RELEASE_OVER_CELLS)] ? $::env(ECO_RELEASE_OVER_CELLS) : 0}]
set conflicts [cells_under_held_wires $block $cells $wires $release]
foreach conflict $conflicts {
  puts "eco: held wire over a new cell: $conflict"
}
if {[llength $conflicts] && !$release} {
  error "eco: [llength $conflicts] held wires cross the shapes of new cells, which must be placed elsewhere"
}
puts "eco: [llength $cells] new, resized or moved cells"

# With ECO_RELEASE_OVER_CELLS, a held net whose wires cross a new cell is routed again instead,
# and so counts among the nets routed again.
set released {}
foreach conflict $conflicts {
  set name [lindex $conflict 3]
  if {[dict exists $held $name]} {
    set net [dict get $held $name]
    odb::dbWire_destroy [$net getWire]
    dict unset held $name
    dict unset wires $name
    dict set open $name $net
    lappend released $name
  }
}
if {[llength $released]} {
  puts "eco: [llength $released] held nets over new cells are routed again: $released"
}

set before {}
dict for {name net} $held {
  dict set before $name [wire_shapes $net]
}

# HOLDING
# Read back, the kept clock wires break the tree's double-spacing rule at about 500 pins all
# over the die, which the first route accepted. The detailed router takes up every net with a
# shape in a window that holds a violation, guides or not, and finds such a net's pins by their
# shapes, so a pin whose shape crosses the window's edge while its access points lie outside
# stops the run (DRT-1231). A held net is fixed to the router, so it is neither checked nor
# taken up.
dict for {name net} $held {
  hold_net $net
}

# The access points that the last route stored stop the router (DRT-0300) once the nets that
# they served are special, so they are cleared and found again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# GLOBAL ROUTING
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# RELEASE
dict for {name wire} $wires {
  release_net [dict get $held $name] $wire
}

# CHECKS
set changed 0
dict for {name net} $held {
  if {[wire_shapes $net] ne [dict get $before $name]} {
    puts "eco: held net $name changed its wires"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed held nets changed their wires"
}
set unrouted 0
dict for {name net} $open {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted || ![design_is_routed]} {
  error "eco: $unrouted nets left unrouted"
}
set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all {violation type} $text]
if {$markers > 0} {
  # RETRY
  # A violation that the router could not clear in its iterations sits where held wires leave
  # the nets around it one way only, as at a new cell's pin beside a start cell's pin. Every net
  # of the violation, and every net with a wire within N um of it in round N (ECO_ROUND), loses
  # its wires, and the database is written for the next round to route them; a second
  # detailed_route in this session would start from the first one's state. Net names stay as
  # the report gives them, with the escapes that the database names carry.
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  set margin [expr {round($round * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set names {}
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
    set micron [$block getDbUnitsPerMicron]
    lappend boxes [list [expr {round($x1 * $micron) - $margin}] [expr {round($y1 * $micron) - $margin}] \
      [expr {round($x2 * $micron) + $margin}] [expr {round($y2 * $micron) + $margin}]]
  }
  if {[llength $boxes] != $markers} {
    error "eco: read [llength $boxes] of $markers violations in 5_eco_drc.rpt"
  }
  set retry {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set retry [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $retry [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer u1 v1 u2 v2
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1} {
          dict set retry [$net getName] $net
          break
        }
      }
      if {[dict exists $retry [$net getName]]} {
        break
      }
    }
  }
  dict for {name net} $retry {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $markers violations left; [dict size $retry] nets within [expr {$margin / double([$block getDbUnitsPerMicron])}] um of them lose their wires for another round: [dict keys $retry]"
  write_db $::env(ECO_RETRY_OUTPUT)
  error "eco: $markers routing violations left"
}
puts "eco: [dict size $open] nets routed, [dict size $held] held nets unchanged"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
