read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL $message"
}

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# OUTLINE TARGETS
# The released revisions start at 53% in a 2:1 outline. The compact derivative keeps their
# 99.9 um height in at most 18,000 um2, which gives it 59% and 1.80:1.
set compact [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "compact"}]
set target_utilisation [expr {$compact ? 0.59 : 0.53}]
set target_aspect [expr {$compact ? 1.80 : 2.0}]

# FLOW SETTINGS
if {$::env(FLOOR_UTILISATION) != $target_utilisation} {
  fail "FLOOR_UTILISATION is $::env(FLOOR_UTILISATION), not $target_utilisation"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2} || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal routing runs from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7"
}
if {$::env(SCAN_INSERT) != 1} {
  fail "SCAN_INSERT is $::env(SCAN_INSERT)"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width / $die_height - $target_aspect) > 0.01} {
  fail [format "die is %.2f x %.2f um, not %.2f:1 with the long side west to east" $die_width $die_height \
    $target_aspect]
}
if {[$core xMin] - [$die xMin] != round(1.08 * $micron) || [$die yMax] - [$core yMax] != round(1.08 * $micron)} {
  fail "the core is not 1.08 um inside the die"
}
if {$compact} {
  set sites [expr {[$die dx] / (0.054 * $micron)}]
  if {[$die dy] != round(99.9 * $micron) || $die_width > 180.18 || abs($sites - round($sites)) > 1e-6
      || $die_width * $die_height > 18000} {
    fail [format "die is %.3f x %.3f um, not 99.9 um high and at most 180.18 um wide on the 0.054 um site grid" \
      $die_width $die_height]
  }
}

# STARTING UTILISATION
# Standard cells of the synthesised netlist and macros over the core.
set synth_area 0.0
set synthesised [odb::dbDatabase_create]
odb::read_db $synthesised $::env(CHECK_SYNTH_ODB)
foreach inst [[[$synthesised getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {($synth_area + $spare_area) / $core_area}]
if {abs($utilisation - $target_utilisation) > 0.01} {
  fail [format "starting utilisation is %.1f%%, not %.0f%%" [expr {100 * $utilisation}] [expr {100 * $target_utilisation}]]
}
puts [format "check_floorplan: die %.2f x %.2f um, starting utilisation %.1f%%" $die_width $die_height [expr {100 * $utilisation}]]

# MACROS AND THEIR KEEP-OUTS
# Halos: no row comes within MACRO_ROWS_HALO_X or _Y of a macro. Partial blockages: one covers
# the strip in front of the pin edge of each macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name has orientation $orient"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    if {![regexp {g_pair\\?\[([0-9]+)\\?\]\.bank_(low|high)} $name -> bank]} {
      fail "state bank macro $name is not in a g_pair bank"
    } elseif {$orient ne [expr {$bank % 2 == 0 ? "MY" : "R0"}]} {
      fail "bank $bank macro $name faces away from its multiplier pair"
    }
  }
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax]} {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }
  set pin_edge [expr {$orient eq "MY" ? [$box xMax] + $halo_x : [$box xMin] - $halo_x}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] < 100 && [$area xMin] <= $pin_edge && $pin_edge <= [$area xMax]
        && [$area yMin] <= [$box yMin] && [$box yMax] <= [$area yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no partial blockage in front of the pins of $name"
  }
}
if {$macros != 10} {
  fail "$macros macros placed, not 10"
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[string match sb_* $name]} {
    set wanted west
  } elseif {[string match td_* $name]} {
    set wanted east
  } elseif {[regexp {^s_axi_(aw|w|b|ar|r)(valid|ready|addr|prot|data|strb|resp)} $name]} {
    set wanted north
  } else {
    set wanted south
  }
  if {$sides ne $wanted} {
    fail "pin $name is on the [join $sides /] edge, not $wanted"
  }
}
set clock_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
if {abs($clock_x - $die_width / 2) > 0.05 * $die_width} {
  fail [format "clk enters at x = %.1f um, away from the middle of the south edge" $clock_x]
}

# RELEASED PIN POSITIONS
# The compact derivative abuts the released neighbours: its subband and time-domain pins keep
# their released y positions, and every edge keeps the released pin order. The AXI pins stay
# over the register block in the west region, so that no AXI net runs back over the banks, at a
# pitch of at least 0.67 um.
if {$compact} {
  set released {}
  set positions [open $::env(PIN_POSITIONS)]
  gets $positions
  while {[gets $positions line] >= 0} {
    lassign [split $line ,] edge order name direction layer position x y
    dict set released $name [list $edge $order $y]
  }
  close $positions
  set edges {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $released $name]} {
      fail "pin $name is not in $::env(PIN_POSITIONS)"
      continue
    }
    lassign [dict get $released $name] edge order y
    set box [$bterm getBBox]
    set centre [expr {$edge in {west east} ? [microns [$box yCenter]] : [microns [$box xCenter]]}]
    dict lappend edges $edge [list $centre $order $name]
    if {[regexp {^(sb|td)_} $name] && abs([microns [$box yCenter]] - $y) > 0.0005} {
      fail [format "pin %s is at y = %.3f um, not %.3f um as in the released layout" $name [microns [$box yCenter]] $y]
    }
  }
  dict for {edge pins} $edges {
    set previous 0
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin centre order name
      if {$order < $previous} {
        fail "pin $name is out of the released order on the $edge edge"
        break
      }
      set previous $order
    }
  }
  set west_region [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      set west_region [expr {min($west_region, [[$inst getBBox] xMin] - $halo_x)}]
    }
  }
  set axi {}
  foreach pin [lsort -real -index 0 [dict get $edges north]] {
    lappend axi [lindex $pin 0]
  }
  if {[lindex $axi 0] < [microns [$core xMin]] || [lindex $axi end] > [microns $west_region]} {
    fail [format "AXI pins span %.2f to %.2f um, beyond the west region from %.2f to %.2f um" \
      [lindex $axi 0] [lindex $axi end] [microns [$core xMin]] [microns $west_region]]
  }
  set pitch 1e9
  foreach left [lrange $axi 0 end-1] right [lrange $axi 1 end] {
    set pitch [expr {min($pitch, $right - $left)}]
  }
  if {$pitch < 0.6695} {
    fail [format "AXI pins are %.3f um apart, under 0.67 um" $pitch]
  }
  puts [format "check_floorplan: AXI pins from %.2f to %.2f um at %.3f um or more, west region to %.2f um" \
    [lindex $axi 0] [lindex $axi end] $pitch [microns $west_region]]
}

# SPARE CELLS
# Clusters of fixed spare gates on a grid of about 25 um, 0.5% to 1% of the cell area, with
# every input tied to a tie cell, no output connected, and the flops off the chains and trees.
if {$compact} {
  set used_spares {}
  if {[info exists ::env(CHECK_USED_SPARES)]} {
    set file [open $::env(CHECK_USED_SPARES)]
    set used_spares [split [string trim [read $file]] "\n"]
    close $file
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set clusters {}
  set kinds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    regexp {^(spare_[0-9]+_[0-9]+)_} $name -> cluster
    dict lappend clusters $cluster $inst
    set master [[$inst getMaster] getName]
    dict set kinds $cluster [regsub {x[0-9p]+_ASAP7_75t_[LRS]+$} $master {}] 1
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "spare cell $name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[string match TIE* $master] || $name in $used_spares} {
        continue
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        fail "spare cell output $name/[[$iterm getMTerm] getName] is connected to [$net getName]"
      } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          fail "spare cell input $name/[[$iterm getMTerm] getName] is not tied by a tie cell"
        }
      }
    }
  }
  set wanted {TIELO SDFH INV BUF NAND2 NOR2 AOI21 OAI21 AOI22 OAI22 AO22}
  dict for {cluster present} $kinds {
    foreach kind $wanted {
      if {![dict exists $present $kind]} {
        fail "spare cluster $cluster has no $kind"
      }
    }
  }
  set spare_share [expr {100 * $spare_area / $cell_area}]
  if {[dict size $clusters] == 0 || $spare_share < 0.5 || $spare_share > 1.0} {
    fail [format "%d spare clusters with %.2f%% of the cell area, not 0.5%% to 1%%" [dict size $clusters] $spare_share]
  }
  set grid_x [expr {round([microns [$core dx]] / 25.0)}]
  set grid_y [expr {round([microns [$core dy]] / 25.0)}]
  if {[dict size $clusters] != $grid_x * $grid_y} {
    fail "[dict size $clusters] spare clusters, not one in each of the $grid_x x $grid_y grid cells"
  }
  puts [format "check_floorplan: %d spare clusters, %.1f um2 (%.2f%% of %.1f um2 of cells), %d spare cells in use" \
    [dict size $clusters] $spare_area $spare_share $cell_area [llength $used_spares]]
}

# SUPPLY LAYERS
# Supply pins on M9 alone, straps on M8 and M9, and no signal routing above M7.
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$net pins are on [lsort -unique $layers], not M9"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $straps} {
      fail "$net has no straps on $layer"
    }
  }
}
if {[$block getMaxRoutingLayer] > 7} {
  fail "the database allows signal routing up to layer [$block getMaxRoutingLayer]"
}

# CELL FLAVOURS
# Share of SLVT cells among the logic cells, taps, fill and decap aside.
set slvt_limit [expr {[info exists ::env(SLVT_PCT)] ? $::env(SLVT_PCT) : 28.0}]
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "check_floorplan: %d logic cells, %d SLVT (%.1f%%, limit %.1f%%)" $logic_cells $slvt_cells $slvt_pct \
  $slvt_limit]
if {$slvt_pct > $slvt_limit} {
  fail [format "SLVT cells are %.1f%% of the logic cells" $slvt_pct]
}

# SCAN CHAINS
# Sixteen chains once stitched: each scan_in port reaches the SI pin of a scan flop, and every
# scan flop has its SI pin connected.
set scan_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops in the design"
} elseif {$open_inputs == $scan_flops} {
  puts "check_floorplan: chains not stitched yet ($scan_flops scan flops)"
} else {
  if {$open_inputs > 0} {
    fail "$open_inputs of $scan_flops scan flops have an open SI pin"
  }
  set chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set reached 0
    for {set step 0} {$step < 8 && $net ne "NULL" && !$reached} {incr step} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
          set reached 1
        } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {$reached} {
      incr chains
    } else {
      fail "scan_in\[$chain\] reaches no scan flop"
    }
  }
  puts "check_floorplan: $chains chains over $scan_flops scan flops"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
