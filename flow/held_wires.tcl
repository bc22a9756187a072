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

# CELLS UNDER HELD WIRES
# The router never checks a held wire against a cell's own shapes, since both are fixed to it.
# A new or resized cell, such as a scan flop with its M2 pin bars, that lies under a held wire
# on M1, V1 or M2 would therefore keep a short or a spacing error. Each such pair is returned as
# "cell layer shape net". With outline set, the cell's whole area counts on M2 as well, since
# its pins reach M2 by vias on the tracks over it.
proc shape_boxes {inst outline} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box getTechLayer] [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list [$box getTechLayer] obstruction $box]
  }
  set placed {}
  if {$outline} {
    lappend placed [list M2 outline $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  foreach entry $boxes {
    lassign $entry layer name box
    if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
      continue
    }
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch $orient {
      R0 {}
      MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
      MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
      R180 {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      default {error "eco: [$inst getName] has orientation $orient"}
    }
    lappend placed [list [$layer getName] $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $placed
}

proc held_shapes_near {wires tiles tile} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach {name wire} $wires {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$point x] + [$box xMin]}] \
              [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          if {$layer ni {M1 V1 M2}} {
            continue
          }
          for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
            for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
              if {[dict exists $tiles $x,$y]} {
                dict lappend found $x,$y [list $name {*}$box]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

proc cells_under_held_wires {block cells wires outline} {
  set tech [$block getTech]
  set tile 1000
  set tiles {}
  set cell_boxes {}
  foreach inst $cells {
    set boxes [shape_boxes $inst $outline]
    dict set cell_boxes [$inst getName] $boxes
    foreach box $boxes {
      lassign $box layer name x1 y1 x2 y2
      set spacing [[$tech findLayer $layer] getSpacing]
      for {set x [expr {($x1 - $spacing) / $tile}]} {$x <= ($x2 + $spacing) / $tile} {incr x} {
        for {set y [expr {($y1 - $spacing) / $tile}]} {$y <= ($y2 + $spacing) / $tile} {incr y} {
          dict set tiles $x,$y 1
        }
      }
    }
  }
  set near [held_shapes_near $wires $tiles $tile]

  set conflicts {}
  dict for {name boxes} $cell_boxes {
    foreach box $boxes {
      lassign $box layer shape x1 y1 x2 y2
      set spacing [[$tech findLayer $layer] getSpacing]
      for {set x [expr {($x1 - $spacing) / $tile}]} {$x <= ($x2 + $spacing) / $tile} {incr x} {
        for {set y [expr {($y1 - $spacing) / $tile}]} {$y <= ($y2 + $spacing) / $tile} {incr y} {
          if {![dict exists $near $x,$y]} {
            continue
          }
          foreach other [dict get $near $x,$y] {
            lassign $other net other_layer u1 v1 u2 v2
            if {$other_layer ne $layer} {
              continue
            }
            if {$u1 < $x2 + $spacing && $u2 > $x1 - $spacing && $v1 < $y2 + $spacing && $v2 > $y1 - $spacing} {
              lappend conflicts "$name $layer $shape $net"
            }
          }
        }
      }
    }
  }
  return [lsort -unique $conflicts]
}
