source flow/held_wires.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_metal: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer's or inverter's single input and its output
proc repeater_pins {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB\d)} $master - kind]} {
    return {}
  }
  return [list [expr {$kind eq "INV"}] [$inst findITerm A] [$inst findITerm Y]]
}

# A register output as a new load takes it from the output of a buffer that the output already
# drives, the one with the fewest loads, so that few wires are routed again, or else from the
# register's own net. A scan flop's QN is weak, and an added wire of 15 to 30 um on it went over
# 120 ps at SS. A tapped net loses its wires, so a branch with wire on V5 or above, which this
# change must keep, is not taken.
proc upper_wire {net} {
  foreach shape [wire_shapes $net] {
    if {[regexp {^(M[6-9]|V[5-8]|VIA[5-8])} [lindex $shape 0]]} {
      return 1
    }
  }
  return 0
}

proc buffered_branch {net} {
  set branch [expr {[upper_wire $net] ? "" : $net}]
  set fewest 1000000
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pins [repeater_pins [$iterm getInst]]
    if {![llength $pins] || [lindex $pins 0]} {
      continue
    }
    set output [[lindex $pins 2] getNet]
    if {[llength [$output getITerms]] < $fewest && ![upper_wire $output]} {
      set branch $output
      set fewest [llength [$output getITerms]]
    }
  }
  if {$branch eq ""} {
    error "eco_metal: every branch of [$net getName] has wire on V5 or above"
  }
  return $branch
}

# Address bit N as the ID decode reads it, inverted
proc address_branch {bit} {
  return [buffered_branch [pin_net "regs.address\[$bit\]\$_DFF_P_" QN]]
}

# SPARE CELLS USED
# Each entry is a spare cell, its function and what each pin connects to: a net of the design
# found by query, or a new net of this change (new NAME). Pins tied together give the two-input
# function that the function column names. The self weight registers are bit 14 (lane 1, bit 6)
# of each group's INNER and OUTER shadow registers and bit 14 of each active self weight,
# regs.inner_self[16g + 14] and regs.outer_self[16g + 14].
set shadow_inner {regs.groups[G].lanes[1].inner_byte[6]$_DFF_P_}
set shadow_outer {regs.groups[G].lanes[1].outer_byte[6]$_DFF_P_}
proc shadow_inverted {kind group} {
  return [pin_net [string map [list G $group] [set ::shadow_$kind]] QN]
}
proc shadow_branch {kind group} {
  return [buffered_branch [shadow_inverted $kind $group]]
}
proc active_register {kind group} {
  return "regs.${kind}_self\[[expr {16 * $group + 14}]\]\$_SDFF_PP0_"
}

# AXI RESET TREE
# The synchronised AXI reset reaches the registers through a tree of buffers and inverters.
# Its root is found from the reset input of the gate that drives bit 14 of the first active
# inner self weight, a NOR of the shadow register's inverted output and the reset, so that
# input is high during reset. Every net of the tree that feeds logic is a leaf, with its
# polarity (1 where the net is high during reset). A new load takes the leaf of the right
# polarity whose driver lies nearest to it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set gate [[driver_of [pin_net [active_register inner 0] D]] getInst]
if {![string match NOR2* [[$gate getMaster] getName]]} {
  error "eco_metal: [$gate getName] is not the expected NOR2"
}
set reset_net {}
foreach pin {A B} {
  set net [[$gate findITerm $pin] getNet]
  if {$net ne [shadow_inverted inner 0]} {
    set reset_net $net
  }
}
set reset_polarity 1
while {1} {
  set pins [repeater_pins [[driver_of $reset_net] getInst]]
  if {![llength $pins] || [string match hold* [[[driver_of $reset_net] getInst] getName]]} {
    break
  }
  lassign $pins inverting input
  set reset_polarity [expr {$reset_polarity ^ $inverting}]
  set reset_net [$input getNet]
}
set reset_root $reset_net
set reset_leaves {}
set pending [list [list $reset_root $reset_polarity]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net polarity
  set logic 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pins [repeater_pins [$iterm getInst]]
    if {[llength $pins] && ![string match hold* [[$iterm getInst] getName]]} {
      lassign $pins inverting - output
      lappend pending [list [$output getNet] [expr {$polarity ^ $inverting}]]
    } else {
      set logic 1
    }
  }
  if {$logic} {
    lappend reset_leaves [list $net $polarity]
  }
}
puts "eco_metal: AXI reset tree from [$reset_root getName] has [llength $reset_leaves] leaves"

proc reset_leaf {polarity inst} {
  global reset_leaves
  lassign [center $inst] x y
  set best {}
  set best_distance 1e12
  foreach leaf $reset_leaves {
    lassign $leaf net leaf_polarity
    if {$leaf_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_metal: no AXI reset leaf of polarity $polarity"
  }
  return $best
}

# The D net that each changed register had, before any pin moves
set old_d {}
foreach kind {inner outer} {
  foreach group {0 1 2 3} {
    dict set old_d $kind$group [pin_net [active_register $kind $group] D]
  }
}
set old_read_d [pin_net {regs.s_axi_rdata[2]$_DFF_P_} D]

# Write data bit 14 is the other input of the AND gate that drives the shared shadow D net,
# whose reset input must be a leaf that is low during reset.
set shadow_gate [[driver_of [pin_net [string map {G 0} $shadow_inner] D]] getInst]
set write_data_14 {}
foreach pin {A B} {
  set net [[$shadow_gate findITerm $pin] getNet]
  if {[lsearch -exact -index 0 $reset_leaves $net] >= 0} {
    if {[lindex [lsearch -inline -exact -index 0 $reset_leaves $net] 1] != 0} {
      error "eco_metal: [$shadow_gate getName]/$pin is a reset leaf that is high during reset"
    }
  } else {
    set write_data_14 $net
  }
}
if {$write_data_14 eq "" || ![string match AND2* [[$shadow_gate getMaster] getName]]} {
  error "eco_metal: [$shadow_gate getName] is not an AND of write data and the inverted reset"
}

# Address zero, from the inverted address flops: five NAND pairs, two NOR quads, a NAND of
# those and a NOR with the last pair.
set patch [list \
  spare_2_3_nand2x1_4 nand [list A [address_branch 2] B [address_branch 3] Y {new id_pair0}] \
  spare_2_3_nand2x1_11 nand [list A [address_branch 4] B [address_branch 5] Y {new id_pair1}] \
  spare_2_3_oai21x1_13 nand [list A1 [address_branch 6] A2 [address_branch 6] B [address_branch 7] Y {new id_pair2}] \
  spare_2_3_oai22x1_14 nand [list A1 [address_branch 8] A2 [address_branch 8] B1 [address_branch 9] \
    B2 [address_branch 9] Y {new id_pair3}] \
  spare_1_3_nand2x1_4 nand [list A [address_branch 10] B [address_branch 11] Y {new id_pair4}] \
  spare_2_3_nor2x1_12 nor [list A {new id_pair0} B {new id_pair1} Y {new id_quad0}] \
  spare_2_3_aoi22x1_7 nor [list A1 {new id_pair2} A2 {new id_pair2} B1 {new id_pair3} B2 {new id_pair3} \
    Y {new id_quad1}] \
  spare_1_3_nand2x1_11 nand [list A {new id_quad0} B {new id_quad1} Y {new id_low_eight}] \
  spare_1_3_nor2x1_5 nor [list A {new id_low_eight} B {new id_pair4} Y {new id_select}] \
  spare_2_3_ao22x1_15 or [list A1 $old_read_d A2 $old_read_d B1 {new id_select} B2 {new id_select} \
    Y {new read_data_2}] \
]

# Shadow self weights: reset OR write data bit 14, split from the registers that keep a reset
# of zero on the same net. Two spare buffers take four registers each, since the AO22 alone
# gave 132 ps at SS on the eight.
lappend patch spare_1_3_ao22x1_15 or [list A1 {reset 1} A2 {reset 1} B1 $write_data_14 B2 $write_data_14 \
  Y {new shadow_self}] \
  spare_1_3_bufx2_3 buf [list A {new shadow_self} Y {new shadow_self_inner}] \
  spare_1_3_bufx2_10 buf [list A {new shadow_self} Y {new shadow_self_outer}]

# Active self weights: reset OR the shadow bit. A NAND of the inverted reset and the shadow
# register's inverted output, or, where no NAND is left near, a NOR of the reset and the old D
# net followed by an inverter. The inner register of group 2 has no buffered branch, so it
# takes a spare of the nearer cluster.
lappend patch \
  spare_1_3_oai21x1_13 nand [list A1 {reset 0} A2 {reset 0} B [shadow_branch outer 0] Y {new active_outer0}] \
  spare_1_3_oai22x1_14 nand [list A1 {reset 0} A2 {reset 0} B1 [shadow_branch inner 2] \
    B2 [shadow_branch inner 2] Y {new active_inner2}] \
  spare_1_3_nor2x1_12 nor [list A {reset 1} B [dict get $old_d outer2] Y {new active_outer2_low}] \
  spare_1_3_invx2_2 inv [list A {new active_outer2_low} Y {new active_outer2}] \
  spare_1_3_aoi21x1_6 nor [list A1 {reset 1} A2 {reset 1} B [dict get $old_d outer3] Y {new active_outer3_low}] \
  spare_1_3_invx2_9 inv [list A {new active_outer3_low} Y {new active_outer3}] \
  spare_2_2_nand2x1_4 nand [list A {reset 0} B [shadow_branch inner 0] Y {new active_inner0}] \
  spare_2_2_nand2x1_11 nand [list A {reset 0} B [shadow_branch inner 1] Y {new active_inner1}] \
  spare_2_2_oai21x1_13 nand [list A1 {reset 0} A2 {reset 0} B [shadow_branch outer 1] Y {new active_outer1}] \
  spare_2_2_oai22x1_14 nand [list A1 {reset 0} A2 {reset 0} B1 [shadow_branch inner 3] \
    B2 [shadow_branch inner 3] Y {new active_inner3}]

# Register D pins that move to a new net
set moves [list {regs.s_axi_rdata[2]$_DFF_P_} read_data_2]
foreach group {0 1 2 3} {
  foreach kind {inner outer} {
    lappend moves [string map [list G $group] [set shadow_$kind]] shadow_self_$kind
    lappend moves [active_register $kind $group] active_$kind$group
  }
}

# PIN ACCESS
# A spare cell's outputs were left open, so the router of the compact derivative kept no access
# to them and its M2 wires may run over their pins. Before anything changes, each pin of a
# chosen spare lists the M2 tracks over it that no other net's M2 wire or V1 via blocks within
# spacing; a pin without one stops the change. The tie net's own wires do not count, since the
# pins leave it.
proc near_shapes {box} {
  global block
  lassign $box x1 y1 x2 y2
  set found {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [string match spare_*_tie [$net getName]]} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x > $x1 - 3000 && $x < $x2 + 3000 && $y > $y1 - 3000 && $y < $y2 + 3000} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer u1 v1 u2 v2
      if {$layer in {M2 VIA12} && $u2 > $x1 - 100 && $u1 < $x2 + 100 && $v2 > $y1 - 100 && $v1 < $y2 + 100} {
        lappend found [list [$net getName] {*}$shape]
      }
    }
  }
  return $found
}

set pitch 36
set offset 9
set access_boxes {}
foreach {name function pins} $patch {
  set box [[find_inst $name] getBBox]
  regexp {^(spare_\d+_\d+)_} $name - cluster
  if {![dict exists $access_boxes $cluster]} {
    dict set access_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $access_boxes $cluster] x1 y1 x2 y2
  dict set access_boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
set blocked 0
dict for {cluster box} $access_boxes {
  set shapes [near_shapes $box]
  foreach {name function pins} $patch {
    if {![string match ${cluster}_* $name]} {
      continue
    }
    foreach {pin target} $pins {
      set pin_box [[[find_inst $name] findITerm $pin] getBBox]
      set x1 [$pin_box xMin]
      set x2 [$pin_box xMax]
      set free {}
      for {set y [expr {(([$pin_box yMin] - $offset) / $pitch + 1) * $pitch + $offset}]} {$y <= [$pin_box yMax] - $offset} {incr y $pitch} {
        set clear 1
        foreach shape $shapes {
          lassign $shape - layer u1 v1 u2 v2
          set spacing [expr {$layer eq "M2" ? 27 : 45}]
          if {$v1 <= $y + $spacing && $v2 >= $y - $spacing && $u2 >= $x1 - 40 && $u1 <= $x2 + 40} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend free [format %.3f [expr {$y / double($micron)}]]
        }
      }
      puts "eco_metal: access $name/$pin: [llength $free] free M2 tracks $free"
      if {![llength $free]} {
        incr blocked
      }
    }
  }
}
if {$blocked} {
  error "eco_metal: $blocked pins of the chosen spare cells have no free M2 track"
}

# APPLY
# The tie nets are marked do-not-touch, which stops any disconnect (ODB-0372), so the mark is
# cleared first. Every net whose connections change loses its wires.
set changed {}
set new_nets {}
proc new_net {name} {
  global new_nets block
  set name metal_$name
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

foreach {name function pins} $patch {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "eco_metal: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach {pin target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_metal: $name has no pin $pin"
    }
    switch [lindex $target 0] {
      new {set net [new_net [lindex $target 1]]}
      reset {set net [reset_leaf [lindex $target 1] $inst]}
      default {set net $target}
    }
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      if {![string match spare_*_tie [$tie getName]]} {
        error "eco_metal: $name/$pin is on [$tie getName], not on a tie net"
      }
      $tie setDoNotTouch 0
      $iterm disconnect
      dict set changed [$tie getName] $tie
      puts "eco_metal: $name/$pin freed from [$tie getName]"
    }
    $iterm connect $net
    dict set changed [$net getName] $net
    puts [format "eco_metal: %-24s %-5s %-3s -> %s" $name $function $pin [$net getName]]
  }
}

foreach {register target} $moves {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net $target]
  dict set changed [$old getName] $old
  puts "eco_metal: $register/D moves from [$old getName] to metal_$target"
}

# WIRES
# A changed net keeps nothing of its old wires. Each was chosen without wire on V5 or above,
# which this change must leave as it is.
set upper {V5 M6 V6 M7 V7 M8 V8 M9 VIA56 VIA67 VIA78 VIA89}
dict for {name net} $changed {
  set layers {}
  foreach shape [wire_shapes $net] {
    dict incr layers [lindex $shape 0]
  }
  foreach layer [dict keys $layers] {
    if {[lsearch -glob $upper "$layer*"] >= 0 || [regexp {^V(IA)?[5-8]} $layer]} {
      error "eco_metal: $name has wire on $layer"
    }
  }
  puts "eco_metal: changed net $name, [llength [$net getITerms]] pins, wires [expr {[dict size $layers] ? $layers : {none}}]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "eco_metal: [expr {[llength $patch] / 3}] spare cells used, [dict size $new_nets] new nets, [dict size $changed] nets lose their wires"

set used [open [file dirname $::env(ECO_OUTPUT)]/spares_used.txt w]
foreach {name function pins} $patch {
  puts $used $name
}
close $used

write_db $::env(ECO_OUTPUT)
