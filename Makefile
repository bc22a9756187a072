FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
WORK := build/flow
RESULTS := $(WORK)/results/asap7/mykonos_sfb/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/mykonos_sfb/$(VARIANT)
VIEWS := $(WORK)/views

RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')
MACROS := fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)

# The platform's list, plus DFFHQx4, which has no scan twin. Synthesis also leaves out SLVT,
# which timing repair then brings in only where a path needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

CONFIG ?= flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 VERILOG_FILES="$(RTL)"

FLOORPLAN_HOOKS := flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl flow/macros.tcl \
  flow/keepouts.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_HOOKS := flow/test_nets.tcl flow/post_global_place.tcl flow/post_detail_place.tcl \
  $(wildcard flow/scan_stitch.tcl)

.PHONY: synth floorplan place cts route final check-place check-floorplan check-final report-clocks report-place \
  image views clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
views: $(MACRO_LIBS)

# MACRO VIEWS
# The memories' Liberty carries an internal energy on every clock edge, which would be counted
# on top of the specification's macro power, so the flow and sign-off read copies without it.
$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(VIEWS)
	awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  { print }' $< > $@
	! grep -q internal_power $@

# STAGES
# A stage reruns when the content of its inputs changes, and every later one follows. The
# stamps hold the inputs' checksums and are rewritten only when these differ, because a new
# checkout gives every file a new date while build/ may be kept.
STAMPS := $(WORK)/stamps/$(VARIANT)
INPUTS_synth := $(RTL) constraints/mykonos_sfb_func.sdc flow/config.mk flow/parasitics.tcl
INPUTS_floorplan := $(FLOORPLAN_HOOKS)
INPUTS_place := $(PLACE_HOOKS)
INPUTS_cts := flow/post_cts.tcl flow/shift_hold.tcl constraints/mykonos_sfb_shift.sdc
INPUTS_final := flow/pre_final_report.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(MACRO_LIBS)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_ODB=$@ SHIFT_SDC=$(SHIFT_SDC)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds

# CHECKS
# The placed database against its constraints in both modes, and against the floorplan and
# scan targets.
CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run CHECK_ODB=$(RESULTS)/3_place.odb
FUNC_SDC ?= constraints/mykonos_sfb_func.sdc
SHIFT_SDC ?= constraints/mykonos_sfb_shift.sdc

check-place: $(RESULTS)/3_place.odb
	$(CHECK) RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
	  CHECK_SDC=$(FUNC_SDC) CHECK_TIMING=1
	$(CHECK) RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
	  CHECK_SDC=$(SHIFT_SDC) CHECK_TIMING=0

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb

# FINAL CHECKS
# The floorplan, pin, layer, scan and flavour checks again on the final database, and the clock
# report at each corner on its extracted parasitics, one corner per session.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef

check-final: $(FINAL_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb

report-clocks: $(FINAL_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_slow \
	  CORNERS=slow REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_SDC=$(FUNC_SDC)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_fast \
	  CORNERS=fast REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_SDC=$(FUNC_SDC)

# REPORTS
# Timing by endpoint group, cell counts and flavours of a stage's database (report-3_place).
report-place: report-3_place

report-%: $(RESULTS)/%.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$* \
	  REPORT_ODB=$(RESULTS)/$*.odb REPORT_SDC=$(RESULTS)/$*.sdc

# PICTURE
IMAGE_STAGE ?= 3_place
image: $(RESULTS)/$(IMAGE_STAGE).odb
	IMAGE_ODB=$< IMAGE_SHAPES=$(REPORTS)/$(IMAGE_STAGE).shapes openroad -no_init -exit flow/layout_image.tcl
	klayout -zz -rd shapes_file=$(REPORTS)/$(IMAGE_STAGE).shapes -rd image_file=$(WORK)/$(IMAGE_STAGE).png \
	  -rd width=1000 -r flow/layout_image.py

clean:
	rm -rf $(WORK)/results/asap7/mykonos_sfb/$(VARIANT) $(WORK)/logs/asap7/mykonos_sfb/$(VARIANT) \
	  $(WORK)/objects/asap7/mykonos_sfb/$(VARIANT) $(REPORTS)

# TESTS
# What CI runs at every landing: the committed cases against a fresh set from the model, the
# bench with coverage and mutants, the flow through placement with its own checks, the scan
# shift simulation and signoff's early check of the placed database.
SIGNOFF := signoff/mykonos_sfb.toml
SIGNOFF_JOBS ?= 8

.PHONY: test cases-check function four-state early scan-shift

test: cases-check function four-state check-place check-floorplan scan-shift early

cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	diff -r tests/cases build/cases

function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants,goals --out build/signoff/function \
	  -j $(SIGNOFF_JOBS)

four-state:
	scripts/four_state_reset.sh

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

scan-shift: $(RESULTS)/3_place.odb
	tclsh scripts/scan_shift_sim.tcl -odb $(RESULTS)/3_place.odb -chains $(RESULTS)/scan_chains.txt

# SIGN-OFF
# From a clean checkout, the block to GDS, then signoff and the project's own scripts on the
# final database. Every step runs even when one before it fails, and the target fails at the end
# if any did. The verdict and figures go to runs/signoff.csv.
.PHONY: signoff

signoff: final
	@status=0; \
	signoff run $(SIGNOFF) --record --out build/signoff/mykonos_sfb -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory report-clocks || status=1; \
	tclsh scripts/scan_shift_sim.tcl -odb $(FINAL_ODB) -chains $(RESULTS)/scan_chains.txt || status=1; \
	scripts/four_state_reset.sh || status=1; \
	exit $$status
