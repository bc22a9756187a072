include flow/config.mk

# SOURCES
# The compact derivative is laid out at the production targets from its first placement.
export SDC_FILE = constraints/mykonos_sfb_func_eco.sdc

# FLOORPLAN
# The released height in a column of 3,334 sites, 17,985.6 um2 against the 18,000 um2 allowed.
# The starting utilisation and aspect ratio follow from that outline and are the figures that
# the floorplan check holds this layout to.
export FLOOR_WIDTH = 180.036
export FLOOR_HEIGHT = 99.9
export FLOOR_UTILISATION = 0.59
export FLOOR_ASPECT = 1.80
# The subband and time-domain pins keep their released positions, and the AXI pins spread over
# the register block at 0.672 um (14 tracks), which the other edges take as well.
export PIN_POSITIONS = handoff/base/mykonos_sfb_pins.csv
export AXI_PIN_SPAN = 0.015 0.44
export PIN_SPACING = 0.67
# Macros packed from the east edge with 14 um multiplier gaps, which leaves the west region
# 78.9 um wide (specification, compact floorplan).
export MACRO_PAIR_GAP = 14
export MACRO_EAST_ROOM = 4.86
# The delay-line zone holds its IDFT cells at about 50% and the production hold buffers on top.
export DELAY_LINE_DENSITY = 85
export POST_PDN_TCL = flow/spare_cells.tcl

# PLACEMENT
# The register block's cells start global placement fixed at their places in the base layout,
# scaled to this west region, and are freed before repair (flow/seed_registers.tcl): left free,
# most of them went to the east end, 70 to 131 um from what reads them (runs/compact.rst).
export REGISTER_SEEDS = $(WORK_HOME)/seeds/register_seeds.csv
export PRE_GLOBAL_PLACE_TCL = flow/seed_registers.tcl
export PRE_RESIZE_TCL = flow/release_seeds.tcl
# Repair aims 20% under the transition limit: on sign-off's extraction of the first routed
# layout, 43 pins that the flow had repaired on its estimates came out at 120 to 166 ps at SS.
export SLEW_MARGIN = 20
