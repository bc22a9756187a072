set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]

proc bits {name msb} {
  set names {}
  for {set bit 0} {$bit <= $msb} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc span {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}

# WEST: SUBBAND INPUT
# Over the middle of the west edge, beside the ingress registers, in port order.
set subband_in [concat sb_valid sb_start [bits sb_stream 2] [bits sb_i 15] [bits sb_q 15]]
set time_out [concat td_valid td_start [bits td_stream 2] [bits td_i 15] [bits td_q 15]]
if {![info exists ::env(PIN_POSITIONS)]} {
  set_io_pin_constraint -pin_names $subband_in -region [span left [expr {0.3 * $height}] [expr {0.7 * $height}]] -group -order

  # EAST: TIME-DOMAIN OUTPUT
  set_io_pin_constraint -pin_names $time_out -region [span right [expr {0.3 * $height}] [expr {0.7 * $height}]] -group -order
} else {

  # WEST AND EAST: RELEASED POSITIONS
  # A derivative of the same height abuts the same neighbours, so its subband and time-domain
  # pins take their places in the released layout's pin list.
  set positions [open $::env(PIN_POSITIONS)]
  gets $positions
  set placed 0
  while {[gets $positions line] >= 0} {
    lassign [split $line ,] edge order name direction layer position x y
    if {$edge eq "west" && $name in $subband_in} {
      place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
      incr placed
    } elseif {$edge eq "east" && $name in $time_out} {
      place_pin -pin_name $name -layer $layer -location [list $width $y] -force_to_die_boundary
      incr placed
    }
  }
  close $positions
  if {$placed != [llength $subband_in] + [llength $time_out]} {
    error "pins: $::env(PIN_POSITIONS) gives $placed subband and time-domain pins, not [expr {[llength $subband_in] + [llength $time_out]}]"
  }
}

# NORTH: AXI4-LITE
# Over the register block, in the western half of the north edge.
set axi [concat \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 11] [bits s_axi_awprot 2] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 31] [bits s_axi_wstrb 3] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 1] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 11] [bits s_axi_arprot 2] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 31] [bits s_axi_rresp 1]]
set axi_span {0.1 0.4}
if {[info exists ::env(AXI_PIN_SPAN)]} {
  set axi_span $::env(AXI_PIN_SPAN)
}
set_io_pin_constraint -pin_names $axi \
  -region [span top [expr {[lindex $axi_span 0] * $width}] [expr {[lindex $axi_span 1] * $width}]] -group -order

# SOUTH: CLOCKS, RESETS AND TEST
# The clock pins sit at the middle of the south edge, where the trees have their root.
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names {clk s_axi_aclk} -region [span bottom [expr {$middle - 1.5}] [expr {$middle + 1.5}]] -group -order
# On a narrower die the next scan slot overlaps the controls' span, which then ends clear of it.
set controls_from [expr {$middle + 2}]
set controls_to [expr {$middle + 5}]
set scan_slot_from [expr {8.5 * $width / 16 - 1}]
if {$controls_to > $scan_slot_from} {
  set controls_to [expr {$scan_slot_from - 0.2}]
  set controls_from [expr {min($controls_from, $controls_to - 2.9)}]
}
set_io_pin_constraint -pin_names {rst_n s_axi_aresetn test_mode scan_en} \
  -region [span bottom $controls_from $controls_to] -group -order

# SOUTH: SCAN
# One pair of chain ports in each sixteenth of the edge, chain 15 (s_axi_aclk) at the west end
# and chains 0 to 14 in order to the east.
set slot 0
foreach chain {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  set centre [expr {($slot + 0.5) * $width / 16}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [span bottom [expr {$centre - 1}] [expr {$centre + 1}]] -group -order
  incr slot
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance $::env(PIN_SPACING)
