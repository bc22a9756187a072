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
set_io_pin_constraint -pin_names $subband_in -region [span left [expr {0.3 * $height}] [expr {0.7 * $height}]] -group -order

# EAST: TIME-DOMAIN OUTPUT
set time_out [concat td_valid td_start [bits td_stream 2] [bits td_i 15] [bits td_q 15]]
set_io_pin_constraint -pin_names $time_out -region [span right [expr {0.3 * $height}] [expr {0.7 * $height}]] -group -order

# NORTH: AXI4-LITE
# Over the register block, in the western half of the north edge.
set axi [concat \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 11] [bits s_axi_awprot 2] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 31] [bits s_axi_wstrb 3] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 1] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 11] [bits s_axi_arprot 2] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 31] [bits s_axi_rresp 1]]
set_io_pin_constraint -pin_names $axi -region [span top [expr {0.1 * $width}] [expr {0.4 * $width}]] -group -order

# SOUTH: CLOCKS, RESETS AND TEST
# The clock pins sit at the middle of the south edge, where the trees have their root.
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names {clk s_axi_aclk} -region [span bottom [expr {$middle - 1.5}] [expr {$middle + 1.5}]] -group -order
set_io_pin_constraint -pin_names {rst_n s_axi_aresetn test_mode scan_en} \
  -region [span bottom [expr {$middle + 2}] [expr {$middle + 5}]] -group -order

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
