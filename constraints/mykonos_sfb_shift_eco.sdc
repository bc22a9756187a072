# BASE CONSTRAINTS
source [file join [file dirname [info script]] mykonos_sfb_shift.sdc]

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
