# MACRO HOLD MARGIN
# Routing took up to 19 ps of hold slack from the macros' data and address pins at FF against the
# placement estimate (mean 2 ps, p99 16 ps over 551 pins, run signoff-make-b0baa44), more than
# the flow's 10 ps hold margin covers. The flow therefore gives every macro clock pin 10 ps more
# hold uncertainty than the constraints do. The timer lets the uncertainty between two clocks
# override a pin's, and the coefficient macro's write data comes from s_axi_aclk, so paths from
# that clock into clk take the same 10 ps. The slow corner lost up to 27 ps at these pins but
# kept more than 60 ps of slack, so one figure serves both corners.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}
set_clock_uncertainty -hold 15 $macro_clock_pins
set_clock_uncertainty -hold 25 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
