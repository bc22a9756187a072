source flow/held_wires.tcl
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

# USED SPARES AND CHANGED NETS
set file [open $::env(IMAGE_SPARES)]
set used [split [string trim [read $file]] "\n"]
close $file
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IMAGE_START_ODB)
set start [[$start_db getChip] getBlock]

# CELLS
# Cells of the register block in its colour, other cells grey, used spare cells marked
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set layer macro
  } elseif {$name in $used} {
    set layer new
  } elseif {[string match spare_* $name]} {
    set layer spare
  } elseif {[string match regs.* $name]} {
    set layer regs
  } else {
    set layer other
  }
  puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# NEW WIRES
# Every net whose wires differ from the start database, drawn over the cells
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set old [$start findNet [$net getName]]
  set shapes [wire_shapes $net]
  if {$old ne "NULL" && $shapes eq [wire_shapes $old]} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer u1 v1 u2 v2
    if {[string match VIA* $layer]} {
      continue
    }
    puts $out "wire $u1 $v1 $u2 $v2"
    set x1 [expr {min($x1, $u1)}]
    set y1 [expr {min($y1, $v1)}]
    set x2 [expr {max($x2, $u2)}]
    set y2 [expr {max($y2, $v2)}]
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
puts $out "window [expr {round($x1) - $margin}] [expr {round($y1) - $margin}] [expr {round($x2) + $margin}] [expr {round($y2) + $margin}]"
close $out
