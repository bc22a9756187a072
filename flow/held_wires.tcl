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
