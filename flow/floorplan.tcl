set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESISED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE
# core area = (cell area + macro area) / FLOOR_UTILISATION
# die = core + FLOOR_MARGIN on every side, with die width = 2 x die height, so
# (2 h - 2 m) (h - 2 m) = core area gives the die height h.
set utilisation $::env(FLOOR_UTILISATION)
set margin $::env(FLOOR_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]

# Rows are 0.27 um and sites 0.054 um. The die height is rounded to an even number of rows so
# that the core starts and ends on a ground rail.
set row_pair 0.54
set height [expr {round($height / $row_pair) * $row_pair}]
set width [expr {2 * $height}]

# FIXED OUTLINE
# A derivative that keeps the released height in a narrower column gives its die outright.
if {[info exists ::env(FLOOR_WIDTH)]} {
  set width $::env(FLOOR_WIDTH)
  set height $::env(FLOOR_HEIGHT)
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, starting utilisation %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
