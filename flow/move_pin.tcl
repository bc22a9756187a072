read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# One pin pitch north, on the same track grid
set pin [$block findBTerm td_valid]
foreach bpin [$pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $lx [expr {$ly + round(0.672 * $micron)}] $ux [expr {$uy + round(0.672 * $micron)}]
  }
}
puts "move_pin: td_valid moved 0.672 um north"
write_db $::env(PIN_MOVED_ODB)
