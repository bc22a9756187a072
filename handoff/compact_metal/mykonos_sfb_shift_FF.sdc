# Mode shift at FF, from mykonos_sfb_shift_eco.sdc with the port budgets resolved on the final layout

# BASE CONSTRAINTS
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]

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
# Shift mode takes the resets straight from their ports, opens every clock gate and sets the
# scan muxes to their scan inputs.
set_case_analysis 1 [get_ports {test_mode scan_en}]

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

# PORT BUDGETS AT FF
# Budgets count from the mean clock arrival at the registers. Each delay below adds the
# arrival at the register nearest that mean to an input budget, or takes it from an output
# budget, the late arrival for -max and the early one for -min.
#   clk         mean 181.0 ps  idft.twiddle1.i_cosine_mult.sum_reg[28]$_DFF_P_/CLK  early 168.310 ps  late 193.707 ps
#   s_axi_aclk  mean 175.1 ps  regs.inner_self[59]$_SDFF_PP0_/CLK  early 162.134 ps  late 187.967 ps

# SCAN (clk chains 0 to 14, s_axi_aclk chain 15, south)
set core_scan_in [get_ports {scan_in[0:14]}]
set core_scan_out [get_ports {scan_out[0:14]}]
set_input_delay -clock clk -max 5193.707 $core_scan_in ;# 5000 + 193.707
set_input_delay -clock clk -min 168.310 $core_scan_in ;# 0 + 168.310
set_output_delay -clock clk -max 4806.293 $core_scan_out ;# 5000 - 193.707
set_output_delay -clock clk -min -168.310 $core_scan_out ;# 0 - 168.310
set_input_delay -clock s_axi_aclk -max 5187.967 [get_ports {scan_in[15]}] ;# 5000 + 187.967
set_input_delay -clock s_axi_aclk -min 162.134 [get_ports {scan_in[15]}] ;# 0 + 162.134
set_output_delay -clock s_axi_aclk -max 4812.033 [get_ports {scan_out[15]}] ;# 5000 - 187.967
set_output_delay -clock s_axi_aclk -min -162.134 [get_ports {scan_out[15]}] ;# 0 - 162.134

# SUBBAND INPUT AND TIME-DOMAIN OUTPUT (clk)
set_input_delay -clock clk -max 5193.707 [get_ports sb_*] ;# 5000 + 193.707
set_input_delay -clock clk -min 168.310 [get_ports sb_*] ;# 0 + 168.310
set_output_delay -clock clk -max 4806.293 [get_ports td_*] ;# 5000 - 193.707
set_output_delay -clock clk -min -168.310 [get_ports td_*] ;# 0 - 168.310

# AXI4-LITE (s_axi_aclk)
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock s_axi_aclk -max 5187.967 $axi_in ;# 5000 + 187.967
set_input_delay -clock s_axi_aclk -min 162.134 $axi_in ;# 0 + 162.134
set_output_delay -clock s_axi_aclk -max 4812.033 $axi_out ;# 5000 - 187.967
set_output_delay -clock s_axi_aclk -min -162.134 $axi_out ;# 0 - 162.134

# RESETS
set_input_delay -clock clk -max 193.707 [get_ports rst_n] ;# 0 + 193.707
set_input_delay -clock clk -min 168.310 [get_ports rst_n] ;# 0 + 168.310
set_input_delay -clock s_axi_aclk -max 187.967 [get_ports s_axi_aresetn] ;# 0 + 187.967
set_input_delay -clock s_axi_aclk -min 162.134 [get_ports s_axi_aresetn] ;# 0 + 162.134

# In test mode the reset ports drive the core directly, past the synchronisers, and are held steady
# while the chains shift, so they are bounded by one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# The same wires have no hold check, because the tester holds the resets steady while the chains
# shift.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# s_axi_aresetn also gates the five handshake outputs. Those paths keep the same shift period,
# with the 5000 ps of output delay taken from it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports s_axi_aresetn] \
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
