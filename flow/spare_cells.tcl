# SPARE CELLS
# Clusters of spare gates on a regular grid over the core, fixed before global placement, for
# metal-only fixes. Every input of a cluster is tied low by the cluster's own tie cell and every
# output is left open. The spare flops have their clock tied low too, so they stay off the clock
# trees, and scan stitching leaves out every cell named spare_*. The library has no mux cell, so
# the 2:1 mux is an AO22 with one of the cluster's inverters on its select.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Two rows of cells, one above the other
set cluster_rows {
  {TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
   NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R}
  {SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
   OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
}
set cluster_width 0
foreach masters $cluster_rows {
  set width 0
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $name"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# OBSTACLES
# Macros with their halos are outside the rows already. Taps are placed, and the strips in
# front of the macro pins (the narrow partial blockages) are kept for hold buffers.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] >= 100 || min([$box getDX], [$box getDY]) < 3 * $micron} {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The flow sources this file inside a procedure, so the obstacle list is global by name.
proc free {lx ly ux uy} {
  foreach box $::spare_obstacles {
    lassign $box blx bly bux buy
    if {$lx < $bux && $blx < $ux && $ly < $buy && $bly < $uy} {
      return 0
    }
  }
  return 1
}

# Pairs of row segments, one directly above the other
set ::spare_row_pairs {}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set segments [list [$box xMin] [$box xMax] [$box yMin]] $row
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax] [$box yMax]]
  if {[dict exists $segments $key]} {
    lappend ::spare_row_pairs [list $row [dict get $segments $key]]
  }
}

# Nearest free pair to a point: pairs in order of distance, then positions on the site grid
# stepping out from the point, at most 12 um to either side.
proc find_segment {micron x y width} {
  set pairs {}
  foreach pair $::spare_row_pairs {
    lappend pairs [list [expr {abs([[[lindex $pair 0] getBBox] yMax] - $y)}] {*}$pair]
  }
  foreach entry [lsort -integer -index 0 $pairs] {
    lassign $entry distance lower upper
    set box [$lower getBBox]
    set top [[$upper getBBox] yMax]
    set site [[$lower getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= 12 * $micron} {incr step} {
      foreach lx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$lx >= [$box xMin] && $lx + $width <= [$box xMax] && [free $lx [$box yMin] [expr {$lx + $width}] $top]} {
          return [list $lower $upper $lx]
        }
      }
    }
  }
  return {}
}

# GRID
# One cluster in the middle of every cell of a grid of about 25 um.
set columns [expr {max(1, round([$core dx] / (25.0 * $micron)))}]
set rows [expr {max(1, round([$core dy] / (25.0 * $micron)))}]
set clusters 0
set spare_cells 0
set spare_area 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set x [expr {[$core xMin] + round(($column_index + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row_index + 0.5) * [$core dy] / $rows)}]
    set found [find_segment $micron $x $y $cluster_width]
    if {$found eq ""} {
      error "spare_cells: no free row segment near ($x, $y)"
    }
    lassign $found lower upper lx
    set prefix "spare_${column_index}_${row_index}"

    # CELLS AND TIE NET
    set tie [odb::dbNet_create $block ${prefix}_tie]
    set index 0
    foreach row [list $lower $upper] masters $cluster_rows {
      set row_box [$row getBBox]
      set x $lx
      foreach name $masters {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $name _] 0]]_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT" || ($index == 0 && [$mterm getIoType] eq "OUTPUT")} {
            $iterm connect $tie
          }
        }
        set x [expr {$x + [$master getWidth]}]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        incr index
      }
    }
    $tie setDoNotTouch 1
    set bottom [[$lower getBBox] yMin]
    lappend ::spare_obstacles [list $lx $bottom [expr {$lx + $cluster_width}] [[$upper getBBox] yMax]]
    puts [format "spare_cells: %s at (%.3f, %.3f) um, %d cells" $prefix \
      [expr {double($lx) / $micron}] [expr {double($bottom) / $micron}] $index]
    incr clusters
    incr spare_cells $index
  }
}
global_connect
puts [format "spare_cells: %d clusters, %d cells, %.1f um2" $clusters $spare_cells [expr {$spare_area / $micron / $micron}]]
