read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

proc shape {layer box} {
  global out
  puts $out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE, BLOCKAGES AND PINS
shape die [$block getDieArea]
foreach blockage [$block getBlockages] {
  shape blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      shape pin [$bpin getBBox]
    }
  }
}

# CELLS BY UNIT
# The unit is the first part of the instance path; repair and clock buffers have none. Spare
# cells are marked by a square of 2 um around their centres, as new cells are below.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    shape macro [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [$block getDbUnitsPerMicron]
    puts $out "spare [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
  } elseif {![string match TAPCELL* [$master getName]]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni {regs ingress sharpen idft ppn coef_port commutator egress}} {
      set unit other
    }
    shape $unit [$inst getBBox]
  }
}
# NEW CELLS
# With IMAGE_START_ODB, every cell that the start database lacks is marked by a square of 2 um
# around its centre, since a single cell is under a pixel wide in the picture.
if {[info exists ::env(IMAGE_START_ODB)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(IMAGE_START_ODB)
  set start [[$start_db getChip] getBlock]
  set half [expr {[$block getDbUnitsPerMicron]}]
  set marked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [$start findInst [$inst getName]] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "new [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    incr marked
  }
  puts "layout_image: $marked new cells marked"
}
close $out
