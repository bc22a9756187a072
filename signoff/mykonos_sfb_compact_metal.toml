include = "signoff/mykonos_sfb_compact_metal.limits.toml"
# The patched RTL and bench, as make compact_metal-rtl and compact_metal-tb apply eco/compact_metal
# to copies of rtl/ and tb/
design = "eco/compact_metal/design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, with rising edges aligned, and every path
# between the two is timed
related_clocks = [["clk", "s_axi_aclk"]]

# The revision whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "compact_metal"

[files]
# The patched RTL as the project's synthesis makes it, without scan, with the released names of
# its registers (make compact_metal-synth)
synth = "build/flow/results/asap7/mykonos_sfb/compact_metal-synth/1_2_yosys_named.v"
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
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# FROZEN COMPACT DERIVATIVE
# A metal-only change: every cell, the fill and the base layers stay as in the compact
# derivative, and only spare cells' connections and wires on M1 to M5 change. The function
# changes, so logic and netlist are not kept and equiv against the patched synthesis stands in.
[frozen]
start = "build/flow/results/asap7/mykonos_sfb/compact/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the reset values and the ID change on the compact derivative's routed layout by rewiring spare cells on M1 to M5, so its cells, base layers, clock tree and every layer from V5 up stay as they are"

# ECO BUDGET
[[goal]]
figure = "cells_added"
max = 0                         # spare cells only

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200                       # only the reconnected nets and those released for access

# POWER
# The section at 80% load, eight streams with two idle slots in every ten, as in service
[power]
workload = "test=workload"
from_ns = "load80_start_ns"
to_ns = "load80_end_ns"

# RTL
# The released synthesis stores five of the IDFT's delay lines as two wide words each and names
# every flop by word and bit, so idft.butterfly1.line_q[1][5] is bit 5 of the second word and
# holds element 16. This layout keeps the compact derivative's names, which are those. On it the rtl check
# pairs the 93 flops whose names are other elements' names with those elements, and 279 next
# states differ (it pairs the same names correctly on the base revision's netlist). With the
# flops renamed to their elements in a copy of this layout, rtl passed and equiv against the
# released synthesis failed on the same 93, so the names stay and the lines are listed here.
[[retimed]]
registers = ["idft.butterfly1.line_q*", "idft.butterfly2.line_i*", "idft.butterfly2.line_q*",
             "idft.butterfly3.line_i*", "idft.butterfly3.line_q*"]
reason = "the released synthesis names these delay-line flops by word and bit of the two wide words that it made of each line, and 93 of those names are other elements' names in the RTL, so rtl pairs them wrongly on this layout; no flop was moved, the metal-only change cannot rename them, and equiv proves every one against the patched synthesis with the released names"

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
