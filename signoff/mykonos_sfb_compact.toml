include = "signoff/mykonos_sfb_compact.limits.toml"
design = "design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, with rising edges aligned, and every path
# between the two is timed
related_clocks = [["clk", "s_axi_aclk"]]

# The compact derivative is the released RTL and synthesis laid out anew in a narrower outline
# (variant compact), closed at the production targets.
[vars]
variant = "compact"

[files]
synth = "build/flow/results/asap7/mykonos_sfb/base-route/1_2_yosys.v"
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

# RELEASED PIN ORDER
# The derivative abuts the neighbours of the released block, so every edge keeps the base
# revision's pin order. The floorplan check holds the subband and time-domain pins to their
# released positions as well.
[frozen]
start = "build/flow/results/asap7/mykonos_sfb/base/6_final.odb"
keep = ["pin_order"]
reason = "the compact derivative keeps the released pin order on every edge, so that its neighbours abut unchanged"

# POWER
# The section at 80% load, eight streams with two idle slots in every ten, as in service
[power]
workload = "test=workload"
from_ns = "load80_start_ns"
to_ns = "load80_end_ns"

# RTL
# The released synthesis stores five of the IDFT's delay lines as two wide words each and names
# every flop by word and bit, so idft.butterfly1.line_q[1][5] is bit 5 of the second word and
# holds element 16. This layout keeps those names, as files.synth has them. On it the rtl check
# pairs the 93 flops whose names are other elements' names with those elements, and 279 next
# states differ (it pairs the same names correctly on the base revision's netlist). With the
# flops renamed to their elements in a copy of this layout, rtl passed and equiv against the
# released synthesis failed on the same 93, so the names stay and the lines are listed here.
[[retimed]]
registers = ["idft.butterfly1.line_q*", "idft.butterfly2.line_i*", "idft.butterfly2.line_q*",
             "idft.butterfly3.line_i*", "idft.butterfly3.line_q*"]
reason = "the released synthesis names these delay-line flops by word and bit of the two wide words that it made of each line, and 93 of those names are other elements' names in the RTL, so rtl pairs them wrongly on this layout; no flop was moved, renaming them breaks equiv against the released synthesis, and equiv proves every one"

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
