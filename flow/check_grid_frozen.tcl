# Every special wire shape of the supply nets, as a count per shape key
proc grid_shapes {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer -
        set via -
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.4f [expr {double($value) / $micron}]
        }]
        dict incr shapes [list [$net getName] $layer $via {*}$corners]
      }
    }
  }
  return $shapes
}

foreach path [list $::env(GRID_BASE_ODB) $::env(GRID_ODB)] {
  if {![file readable $path]} {
    puts "check_grid_frozen: FAIL $path can't be read"
    exit 1
  }
}
set base [grid_shapes $::env(GRID_BASE_ODB)]
set current [grid_shapes $::env(GRID_ODB)]

# An empty grid would compare equal to another empty grid.
foreach {name shapes} [list $::env(GRID_BASE_ODB) $base $::env(GRID_ODB) $current] {
  set nets [lsort -unique [lmap key [dict keys $shapes] { lindex $key 0 }]]
  if {[llength $nets] < 2} {
    puts "check_grid_frozen: FAIL $name has supply wires on [llength $nets] nets"
    exit 1
  }
  puts "check_grid_frozen: $name has [dict size $shapes] distinct supply shapes on [join $nets {, }]"
}

# SHAPE BY SHAPE
set differences {}
set changed 0
foreach key [lsort -unique [concat [dict keys $base] [dict keys $current]]] {
  set before [expr {[dict exists $base $key] ? [dict get $base $key] : 0}]
  set after [expr {[dict exists $current $key] ? [dict get $current $key] : 0}]
  if {$before != $after} {
    lappend differences [list $key $before $after]
    incr changed [expr {abs($after - $before)}]
  }
}

foreach difference [lrange $differences 0 9] {
  lassign $difference key before after
  puts "check_grid_frozen: net [lindex $key 0] layer [lindex $key 1] via [lindex $key 2]\
    box ([join [lrange $key 3 end] { }]): $before in the base, $after here"
}
if {[llength $differences] > 0} {
  puts "check_grid_frozen: FAIL $changed supply shapes differ"
  exit 1
}
puts "check_grid_frozen: PASS"
