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
