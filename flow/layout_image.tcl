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
# The unit is the first part of the instance path; repair and clock buffers have none.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    shape macro [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni {regs ingress sharpen idft ppn coef_port commutator egress}} {
      set unit other
    }
    shape $unit [$inst getBBox]
  }
}
close $out
