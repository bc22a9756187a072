export DESIGN_NAME = mykonos_sfb
export PLATFORM = asap7

# SOURCES
# The RTL list is the one in design.json, less the behavioural models of the macros, which
# synthesis takes from their Liberty views as black boxes.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')
endif
export SDC_FILE = constraints/mykonos_sfb_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
export LIB_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_VIEWS)/$(macro).lib)
# The sequential libraries come from the build's copies, whose clock gates pass the clock in
# shift mode as sign-off's do.
gate_views = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(LIB_VIEWS)/$(notdir $(lib)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call gate_views,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call gate_views,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# SYNTHESIS
# The platform's full-adder map and Yosys's generic ABC pass are left out, as both lengthen the
# multipliers' carry chains on this kit; the flow's own ABC script maps the logic.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
export FLOOR_UTILISATION = 0.53
export FLOOR_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pins.tcl
# Half a micron between pins spreads each pin group over its region, so that its wires fan in
# on more tracks. Pin placement runs again after global placement, with the same spacing.
export PIN_SPACING = 0.5
export PLACE_PINS_ARGS = -min_distance $(PIN_SPACING)
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/keepouts.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_INSERT ?= 1

# PLACEMENT
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/test_nets.tcl
export PRE_RESIZE_TCL = flow/test_nets.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/post_detail_place.tcl

# CLOCK TREE
# Port budgets count from the built tree, so the constraints are read again after it and the
# repair runs in the hook instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export MACRO_HOLD_MARGIN_TCL = flow/macro_hold_margin.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# FINISH
export PRE_FINAL_REPORT_TCL = flow/pre_final_report.tcl
