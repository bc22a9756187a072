# Prints the cell area of a layout, in um2, as sign-off's cell_area_um2 counts it: every
# instance that is neither a macro (a block master) nor a tap, filler or decap cell. The muting
# revision's sign-off subtracts this figure of the production revision's routed database, so
# that its added-area goal follows the layout that it starts from.
#   CELL_AREA_ODB=build/.../eco/6_final.odb openroad -no_init -exit flow/cell_area.tcl
set path $::env(CELL_AREA_ODB)
if {![file exists $path]} {
  puts stderr "cell_area: no database $path"
  exit 1
}
set database [odb::dbDatabase_create]
odb::read_db $database $path
set block [[$database getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr count
}
if {$count == 0} {
  puts stderr "cell_area: $path has no standard cells"
  exit 1
}
puts [format "cell_area_um2 %.5f cells %d" $area $count]
