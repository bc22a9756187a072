# REGISTER BLOCK SEEDS
# Writes the global-placement positions of the register block's named cells in the base
# revision's layout (SEED_ODB) to SEED_CSV, with the west edge of the core and of the first bank
# column, for flow/seed_registers.tcl. Run by make for the compact layout; the file is rebuilt
# from the base layout and is not kept in the repository.
read_db $::env(SEED_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set bank_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set x [[$inst getBBox] xMin]
    if {$bank_west eq {} || $x < $bank_west} {
      set bank_west $x
    }
  }
}
if {$bank_west eq {}} {
  error "register_seeds: no bank macro in $::env(SEED_ODB)"
}
set rows {}
foreach inst [$block getInsts] {
  if {[string match regs.* [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "register_seeds: [$inst getName] is [$inst getPlacementStatus], not PLACED"
    }
    set box [$inst getBBox]
    lappend rows [format "%s,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / $micron}] \
      [expr {[$box yMin] / $micron}]]
  }
}
if {[llength $rows] < 500} {
  error "register_seeds: only [llength $rows] register block cells in $::env(SEED_ODB)"
}
set out [open $::env(SEED_CSV).new w]
puts $out [format "#core_west,%.3f" [expr {[[$block getCoreArea] xMin] / $micron}]]
puts $out [format "#bank_west,%.3f" [expr {$bank_west / $micron}]]
puts $out [join [lsort $rows] \n]
close $out
file rename -force $::env(SEED_CSV).new $::env(SEED_CSV)
puts "register_seeds: [llength $rows] cells from $::env(SEED_ODB)"
