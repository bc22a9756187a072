read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]

proc overlap {box lx ly ux uy} {
  set width [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
  set height [expr {min([$box yMax], $uy) - max([$box yMin], $ly)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# REGIONS
# The west region ends at the halo of the first bank column; the bank region is split at the
# bank columns into the two multiplier gaps, the coefficient column between the clusters and
# the east end.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
}
set edges [lsort -integer [dict keys $columns]]
if {[llength $edges] != 4} {
  error "report_regions: found [llength $edges] bank columns, not 4"
}
lassign $edges bank0 bank1 bank2 bank3
set regions [list \
  west [list [$core xMin] [expr {$bank0 - $halo}]] \
  "pair gap 0-1" [list [dict get $columns $bank0] $bank1] \
  "coefficient column" [list [dict get $columns $bank1] $bank2] \
  "pair gap 2-3" [list [dict get $columns $bank2] $bank3] \
  "east end" [list [dict get $columns $bank3] [$core xMax]] \
  "bank region" [list [expr {$bank0 - $halo}] [$core xMax]]]

# ROOM AND CELLS
# Room is the row area, cells are every standard cell but fill and decap, clipped to the region.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells [$inst getBBox]
}

proc measure {lx ly ux uy} {
  global block cells
  set room 0.0
  foreach row [$block getRows] {
    set room [expr {$room + [overlap [$row getBBox] $lx $ly $ux $uy]}]
  }
  set used 0.0
  foreach box $cells {
    set used [expr {$used + [overlap $box $lx $ly $ux $uy]}]
  }
  return [list $room $used]
}

set area [expr {double($micron) * $micron}]
foreach {name span} $regions {
  lassign $span lx ux
  lassign [measure $lx [$core yMin] $ux [$core yMax]] room used
  puts [format "report_regions: %-18s from %7.2f to %7.2f um, room %7.1f um2, cells %7.1f um2, density %5.1f%%" \
    $name [expr {$lx / double($micron)}] [expr {$ux / double($micron)}] [expr {$room / $area}] [expr {$used / $area}] \
    [expr {100 * $used / $room}]]
}

# DELAY-LINE ZONE
# The largest partial blockage. Global placement scales its cap by the target density.
set zone ""
set zone_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set size [expr {double([$box getDX]) * [$box getDY]}]
  if {[$blockage getMaxDensity] < 100 && $size > $zone_area} {
    set zone $blockage
    set zone_area $size
  }
}
if {$zone eq ""} {
  error "report_regions: no partial blockage found"
}
set box [$zone getBBox]
lassign [measure [$box xMin] [$box yMin] [$box xMax] [$box yMax]] room used
puts [format "report_regions: delay-line zone %.2f x %.2f um, room %.1f um2, cells %.1f um2, fill %.1f%%, cap %.1f%%" \
  [expr {[$box getDX] / double($micron)}] [expr {[$box getDY] / double($micron)}] [expr {$room / $area}] \
  [expr {$used / $area}] [expr {100 * $used / $room}] [expr {[$zone getMaxDensity] * $::env(PLACE_DENSITY)}]]
