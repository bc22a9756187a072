include = "signoff/mykonos_sfb_mute.limits.toml"
# The patched RTL and bench, as make mute-rtl and mute-tb apply eco/mute to copies of rtl/ and tb/
design = "eco/mute/design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, with rising edges aligned, and every path
# between the two is timed
related_clocks = [["clk", "s_axi_aclk"]]

# The revision whose results are judged (signoff run ... -D variant=NAME), and the cell area of
# the production revision's routed database that it starts from, which make signoff-revision
# measures with flow/cell_area.tcl and passes as -D start_cell_area=UM2; left empty, the goals
# that subtract it cannot be computed and fail
[vars]
variant = "mute"
start_cell_area = ""

[files]
# The patched RTL as the project's synthesis makes it, without scan, with the released names of
# its registers (make mute-synth)
synth = "build/flow/results/asap7/mykonos_sfb/mute-synth/1_2_yosys_named.v"
odb = "build/flow/results/asap7/mykonos_sfb/$variant/6_final.odb"
gds = "build/flow/results/asap7/mykonos_sfb/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mykonos_sfb_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mykonos_sfb_shift_eco.sdc"]

# MACROS
# Liberty copies without internal power, so that the specification's macro power stands alone
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/flow/views/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/flow/views/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/flow/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement, and the ECO stage stitches the new registers into those chains"

# POWER
# The section at 80% load, eight streams with two idle slots in every ten, as in service
[power]
workload = "test=workload"
from_ns = "load80_start_ns"
to_ns = "load80_end_ns"

# RTL
# The released synthesis stores five delay lines of the IDFT's first three butterflies as two
# wide words each and names every flop by word and bit, so idft.butterfly1.line_q[1][5] is bit 5
# of the second word and holds element 16. This revision keeps the released names for its
# frozen placement. On its netlist the rtl check pairs the 93 flops whose names are other
# elements' names with those elements, and 279 next states differ (it pairs the same names
# correctly on the base revision's netlist). Synthesis moved none of them, renaming them would
# change the released netlist and SPEF, and equiv proves every register of the final netlist
# against the patched synthesis with the released names.
[[retimed]]
registers = ["idft.butterfly1.line_q*", "idft.butterfly2.line_i*", "idft.butterfly2.line_q*",
             "idft.butterfly3.line_i*", "idft.butterfly3.line_q*"]
reason = "the released netlist names these delay-line flops by word and bit of the two wide words that synthesis made of each line, and 93 of those names are other elements' names in the RTL, so rtl pairs them wrongly on this netlist; no flop was moved, renaming would change the released netlist and SPEF, and equiv proves every one against the patched synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words at word addresses, and the block ignores the protection type"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10)"

# CROSSINGS
# The two clocks are synchronous and timed together, so only the reset ports cross.
# s_axi_aresetn also reaches the register block's control state directly, because the
# synchronised reset arrives two aclk edges late (regs.coef_write is the transaction's
# direction flop), and it gates the five handshake outputs, which are not registers
[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["regs.state*", "regs.coef_write*", "regs.awready_reg*", "regs.arready_reg*", "regs.bvalid_reg*",
  "regs.rvalid_reg*", "regs.response_error*", "regs.coef_request*"]
modes = ["func"]
reason = "the pin forces the handshake outputs low at once and resets the control state at the first aclk edge that samples it low, so that the slave neither answers nor performs a request once the master is in reset; the control state stays in reset under the synchronised reset until two edges after the release, so only the assertion acts here"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset port enters its own domain through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the synchronisers, so the tester drives both resets directly"

# FROZEN PRODUCTION REVISION
# The function changes, so logic is not kept and equiv against the patched synthesis stands in
# for it. The supply wires are compared by the project's own grid check.
[frozen]
start = "build/flow/results/asap7/mykonos_sfb/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 25 new registers are new sinks on leaf buffers of the existing trees
except = ["regs.stream_mute*", "egress.mute_kept*", "egress.sticky_count*", "egress.mute_held$_DFFE_PP_"]
reason = "stream muting is added to the production revision's routed layout, whose ports, pins, floorplan, placement and clock tree it keeps; its new registers hang on existing leaf buffers as new clock sinks"

# ECO BUDGET
# Added cell area is counted against the production revision's database as built
# (start_cell_area above), and bounded by 1% of it
[[goal]]
figure = "cells_moved"
max = 0                         # every start cell stays in its place

[[goal]]
figure = "added_cell_area_um2"
value = "cell_area_um2 - $start_cell_area"      # less the production revision's cell area

[[goal]]
figure = "added_cell_area_pct"
value = "100 * (cell_area_um2 - $start_cell_area) / $start_cell_area"
max = 1.0                       # of the production revision's cell area

[[goal]]
figure = "nets_rerouted"
max = 500                       # only the nets that the change reconnects are routed again

# HAND-OFF VIEWS
# The views that chip integration reviews, committed under handoff/ and built again by
# make handoff before sign-off
[[rebuilt]]
committed = "handoff/$variant/*.lef"
built = "build/handoff/$variant/*.lef"

[[rebuilt]]
committed = "handoff/$variant/*.csv"
built = "build/handoff/$variant/*.csv"

[[rebuilt]]
committed = "handoff/$variant/*.sdc"
built = "build/handoff/$variant/*.sdc"

[[rebuilt]]
committed = "handoff/$variant/*.lib"
built = "build/handoff/$variant/*.lib"
