# mykonos-sfb, the specification's limits for the production-stepping ECO
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power on M8 and M9

[power]
corner = "SS"                   # the IR target stands at SS, 0.63 V, 100 C, as every target does
macro_mw = { fakeram7_256x32 = 3.0, fakeram7_128x64 = 3.0, fakeregfile_64x64 = 4.0 }

[timing]
max_slew_ns = 0.120

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138              # 1228.8 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.6276              # 614.4 MHz, clk divided by two
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk", "s_axi_aclk"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz scan shift
uncertainty_ns = [0.010, 0.025]

# PORTS
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 0.325]         # west, the modulators abut

[[timing.port]]
name = ["td_*"]
modes = ["func"]
output_ns = [0.0, 0.410]        # east, the up-converter is farther away
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.895]
output_ns = [0.0, 0.895]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"      # full-rate section of the workload
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"     # first subband sample in to first time sample out
max = 150

[[goal]]
figure = "bench_max_latency_spread_cycles"   # equal for every block and stream
max = 0

[[goal]]
figure = "die_area_um2"                 # 2:1 outline at 53% starting utilisation of the frozen RTL
max = 20000

# FROZEN BASE REVISION
# Data cells may be added, resized or swapped in Vt. The supply wires have no key here and are
# compared by the project's own grid check.
[frozen]
start = "build/flow/results/asap7/mykonos_sfb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the production stepping keeps the function, floorplan, pins and clock tree of the base revision"

# ECO BUDGET
# Base revision figures from development build rebuild-8efdff7, the base layout with the AXI
# reset mend: 57,696 placed cells and 8,197.28 um2 of cell area.
[[goal]]
figure = "cells_moved"
max = 1153                      # 2% of the base's 57,696 cells

[[goal]]
figure = "added_cell_area_um2"
value = "cell_area_um2 - 8197.28"       # less the base's cell area
max = 245.91                    # 3% of the base's cell area
