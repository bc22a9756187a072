# Fault case for check-clock-frozen: the first routed clock leaf loses its wires
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [string match clknet_leaf_* [$net getName]]} {
    puts "cut_clock_wire: [$net getName] loses its wires"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_def $::env(CLOCK_DEF)
