# A copy of a database with one supply strap moved, for showing that check_grid_frozen.tcl fails
# on it (make check-grid-frozen-fault). It moves the first M9 stripe of VDD east by 48 database
# units (0.048 um) and writes the copy to STRAP_ODB.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set moved 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    set layer [$box getTechLayer]
    set shift 48
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $shape
    puts "move_strap: VDD M9 strap at x $x0 to $x1 moved east by $shift database units"
    set moved 1
    break
  }
  if {$moved} {
    break
  }
}
if {!$moved} {
  puts "move_strap: FAIL no M9 strap on VDD"
  exit 1
}
write_db $::env(STRAP_ODB)
