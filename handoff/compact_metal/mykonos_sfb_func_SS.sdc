# Mode func at SS, from mykonos_sfb_func_eco.sdc with the port budgets resolved on the final layout

# BASE CONSTRAINTS
# CLOCKS
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name s_axi_aclk -period 1627.6 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 5 [get_clocks {clk s_axi_aclk}]

# The two ports may arrive up to 10 ps apart at the block boundary, so that skew adds to the
# uncertainty of every path between the domains.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 35 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 15 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 15 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# Propagated, since every budget below is resolved on the built trees.
set_propagated_clock [all_clocks]

# TEST CONTROLS
# Functional mode runs with scan shift off and the reset synchronisers in circuit.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the on-chip variation margin.
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports td_*]
set_max_transition 160 [current_design]

# PORT BUDGETS AT SS
# Budgets count from the mean clock arrival at the registers. Each delay below adds the
# arrival at the register nearest that mean to an input budget, or takes it from an output
# budget, the late arrival for -max and the early one for -min.
#   clk         mean 292.1 ps  idft.twiddle2.i_cosine_mult.product[6]$_DFF_P_/CLK  early 271.530 ps  late 312.664 ps
#   s_axi_aclk  mean 294.1 ps  regs.groups[2].enable_bit$_DFF_P_/CLK  early 274.112 ps  late 313.962 ps

# SUBBAND INPUT (clk, west)
set_input_delay -clock clk -max 637.664 [get_ports sb_*] ;# 325 + 312.664
set_input_delay -clock clk -min 271.530 [get_ports sb_*] ;# 0 + 271.530

# TIME-DOMAIN OUTPUT (clk, east)
set_output_delay -clock clk -max 97.336 [get_ports td_*] ;# 410 - 312.664
set_output_delay -clock clk -min -271.530 [get_ports td_*] ;# 0 - 271.530

# AXI4-LITE (s_axi_aclk, north)
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock s_axi_aclk -max 1208.962 $axi_in ;# 895 + 313.962
set_input_delay -clock s_axi_aclk -min 274.112 $axi_in ;# 0 + 274.112
set_output_delay -clock s_axi_aclk -max 581.038 $axi_out ;# 895 - 313.962
set_output_delay -clock s_axi_aclk -min -274.112 $axi_out ;# 0 - 274.112

# SCAN (south)
# Chain 15 shifts on s_axi_aclk and chains 0 to 14 on clk. The ports keep half their clock's
# period, as in shift, although test mode holds every scan-out port at 0 here.
set_input_delay -clock clk -max 719.564 [get_ports {scan_in[0:14]}] ;# 406.9 + 312.664
set_input_delay -clock clk -min 271.530 [get_ports {scan_in[0:14]}] ;# 0 + 271.530
set_input_delay -clock s_axi_aclk -max 1127.762 [get_ports {scan_in[15]}] ;# 813.8 + 313.962
set_input_delay -clock s_axi_aclk -min 274.112 [get_ports {scan_in[15]}] ;# 0 + 274.112
set_output_delay -clock clk -max 94.236 [get_ports {scan_out[0:14]}] ;# 406.9 - 312.664
set_output_delay -clock clk -min -271.530 [get_ports {scan_out[0:14]}] ;# 0 - 271.530
set_output_delay -clock s_axi_aclk -max 499.838 [get_ports {scan_out[15]}] ;# 813.8 - 313.962
set_output_delay -clock s_axi_aclk -min -274.112 [get_ports {scan_out[15]}] ;# 0 - 274.112

# Scan enable is held at 0 in this mode, so no flop captures its scan input, and the paths from
# the scan-in ports are false here. Shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]

# RESETS (south)
set_input_delay -clock clk -max 312.664 [get_ports rst_n] ;# 0 + 312.664
set_input_delay -clock clk -min 271.530 [get_ports rst_n] ;# 0 + 271.530
set_input_delay -clock s_axi_aclk -max 313.962 [get_ports s_axi_aresetn] ;# 0 + 313.962
set_input_delay -clock s_axi_aclk -min 274.112 [get_ports s_axi_aresetn] ;# 0 + 274.112

# Both resets come from outside without a clock relation. Each enters its domain through a
# two-flop synchroniser, and s_axi_aresetn also resets the register block's control state, so
# every wire from them to a flop is bounded by one core period.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# The same wires have no hold check, because the first stage samples them asynchronously. The
# control state is also held in reset by the synchronised reset until two edges after the
# release, so the edge at which it sees the pin change does not matter there.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# s_axi_aresetn forces the five handshake outputs low through one gate each. The master samples
# them like the other AXI outputs, so the path gets one aclk period with the 895 ps of output
# delay taken from it, as a registered output gets.
set_max_delay 1627.6 -ignore_clock_latency -from [get_ports s_axi_aresetn] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# CLOCKS
# The foundry's revised variation guidance for the production stepping doubles the hold
# uncertainty on both clocks.
set_clock_uncertainty -hold 10 [get_clocks {clk s_axi_aclk}]

# Between the domains the 10 ps of port skew comes on top of the revised figure.
set_clock_uncertainty -hold 20 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 20 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# DRIVERS AND LOADS
# The same guidance lowers the transition limit on signal nets from 160 ps.
set_max_transition 120 [current_design]
