# WIRE SHAPES
# A net's wires as a sorted list of layer or via names with their boxes, so that two states
# of a net can be compared shape by shape.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort -unique $shapes]
}

# HELD NETS
# A held net takes its wires as special wires, which the router reads as fixed shapes of that
# net and never rips up. Its own wire is detached meanwhile and attached again afterwards, so
# that it comes back exactly as it was.
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return $wire
}

proc release_net {net wire} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  $wire attach $net
}

# The access points that the last route stored stop the router (DRT-0300) once the nets that
# they served are special, so they are cleared and found again.
proc clear_access_points {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# SITES UNDER HELD CLOCK WIRES
# A new cell that legalisation puts under a held clock wire on M2, or under one of its vias to
# M1 or M3, can have a pin that no wire reaches without crossing it, and the router then shorts
# the new net to the held wire: four such shorts were left in the muting revision. While new
# cells are legalised in a round that holds the clock wires, placement blockages over those
# shapes keep them out of the sites below, and are removed afterwards.
proc block_clock_sites {block} {
  set blockages {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape name x0 y0 x1 y1
      if {$name in {M1 M2} || [string match {VIA12*} $name] || [string match {VIA23*} $name]} {
        lappend blockages [list [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $blockages
}

proc unblock_sites {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy [lindex $blockage 0]
  }
}

# New cells that stand under a held clock wire all the same, which the caller reports as an
# error. The shapes are binned by 2 um so that each cell is compared with its neighbours alone.
proc cells_under_blockages {block cells blockages} {
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach blockage $blockages {
    lassign $blockage object x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set under {}
  foreach inst $cells {
    set box [$inst getBBox]
    set hit 0
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin && !$hit} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin && !$hit} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach area [dict get $bins $bx,$by] {
          lassign $area x0 y0 x1 y1
          if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend under [$inst getName]
    }
  }
  return $under
}

# VIOLATIONS BY SOURCE
# The detailed router's report (-output_drc) as the number of violations that name a signal net
# among their sources, the number that name only held nets (keys of the dict held), supply nets
# and cells, and the kinds of the latter with their counts. A report that is not read in full,
# or names a net that the design does not have, is an error.
proc violation_sources {block text held} {
  set signal 0
  set others 0
  set kinds {}
  foreach {all kind sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    set named_signal 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      # The database keeps some names with escaped brackets and the report prints them as they
      # are; a name is looked up as printed and then without its escapes.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        regsub -all {\\(.)} $name {\1} name
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "the router's report names net $name, which the design does not have"
      }
      if {![dict exists $held [$net getName]] && ![$net isSpecial]} {
        set named_signal 1
      }
    }
    if {$named_signal} {
      incr signal
    } else {
      incr others
      dict incr kinds [string trim $kind]
    }
  }
  if {[regexp -all {violation type} $text] != $signal + $others} {
    error "the router's report of violations was not read in full"
  }
  return [list $signal $others $kinds]
}
