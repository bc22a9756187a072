source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the trees are routed on M4 to M7, so their
# estimate is taken from M5 (19 ohm/um).
set_wire_rc -clock -layer M5
