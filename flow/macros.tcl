set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]
set core_ux [expr {double([$core xMax]) / $micron}]
set core_uy [expr {double([$core yMax]) / $micron}]
set core_width [expr {$core_ux - $core_lx}]

proc master_size {inst} {
  global micron
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# Macro origins go on the 48 nm grid of the M4 tracks, which their pins use. place_macro rounds
# up, so a macro flush with the north edge is rounded down here to stay inside the core.
proc below_grid {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}

proc above_grid {y} {
  return [expr {ceil($y / 0.048) * 0.048}]
}

# FIND THE MACROS
# State banks by master and by the pair index in their instance path (ppn.g_pair[b].bank_low
# holds streams 0 to 3 and bank_high streams 4 to 7), the coefficient store and the reorder
# buffer by master alone.
set bank_path {g_pair\\?\[([0-9]+)\\?\]\.bank_(low|high)}
set banks {}
set coefficients {}
set reorder {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram7_256x32 {
      if {![regexp $bank_path $name -> bank half]} {
        error "macros: $name does not match $bank_path"
      }
      dict set banks $bank $half $inst
    }
    fakeram7_128x64 {
      lappend coefficients $inst
    }
    fakeregfile_64x64 {
      lappend reorder $inst
    }
  }
}
if {[dict size $banks] != 4 || [llength $coefficients] != 1 || [llength $reorder] != 1} {
  error "macros: the floorplan is drawn for four banks, one coefficient store and one reorder buffer,\
    found [dict size $banks] banks, [llength $coefficients] and [llength $reorder]"
}

# BANK COLUMNS
# Each bank is a column of two macros, one flush with the north edge of the core and one with
# the south edge. Banks 0 and 1 face each other across multiplier pairs 0 and 1, banks 2 and 3
# across pairs 2 and 3. The register block, ingress, sharpening and IDFT hold about two thirds of
# the logic and take the west 43% of the core. Four multipliers (about 660 um2 of cells) need
# about 18 um between the banks of a cluster at the placement density; the coefficient store
# and adder tree take the wider gap between the clusters.
set halo $::env(MACRO_ROWS_HALO_X)
set column {0 0.43 1 0.563 2 0.742 3 0.876}
set bank_inst [dict get $banks 0 high]
lassign [master_size $bank_inst] macro_width macro_height
lassign [master_size [lindex $coefficients 0]] coefficient_width coefficient_height
lassign [master_size [lindex $reorder 0]] reorder_width reorder_height

# PACKED COLUMNS
# The compact derivative packs the macros from the east edge and leaves the rest to the west
# region. Macros back to back share one halo, bank 1 meets the coefficient store's pin strip
# across its own halo, and the multiplier gaps are MACRO_PAIR_GAP wide.
if {[info exists ::env(MACRO_PAIR_GAP)]} {
  set strip 2.16
  set pair_gap $::env(MACRO_PAIR_GAP)
  set reorder_x [expr {$core_ux - $::env(MACRO_EAST_ROOM) - $reorder_width}]
  set bank3_x [expr {$reorder_x - $halo - $macro_width}]
  set bank2_x [expr {$bank3_x - $pair_gap - $macro_width}]
  set coefficient_x [expr {$bank2_x - $halo - $coefficient_width}]
  set bank1_x [expr {$coefficient_x - 2 * $halo - $strip - $macro_width}]
  set bank0_x [expr {$bank1_x - $pair_gap - $macro_width}]
  set column [list 0 [expr {($bank0_x - $core_lx) / $core_width}] 1 [expr {($bank1_x - $core_lx) / $core_width}] \
    2 [expr {($bank2_x - $core_lx) / $core_width}] 3 [expr {($bank3_x - $core_lx) / $core_width}]]
  puts [format "macros: west region %.2f um, bank 0 at %.3f um" [expr {$bank0_x - $halo - $core_lx}] $bank0_x]
}

foreach bank [lsort -integer [dict keys $banks]] {
  if {[dict size [dict get $banks $bank]] != 2} {
    error "macros: bank $bank has [dict size [dict get $banks $bank]] macros, not two"
  }
  set north [dict get $banks $bank high]
  set south [dict get $banks $bank low]
  set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  set x [expr {$core_lx + [dict get $column $bank] * $core_width}]
  place_macro -macro_name [$north getName] -location [list $x [below_grid [expr {$core_uy - $macro_height}]]] -orientation $orient
  place_macro -macro_name [$south getName] -location [list $x [above_grid $core_ly]] -orientation $orient
}

# COEFFICIENT STORE
# Between the two clusters and flush with the north edge. Its back rests against the halo of
# bank 2, whose pins face the other way, and its pins face west into the tap rotation and adder
# tree.
set inst [lindex $coefficients 0]
set x [expr {$core_lx + [dict get $column 2] * $core_width - 2 * $halo - $coefficient_width}]
if {[info exists ::env(MACRO_PAIR_GAP)]} {
  set x $coefficient_x
}
place_macro -macro_name [$inst getName] -location [list $x [below_grid [expr {$core_uy - $coefficient_height}]]] \
  -orientation R0

# REORDER BUFFER
# At the east end and centred, back to back with bank 3, its pins facing east to the commutator
# and egress registers beside the output pins.
set inst [lindex $reorder 0]
set x [expr {$core_lx + [dict get $column 3] * $core_width + $macro_width + 2 * $halo}]
if {[info exists ::env(MACRO_PAIR_GAP)]} {
  set x $reorder_x
}
place_macro -macro_name [$inst getName] -location [list $x [expr {($core_ly + $core_uy - $reorder_height) / 2}]] \
  -orientation MY

# FIX THE MACROS
# FIRM keeps the automatic macro placer, which the flow runs next, and the legaliser off them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
