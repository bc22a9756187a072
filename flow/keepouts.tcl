set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]
set core_ux [expr {double([$core xMax]) / $micron}]
set core_uy [expr {double([$core yMax]) / $micron}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# A partial blockage caps the placement density under it, which keeps free sites there for the
# hold buffers of the base and of the ECO. Global placement scales the cap by its target density
# (0.65), so 60% leaves the cells there at about 40% and 80% at about 52%.
proc partial_blockage {lx ly ux uy density} {
  global block micron
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $micron)}] [expr {round($ly * $micron)}] \
    [expr {round($ux * $micron)}] [expr {round($uy * $micron)}]]
  $blockage setMaxDensity $density
}

# MACRO INPUT PINS
# A strip along the pin edge of every memory, outside its halo.
set halo $::env(MACRO_ROWS_HALO_X)
set strip 2.16
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $micron}]
  set ly [expr {double([$box yMin]) / $micron}]
  set ux [expr {double([$box xMax]) / $micron}]
  set uy [expr {double([$box yMax]) / $micron}]
  if {[$inst getOrient] eq "MY"} {
    partial_blockage [expr {$ux + $halo}] $ly [expr {$ux + $halo + $strip}] $uy 60
  } else {
    partial_blockage [expr {$lx - $halo - $strip}] $ly [expr {$lx - $halo}] $uy 60
  }
}

# IDFT DELAY LINES
# The IDFT runs west to east between the ingress and the first bank column. DELAY_LINE_DENSITY
# sets the cap where an outline narrows the west region.
set delay_line_density 80
if {[info exists ::env(DELAY_LINE_DENSITY)]} {
  set delay_line_density $::env(DELAY_LINE_DENSITY)
}
set bank_west $core_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set bank_west [expr {min($bank_west, double([[$inst getBBox] xMin]) / $micron)}]
  }
}
partial_blockage [expr {$core_lx + 0.08 * $core_width}] $core_ly [expr {$bank_west - $halo - $strip}] \
  [expr {$core_ly + 0.62 * $core_height}] $delay_line_density

# SETTINGS ENTRY
# The register block sits under the AXI pins; its settings cross into the core clock domain
# along its southern edge.
set axi_lx $core_ux
set axi_ux $core_lx
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]] && [$bterm getName] ni {s_axi_aclk s_axi_aresetn}} {
    set axi_lx [expr {min($axi_lx, double([[$bterm getBBox] xMin]) / $micron)}]
    set axi_ux [expr {max($axi_ux, double([[$bterm getBBox] xMax]) / $micron)}]
  }
}
partial_blockage $axi_lx [expr {$core_ly + 0.62 * $core_height}] $axi_ux [expr {$core_ly + 0.72 * $core_height}] 80
