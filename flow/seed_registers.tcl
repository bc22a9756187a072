# REGISTER BLOCK SEEDS (PRE_GLOBAL_PLACE_TCL of the compact layout)
# In the compact outline global placement moved most of the register block's settings
# registers out of the narrower west region to the east end, up to 131 um from the AXI pins and
# the ingress that read them (runs/compact.rst). The block's named cells now start from their
# places in the base revision's layout, with x scaled from the span between the core's west edge
# and the first bank column there to the same span here, and stay fixed through global
# placement, so that the cells around them (their muxes, the read data and the AXI logic) are
# placed by their wires to them. Cells that the base layout put beyond its west region are left
# free. flow/release_seeds.tcl frees the seeded cells again before repair and legalisation.
source flow/test_nets.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set x [[$inst getBBox] xMin]
    if {$bank_west eq {} || $x < $bank_west} {
      set bank_west $x
    }
  }
}
set here_west [$core xMin]
set here_east $bank_west

set seeds {}
set file [open $::env(REGISTER_SEEDS)]
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  switch -glob -- [lindex $fields 0] {
    "#core_west" { set base_west [expr {round([lindex $fields 1] * $micron)}] }
    "#bank_west" { set base_east [expr {round([lindex $fields 1] * $micron)}] }
    default { lappend seeds $fields }
  }
}
close $file
if {![info exists base_west] || ![info exists base_east] || [llength $seeds] == 0} {
  error "seed_registers: $::env(REGISTER_SEEDS) lacks its header or rows"
}
set scale [expr {double($here_east - $here_west) / ($base_east - $base_west)}]

set seeded 0
set free 0
set area 0.0
foreach seed $seeds {
  lassign $seed name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "seed_registers: $name of the seed file is not in the design"
  }
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $base_east} {
    incr free
    continue
  }
  $inst setLocation [expr {$here_west + round(($x - $base_west) * $scale)}] $y
  $inst setPlacementStatus FIRM
  set area [expr {$area + double($width) * [[$inst getMaster] getHeight]}]
  incr seeded
}
set unseeded 0
foreach inst [$block getInsts] {
  if {[string match regs.* [$inst getName]] && ![$inst isFixed]} {
    incr unseeded
  }
}
if {$unseeded != $free} {
  error "seed_registers: $unseeded register block cells unseeded, $free expected"
}
puts [format "seed_registers: %d cells (%.1f um2) fixed in the west region at x scale %.4f, %d left free" \
  $seeded [expr {$area / $micron / $micron}] $scale $free]
