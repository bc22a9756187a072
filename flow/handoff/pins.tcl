source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGES
# Each pin is placed on the edge that its shape touches. West and east run from south to north,
# north and south from west to east.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "handoff pins: [$bterm getName] has no single pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } else {
    error "handoff pins: [$bterm getName] is not on the die's edge"
  }
  lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}

set file [open $::env(HANDOFF_DIR)/mykonos_sfb_pins.csv w]
puts $file "edge,order,pin,direction,layer,position_um,x_um,y_um"
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge position name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f" $edge [incr order] $name $direction $layer $position $x $y]
  }
}
close $file
puts "handoff pins: [llength $rows] pins"
