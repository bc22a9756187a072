FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
WORK := build/flow
VIEWS := $(WORK)/views

# REVISIONS
# The flow lays the block out once, as variant base-route. The ECO stage turns that layout into
# the base revision, and the base revision into the production revision (eco). The compact
# derivative is laid out anew from the same synthesis in its own outline (flow/compact.mk), as
# compact-route, and the ECO stage turns that into revision compact. VARIANT names the revision
# that final, signoff and the final checks work on, and through it the layout that the flow
# stages and the placement checks work on.
VARIANT ?= base
BASE_ROUTED := base-route
ROUTED_compact := compact-route
ROUTED_compact_metal := compact-route
ROUTED := $(or $(ROUTED_$(VARIANT)),$(BASE_ROUTED))
BASE_LAYOUT := $(WORK)/results/asap7/mykonos_sfb/$(BASE_ROUTED)
LAYOUT := $(WORK)/results/asap7/mykonos_sfb/$(ROUTED)
RESULTS := $(WORK)/results/asap7/mykonos_sfb/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/mykonos_sfb/$(ROUTED)

RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')
MACROS := fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)
SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(VIEWS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SEQ_LIBS_TT := $(foreach vt,LVT RVT SLVT,$(VIEWS)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# The platform's list, plus DFFHQx4, which has no scan twin. Synthesis also leaves out SLVT,
# which timing repair then brings in only where a path needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

CONFIG_compact := flow/compact.mk
CONFIG ?= $(or $(CONFIG_$(VARIANT)),flow/config.mk)
THREADS ?= 8
# The flow's do-* goals must run in the order given, also under make -j.
ORFS_CONFIGURED = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(WORK) NUM_CORES=$(THREADS) VERILOG_FILES="$(FLOW_RTL)"
ORFS_ANY = $(ORFS_CONFIGURED) DESIGN_CONFIG=$(CONFIG)
FLOW_RTL = $(RTL)
ORFS = $(ORFS_ANY) FLOW_VARIANT=$(ROUTED)
# Detailed routing of this block holds 19 to 21 GB. Under make signoff the compact chain runs
# beside the production chain, and two routes at once beside a sign-off ran out of the machine's
# 47 GB in the release 1.2 run. Every routing session therefore takes this lock, so that one
# detailed route runs at a time while the other stages still run side by side.
ROUTE_LOCK = flock $(WORK)/route.lock

FLOORPLAN_HOOKS := flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl flow/macros.tcl \
  flow/keepouts.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_HOOKS := flow/test_nets.tcl flow/post_global_place.tcl flow/post_detail_place.tcl \
  $(wildcard flow/scan_stitch.tcl)

.PHONY: synth floorplan place cts global-route route final check-place check-floorplan check-final report-clocks report-place \
  metal-image mask-report \
  image views clean

synth: $(LAYOUT)/1_synth.odb
floorplan: $(LAYOUT)/2_floorplan.odb
place: $(LAYOUT)/3_place.odb
cts: $(LAYOUT)/4_cts.odb
global-route: $(LAYOUT)/5_1_grt.odb
route: $(LAYOUT)/5_route.odb
layout: $(LAYOUT)/6_final.gds
final: $(RESULTS)/6_final.gds
views: $(MACRO_LIBS) $(SEQ_LIBS)

# MACRO VIEWS
# The memories' Liberty carries an internal energy on every clock edge, which would be counted
# on top of the specification's macro power, so the flow and sign-off read copies without it.
$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(VIEWS)
	awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	  { print }' $< > $@
	! grep -q internal_power $@

# CLOCK GATE VIEWS
# The kit gives the clock gate's CLK to GCLK arc the condition ENA + !ENA * SE. With scan_en held
# at 1 in shift mode, OpenSTA then passes no clock edge through the gate, so the flow left every
# gated register untimed in that mode and never repaired its hold, while sign-off, which drops
# the condition, timed it. The flow reads copies of the sequential libraries without it.
$(VIEWS)/asap7sc7p5t_SEQ_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(VIEWS)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@

# STAGES
# A stage reruns when what it reads changes, and every later one follows. Its stamp holds a
# checksum of its own files, of its sections of flow/config.mk and of its settings, and is
# rewritten only when that differs, because a new checkout gives every file a new date while
# build/ may be kept. Comment lines and blank lines of scripts, constraints and configuration
# are left out of the checksum, so that editing a comment reruns nothing.
STAMPS := $(WORK)/stamps
SOURCES_synth := $(RTL)
INPUTS_synth := constraints/mykonos_sfb_func.sdc
CONFIG_synth := |SOURCES|LIBRARIES|SYNTHESIS|
INPUTS_floorplan := $(FLOORPLAN_HOOKS) flow/parasitics.tcl
CONFIG_floorplan := |FLOORPLAN|
INPUTS_place := $(PLACE_HOOKS)
CONFIG_place := |PLACEMENT|
INPUTS_cts := flow/post_cts.tcl flow/macro_hold_margin.tcl flow/shift_hold.tcl \
  constraints/mykonos_sfb_func.sdc constraints/mykonos_sfb_shift.sdc
CONFIG_cts := |CLOCK TREE|
INPUTS_layout := flow/pre_final_report.tcl
CONFIG_layout := |FINISH|
STAMP_CONFIG_synth := flow/config.mk

# The compact layout's stages have stamps of their own, which also read flow/compact.mk.
INPUTS_compact-synth := constraints/mykonos_sfb_func.sdc constraints/mykonos_sfb_func_eco.sdc
INPUTS_compact-floorplan := $(INPUTS_floorplan) flow/spare_cells.tcl
INPUTS_compact-place := $(INPUTS_place) flow/seed_registers.tcl flow/release_seeds.tcl $(WORK)/seeds/register_seeds.csv
INPUTS_compact-cts := $(INPUTS_cts) constraints/mykonos_sfb_func_eco.sdc constraints/mykonos_sfb_shift_eco.sdc
INPUTS_compact-layout := $(INPUTS_layout)
$(foreach stage,floorplan place cts layout,$(eval CONFIG_compact-$(stage) := $(CONFIG_$(stage))))
$(foreach stage,synth floorplan place cts layout,$(eval STAMP_CONFIG_compact-$(stage) := flow/config.mk flow/compact.mk))
STAGE_STAMP_compact := compact-
STAGE_STAMP_compact_metal := compact-
STAGE := $(STAGE_STAMP_$(VARIANT))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(SOURCES_$*) /dev/null; \
	  for file in $(INPUTS_$*); do echo "$$file"; sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$/d' $$file; done; \
	  awk -v sections="$(CONFIG_$*)" 'FNR == 1 { section = "SOURCES" } \
	    /^# [A-Z][A-Z ]*$$/ { section = substr($$0, 3); next } /^[[:space:]]*(#|$$)/ { next } \
	    index(sections, "|" section "|") { print section ": " $$0 }' $(or $(STAMP_CONFIG_$*),$(CONFIG)); \
	  echo "$(SETTINGS_$*)"; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

FORCE:

$(BASE_LAYOUT)/1_synth.odb: $(STAMPS)/synth.sha $(MACRO_LIBS) $(SEQ_LIBS)
	$(ORFS_CONFIGURED) DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=$(BASE_ROUTED) DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  do-yosys-canonicalize do-yosys do-1_synth

# The compact layout starts from the released synthesis, with the production constraints.
ifneq ($(LAYOUT),$(BASE_LAYOUT))
$(LAYOUT)/1_synth.odb: $(BASE_LAYOUT)/1_synth.odb $(STAMPS)/$(STAGE)synth.sha
	mkdir -p $(LAYOUT)
	cp $(BASE_LAYOUT)/1_2_yosys.v $(BASE_LAYOUT)/1_synth.odb $(LAYOUT)/
	echo "source $(FUNC_SDC)" > $(LAYOUT)/1_synth.sdc
endif

$(LAYOUT)/2_floorplan.odb: $(LAYOUT)/1_synth.odb $(STAMPS)/$(STAGE)floorplan.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(LAYOUT)/3_place.odb: $(LAYOUT)/2_floorplan.odb $(STAMPS)/$(STAGE)place.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

# The compact layout's global placement starts the register block's cells from their places in
# the base layout (flow/seed_registers.tcl), which flow/register_seeds.csv lists. That file is
# generated from the frozen base layout by make register-seeds and committed, so that the compact
# chain needs no base placement; make test checks it against a fresh copy. The flow reads a copy
# without its comment lines from the build folder, and the stamp reads that copy's content.
SEEDS := $(WORK)/seeds/register_seeds.csv
$(STAMPS)/compact-place.sha: $(SEEDS)

$(SEEDS): flow/register_seeds.csv
	mkdir -p $(dir $@)
	grep -v '^# ' $< > $@

.PHONY: register-seeds seeds-check
register-seeds: $(BASE_LAYOUT)/3_place.odb
	SEED_ODB=$(BASE_LAYOUT)/3_3_place_gp.odb SEED_CSV=flow/register_seeds.csv \
	  openroad -no_init -exit -threads 1 flow/register_seeds.tcl

seeds-check: $(BASE_LAYOUT)/3_place.odb
	mkdir -p build/seeds-check
	SEED_ODB=$(BASE_LAYOUT)/3_3_place_gp.odb SEED_CSV=build/seeds-check/register_seeds.csv \
	  openroad -no_init -exit -threads 1 flow/register_seeds.tcl
	diff flow/register_seeds.csv build/seeds-check/register_seeds.csv
	@echo "seeds-check: flow/register_seeds.csv matches the base layout"

$(LAYOUT)/4_cts.odb: $(LAYOUT)/3_place.odb $(STAMPS)/$(STAGE)cts.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_ODB=$@ SHIFT_SDC=$(SHIFT_SDC)

# Global routing is a target of its own, so that its congestion and timing can be read before
# detailed routing starts.
$(LAYOUT)/5_1_grt.odb: $(LAYOUT)/4_cts.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

$(LAYOUT)/5_route.odb: $(LAYOUT)/5_1_grt.odb
	$(ROUTE_LOCK) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT)/6_final.gds: $(LAYOUT)/5_route.odb $(STAMPS)/$(STAGE)layout.sha
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds

# PATCHED REVISIONS
# Revision mute adds STREAM_MUTE as a functional ECO on the production revision, and revision
# compact_metal changes reset values and the ID as a metal-only ECO on the compact derivative.
# The RTL and bench of each are the released ones with the patches in eco/NAME applied, in
# build/NAME, so that rtl/ and tb/ still build the released revisions. The netlist from
# synthesis is the project's synthesis of the patched RTL, without scan, and its registers of
# unchanged logic take the names of the released synthesis, which Yosys does not keep for the
# first butterfly's delay lines once the RTL changes elsewhere.
# The copy is made again only when the patch or a source file changed in content, so that a new
# checkout does not make its synthesis again.
define apply_patch
	mkdir -p build/$(1)
	sha256sum eco/$(1)/$(2).patch $(2)/*.sv > build/$(1)/$(2).sha
	if ! cmp -s build/$(1)/$(2).sha build/$(1)/$(2)/applied.txt; then \
	  rm -rf build/$(1)/$(2) && cp -r $(2) build/$(1)/$(2) && \
	  patch -d build/$(1) -p1 --quiet --forward --no-backup-if-mismatch < eco/$(1)/$(2).patch && \
	  mv build/$(1)/$(2).sha build/$(1)/$(2)/applied.txt; \
	fi
endef

define patched_revision
$(2) := build/$(1)
$(2)_RTL := $$(addprefix build/$(1)/,$$(RTL))
$(2)_SYNTH_RAW := $(WORK)/results/asap7/mykonos_sfb/$(1)-synth/1_2_yosys.v
$(2)_SYNTH := $(WORK)/results/asap7/mykonos_sfb/$(1)-synth/1_2_yosys_named.v
.PHONY: $(1)-rtl $(1)-tb $(1)-synth

$(1)-rtl: build/$(1)/rtl/applied.txt
$(1)-tb: build/$(1)/tb/applied.txt
$(1)-synth: $$($(2)_SYNTH)

build/$(1)/rtl/applied.txt: eco/$(1)/rtl.patch $$(RTL)
	$$(call apply_patch,$(1),rtl)

build/$(1)/tb/applied.txt: eco/$(1)/tb.patch $$(wildcard tb/*.sv)
	$$(call apply_patch,$(1),tb)

SOURCES_$(1)-synth = $$($(2)_RTL)
INPUTS_$(1)-synth := $$(INPUTS_synth) flow/register_names.py
CONFIG_$(1)-synth := $$(CONFIG_synth)
STAMP_CONFIG_$(1)-synth := flow/config.mk

$$($(2)_SYNTH_RAW): FLOW_RTL = $$($(2)_RTL)
$$($(2)_SYNTH_RAW): build/$(1)/rtl/applied.txt $(STAMPS)/$(1)-synth.sha $$(MACRO_LIBS) $$(SEQ_LIBS)
	$$(ORFS_ANY) FLOW_VARIANT=$(1)-synth DONT_USE_CELLS="$$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys

# The naming script is read through the stamp, since a fresh checkout gives it a new date.
$$($(2)_SYNTH): $$($(2)_SYNTH_RAW) $(BASE_LAYOUT)/1_synth.odb $(STAMPS)/$(1)-synth.sha
	python3 flow/register_names.py --netlist $$($(2)_SYNTH_RAW) --reference $(BASE_LAYOUT)/1_2_yosys.v --out $$@
endef

$(eval $(call patched_revision,mute,MUTE))
$(eval $(call patched_revision,compact_metal,METAL))
MUTE_ID := 53464202
METAL_ID := 53464205

# ECO STAGE
# A scripted stage on a routed database. Sign-off extracts the input layout, one session for
# each mode repairs on that extraction with every unchanged cell locked, and a last session
# routes the nets that lost their wires, fills and writes the database, before the flow's final
# report and GDS. A route session that has to give up more nets' wires leaves its database to
# the next one, up to three. The base revision takes the routed flow's layout with the base
# constraints. The production revision takes two rounds with its own: eco-route repairs the base
# revision and routes every signal net again, and eco mends what the new wires moved by flavour
# swaps alone, which need no routing. The muting revision takes two rounds the same way on the
# production revision, mute-route and mute. ECO_HOLD_MARGIN (ps), ECO_SLEW_REPAIR (larger sizes and
# cloned drivers for slew, 1 or 0), ECO_REROUTE_ALL (1 or 0) and ECO_SDC_FUNC and ECO_SDC_SHIFT
# can be set on the command line.
ECO_SDC_FUNC_base := constraints/mykonos_sfb_func.sdc
ECO_SDC_SHIFT_base := constraints/mykonos_sfb_shift.sdc
ECO_SDC_FUNC_eco-route := constraints/mykonos_sfb_func_eco.sdc
ECO_SDC_SHIFT_eco-route := constraints/mykonos_sfb_shift_eco.sdc
ECO_SDC_FUNC_eco := $(ECO_SDC_FUNC_eco-route)
ECO_SDC_SHIFT_eco := $(ECO_SDC_SHIFT_eco-route)
ECO_SLEW_REPAIR_base := 0
ECO_SLEW_REPAIR_eco-route := 1
ECO_SLEW_REPAIR_eco := 0
ECO_REROUTE_ALL_base := 0
ECO_REROUTE_ALL_eco-route := 1
ECO_REROUTE_ALL_eco := 0
# The nets that keep their wires in eco-route keep the base layout's guides, and only the changed
# nets take new ones. On new guides for every net, the scan-enable net of place14319, whose
# driver the repair had sized to clear 120 ps on the old wires, read 140 ps once routed
# (runs/eco-9ff9c92.rst), and compact-reroute had shown the same on its own layout.
ECO_KEEP_GUIDES_eco-route := 1
# mute-route routes every signal net of the production revision again for its patch, and its nets
# keep that revision's guides for the same reason.
ECO_KEEP_GUIDES_mute-route := 1

# The production and muting rounds keep the frozen clock tree's wires (flow/eco_route.tcl).
ECO_HOLD_CLOCKS_eco-route := 1
ECO_HOLD_CLOCKS_eco := 1
ECO_HOLD_CLOCKS_mute-route := 1
ECO_HOLD_CLOCKS_mute := 1

# The repair sessions time on sign-off's own extraction, so a path that they leave alone keeps
# sign-off's slack, and only the wires of new cells are estimated. The base revision repairs
# misses alone, so that a layout without any is not routed again. The first production round
# keeps 5 ps for the new wires, and the second 1 ps, since it changes no wire.
ECO_HOLD_MARGIN_base := 0
ECO_HOLD_MARGIN_eco-route := 5
ECO_HOLD_MARGIN_eco := 1

# The production rounds start from the frozen base revision. Once that is built, it is an
# order-only prerequisite, so that remaking it with an unchanged result does not remake them.
ECO_START_eco-route := |

# The last production round ends with flow/eco_slew.tcl, which mends a net still over the
# transition limit whose driver is at SLVT already, by flavour steps around it.
ECO_SLEW_SCRIPT_eco := flow/eco_slew.tcl

# A cell that a flavour swap slows for hold keeps this much setup slack (ps).
ECO_SETUP_FLOOR := 20

# With ECO_CLOCK_SINKS, a register clock pin over this slew at SS on the extracted wires gets a
# leaf buffer (ps). Sign-off's limit is 60 ps at TT.
ECO_CLOCK_SLEW_PS := 55

# A buffer that the slew repair adds takes the smallest size that drives its loads under this
# transition (ps) at SS with an estimate of its new wire (flow/eco.tcl), 10 ps under the limit
# for what the estimate leaves out.
ECO_NEW_NET_SLEW_PS := 110

# The muting revision takes two rounds on the production revision, as that revision took on the
# base one. mute-route starts with flow/eco_mute.tcl, which adds the logic of the patched
# synthesis to the production revision's final database as flow/eco_patch.py lists it, repairs
# with 5 ps of hold margin for the new wires, resizes nothing, since no start cell may move,
# and routes every signal net again: routing only the changed nets beside the kept ones did not
# come out clean in four attempts (runs/eco-mute.rst). mute then mends what the new wires moved,
# on the extraction of mute-route, with 1 ps of margin.
ECO_PATCH_mute-route := flow/eco_mute.tcl
ECO_SDC_FUNC_mute-route := $(ECO_SDC_FUNC_eco-route)
ECO_SDC_SHIFT_mute-route := $(ECO_SDC_SHIFT_eco-route)
ECO_SLEW_REPAIR_mute-route := 0
ECO_REROUTE_ALL_mute-route := 1
ECO_HOLD_MARGIN_mute-route := 5
ECO_SLEW_SCRIPT_mute-route := flow/eco_slew.tcl
ECO_START_mute-route := $(MUTE_SYNTH)
ECO_THREADS_mute-route := 12
ECO_SDC_FUNC_mute := $(ECO_SDC_FUNC_eco-route)
ECO_SDC_SHIFT_mute := $(ECO_SDC_SHIFT_eco-route)
ECO_SLEW_REPAIR_mute := 0
ECO_REROUTE_ALL_mute := 0
ECO_HOLD_MARGIN_mute := 1
ECO_SLEW_SCRIPT_mute := flow/eco_slew.tcl
ECO_THREADS_mute := 12

# The production rounds were built at 12 threads, and detailed routing repeats exactly only at
# the thread count it ran at, so they keep it whatever THREADS is.
ECO_THREADS_eco-route := 12
ECO_THREADS_eco := 12

# The compact derivative closes at the production targets from its first routed layout, and two
# rounds on that layout mend what is left, as for the production revision. compact-reroute swaps
# flavours, sizes and adds buffers for hold and transition with 5 ps of hold margin for the new
# wires, and routes every signal net again: routing only the 16 changed nets left about 500
# spacing violations on M1 and M2 that did not fall (runs/compact.rst). The nets that kept their
# wires keep the routed layout's guides (ECO_KEEP_GUIDES), since new guides for every net cost
# 27 ps of setup. compact then mends what the new wires moved by flavour swaps alone. A net too
# long for any driver takes buffers along the way (ECO_SPLIT_WIRES).
ECO_SDC_FUNC_compact-reroute := constraints/mykonos_sfb_func_eco.sdc
ECO_SDC_SHIFT_compact-reroute := constraints/mykonos_sfb_shift_eco.sdc
ECO_SLEW_REPAIR_compact-reroute := 1
ECO_REROUTE_ALL_compact-reroute := 1
ECO_HOLD_MARGIN_compact-reroute := 5
ECO_SLEW_SCRIPT_compact-reroute := flow/eco_slew.tcl
ECO_SPLIT_WIRES_compact-reroute := 1
ECO_KEEP_GUIDES_compact-reroute := 1
ECO_CLOCK_SINKS_compact-reroute := 1
# The s_axi_aclk tree came out 12.9 ps before the clk tree at SS in this layout with the LVT
# delay buffer at its root (limit 10, runs/eco-9ff9c92.rst). The RVT flavour is 10 to 12 ps
# slower at SS on the tree's first net (Liberty, 6 to 12 fF).
ECO_ACLK_DELAY_MASTER_compact-reroute := BUFx4_ASAP7_75t_R
ECO_THREADS_compact-reroute := 8
ECO_SDC_FUNC_compact := $(ECO_SDC_FUNC_compact-reroute)
ECO_SDC_SHIFT_compact := $(ECO_SDC_SHIFT_compact-reroute)
ECO_SLEW_REPAIR_compact := 0
ECO_REROUTE_ALL_compact := 0
ECO_HOLD_MARGIN_compact := 1
ECO_SLEW_SCRIPT_compact := flow/eco_slew.tcl
ECO_THREADS_compact := 8

define eco_stage
ORFS_$(1) = $$(ORFS_ANY) NUM_CORES=$$(or $$(ECO_THREADS_$(1)),$$(THREADS))
FUNC_$(1) = $$(or $$(ECO_SDC_FUNC),$$(ECO_SDC_FUNC_$(1)))
SHIFT_$(1) = $$(or $$(ECO_SDC_SHIFT),$$(ECO_SDC_SHIFT_$(1)))
SLEW_REPAIR_$(1) = $$(or $$(ECO_SLEW_REPAIR),$$(ECO_SLEW_REPAIR_$(1)))
HOLD_MARGIN_$(1) = $$(or $$(ECO_HOLD_MARGIN),$$(ECO_HOLD_MARGIN_$(1)))
REROUTE_ALL_$(1) = $$(or $$(ECO_REROUTE_ALL),$$(ECO_REROUTE_ALL_$(1)))
INPUTS_eco-$(1) = flow/eco.tcl flow/clock_cells.tcl flow/eco_route.tcl flow/held_wires.tcl flow/eco_sdc.tcl $$(FUNC_$(1)) $$(SHIFT_$(1)) \
  $$(ECO_SLEW_SCRIPT_$(1)) $$(if $$(ECO_PATCH_$(1)),$$(ECO_PATCH_$(1)) flow/eco_patch.py)
REPAIR_INPUT_$(1) = $(WORK)/results/asap7/mykonos_sfb/$$(if $$(ECO_PATCH_$(1)),$(1)/6_eco_patch.odb,$(2)/6_final.odb)
REPAIRED_$(1) = $(WORK)/results/asap7/mykonos_sfb/$(1)/$$(if $$(ECO_SLEW_SCRIPT_$(1)),6_eco_slew.odb,6_eco_shift.odb)
SPLIT_WIRES_$(1) = $$(or $$(ECO_SPLIT_WIRES),$$(ECO_SPLIT_WIRES_$(1)),0)
KEEP_GUIDES_$(1) = $$(or $$(ECO_KEEP_GUIDES),$$(ECO_KEEP_GUIDES_$(1)),0)
CLOCK_SINKS_$(1) = $$(or $$(ECO_CLOCK_SINKS),$$(ECO_CLOCK_SINKS_$(1)),0)
HOLD_CLOCKS_$(1) = $$(or $$(ECO_HOLD_CLOCKS),$$(ECO_HOLD_CLOCKS_$(1)),0)
SETTINGS_eco-$(1) = $(2) $$(HOLD_MARGIN_$(1)) $$(SLEW_REPAIR_$(1)) $$(REROUTE_ALL_$(1)) $(ECO_SETUP_FLOOR)$$(if \
  $$(filter 1,$$(SPLIT_WIRES_$(1))), split)$$(if $$(filter 1,$$(KEEP_GUIDES_$(1))), guides)$$(if \
  $$(filter 1,$$(CLOCK_SINKS_$(1))), clock $(ECO_CLOCK_SLEW_PS))$$(if $$(filter 1,$$(HOLD_CLOCKS_$(1))), hold-clocks)$$(if \
  $$(filter 1,$$(SLEW_REPAIR_$(1))), new-nets $(ECO_NEW_NET_SLEW_PS))$$(if $$(ECO_ACLK_DELAY_MASTER_$(1)), aclk-delay $$(ECO_ACLK_DELAY_MASTER_$(1)))

$(WORK)/results/asap7/mykonos_sfb/$(1)/6_final.gds: $(STAMPS)/eco-$(1).sha \
    $$(ECO_START_$(1)) $(WORK)/results/asap7/mykonos_sfb/$(2)/6_final.gds
	rm -rf build/signoff/$(2)-extract $(WORK)/results/asap7/mykonos_sfb/$(1)
	mkdir -p $(WORK)/results/asap7/mykonos_sfb/$(1)
	signoff run $$(SIGNOFF) --only parasitics -D variant=$(2) --out build/signoff/$(2)-extract -j $$(SIGNOFF_JOBS)
	$$(if $$(ECO_PATCH_$(1)),python3 flow/eco_patch.py --synth $$(MUTE_SYNTH) \
	  --start $(WORK)/results/asap7/mykonos_sfb/$(2)/6_final.v --out $(WORK)/results/asap7/mykonos_sfb/$(1)/patch.tcl)
	$$(if $$(ECO_PATCH_$(1)),$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run \
	  RUN_SCRIPT=$$(ECO_PATCH_$(1)) RUN_LOG_NAME_STEM=6_eco_patch \
	  ECO_INPUT=$(WORK)/results/asap7/mykonos_sfb/$(2)/6_final.odb \
	  ECO_PATCH=$(WORK)/results/asap7/mykonos_sfb/$(1)/patch.tcl \
	  ECO_CHAINS_IN=$(BASE_LAYOUT)/scan_chains.txt ECO_CHAINS_OUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/scan_chains.txt ECO_HOLD_CLOCKS=$$(HOLD_CLOCKS_$(1)) \
	  ECO_OUTPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_patch.odb)
	$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_func \
	  ECO_MODE=func ECO_INPUT=$$(REPAIR_INPUT_$(1)) \
	  ECO_SPEF_SLOW=build/signoff/$(2)-extract/parasitics/SS.spef ECO_SPEF_FAST=build/signoff/$(2)-extract/parasitics/FF.spef \
	  ECO_SDC=$$(FUNC_$(1)) ECO_HOLD_MARGIN=$$(HOLD_MARGIN_$(1)) ECO_SLEW_REPAIR=$$(SLEW_REPAIR_$(1)) \
	  ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_SPLIT_WIRES=$$(SPLIT_WIRES_$(1)) ECO_HOLD_CLOCKS=$$(HOLD_CLOCKS_$(1)) \
	  ECO_NEW_NET_SLEW_PS=$(ECO_NEW_NET_SLEW_PS) ECO_ACLK_DELAY_MASTER=$$(ECO_ACLK_DELAY_MASTER_$(1)) \
	  ECO_CLOCK_SINKS=$$(CLOCK_SINKS_$(1)) ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
	  ECO_OUTPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_func.odb
	$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	  ECO_MODE=shift ECO_INPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_func.odb \
	  ECO_SPEF_SLOW=build/signoff/$(2)-extract/parasitics/SS.spef ECO_SPEF_FAST=build/signoff/$(2)-extract/parasitics/FF.spef \
	  ECO_SDC=$$(SHIFT_$(1)) ECO_HOLD_MARGIN=$$(HOLD_MARGIN_$(1)) ECO_SLEW_REPAIR=$$(SLEW_REPAIR_$(1)) \
	  ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_SPLIT_WIRES=$$(SPLIT_WIRES_$(1)) ECO_HOLD_CLOCKS=$$(HOLD_CLOCKS_$(1)) \
	  ECO_NEW_NET_SLEW_PS=$(ECO_NEW_NET_SLEW_PS) \
	  ECO_OUTPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_shift.odb
	$$(if $$(ECO_SLEW_SCRIPT_$(1)),$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run \
	  RUN_SCRIPT=$$(ECO_SLEW_SCRIPT_$(1)) RUN_LOG_NAME_STEM=6_eco_slew ECO_MODE=func \
	  ECO_INPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_shift.odb \
	  ECO_SPEF_SLOW=build/signoff/$(2)-extract/parasitics/SS.spef ECO_SPEF_FAST=build/signoff/$(2)-extract/parasitics/FF.spef \
	  ECO_SDC=$$(FUNC_$(1)) ECO_HOLD_MARGIN=$$(HOLD_MARGIN_$(1)) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	  ECO_OUTPUT=$$(REPAIRED_$(1)))
	input=$$(REPAIRED_$(1)); \
	for round in 1 2 3; do \
	  $(ROUTE_LOCK) $$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run RUN_SCRIPT=flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_eco_route$$$$round ECO_ROUND=$$$$round ECO_INPUT=$$$$input ECO_SDC=$$(FUNC_$(1)) \
	    ECO_REROUTE_ALL=$$(REROUTE_ALL_$(1)) ECO_KEEP_GUIDES=$$(KEEP_GUIDES_$(1)) ECO_HOLD_CLOCKS=$$(HOLD_CLOCKS_$(1)) \
	    ECO_OUTPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_1_fill.odb \
	    ECO_RETRY_OUTPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_retry$$$$round.odb && break; \
	  test -f $(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_retry$$$$round.odb -a $$$$round -lt 3 || exit 1; \
	  input=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_eco_retry$$$$round.odb; \
	done
	$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" run RUN_SCRIPT=flow/eco_sdc.tcl \
	  RUN_LOG_NAME_STEM=6_eco_sdc ECO_INPUT=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_1_fill.odb ECO_SDC=$$(FUNC_$(1)) \
	  ECO_OUTPUT_SDC=$(WORK)/results/asap7/mykonos_sfb/$(1)/6_1_fill.sdc
	cp $(WORK)/results/asap7/mykonos_sfb/$(1)/6_1_fill.sdc $(WORK)/results/asap7/mykonos_sfb/$(1)/6_final.sdc
	$$(ORFS_$(1)) FLOW_VARIANT=$(1) DONT_USE_CELLS="$$(DONT_USE)" do-6_report do-gds
endef

$(eval $(call eco_stage,base,$(BASE_ROUTED)))
$(eval $(call eco_stage,eco-route,base))
$(eval $(call eco_stage,eco,eco-route))
$(eval $(call eco_stage,mute-route,eco))
$(eval $(call eco_stage,mute,mute-route))
$(eval $(call eco_stage,compact-reroute,compact-route))
$(eval $(call eco_stage,compact,compact-reroute))

# METAL-ONLY FIX
# Revision compact_metal rewires spare cells of the compact derivative's final database on M1
# to M5 and changes nothing else. flow/eco_metal.tcl connects the spare cells and takes the
# wires of every net whose connections change. Each routing round (flow/eco_metal_route.tcl)
# holds every other net as it is and routes those nets on M1 to M5, the flow's final report and
# GDS follow, and sign-off's routing and drc checks judge the round. A held net that a violation
# involves loses its wires in the next round, up to three rounds.
METAL_RESULTS := $(WORK)/results/asap7/mykonos_sfb/compact_metal
METAL_ROUND ?= 1
METAL_RELEASE_UM := 0.1
# The first two rounds hold every other net as special wires. Held instead as routed nets
# without guides (ECO_HOLD = unguided), as the production revision's routing round keeps its
# clock nets, the router's first round on the compact layout of rebuild-8efdff7 stood at 748,
# 510 and then stopped in its third pass on DRT-1231, pins of held nets without an access point
# (regs.arready_reg SI, a carry register's D), so that mode stays in flow/eco_metal_route.tcl
# and no round sets it. The third round holds only the clock nets and the nets above M5.
METAL_HOLD_1 :=
METAL_END_ITER_1 :=
METAL_HOLD_2 :=
METAL_END_ITER_2 :=
METAL_HOLD_3 := fixed
METAL_END_ITER_3 := 5
CONFIG_compact_metal := flow/compact.mk
ORFS_METAL = $(ORFS_ANY) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"
INPUTS_eco-compact_metal := flow/eco_metal.tcl flow/held_wires.tcl
# The routing rounds have a stamp of their own, so that the revision is routed again when their
# script or settings change.
INPUTS_metal-route := flow/eco_metal_route.tcl flow/held_wires.tcl
SETTINGS_metal-route := $(METAL_RELEASE_UM) $(foreach round,1 2 3,$(METAL_HOLD_$(round)):$(METAL_END_ITER_$(round)))
.PHONY: metal-patch metal-round

metal-patch: $(METAL_RESULTS)/6_eco_patch.odb

$(METAL_RESULTS)/6_eco_patch.odb: $(STAMPS)/eco-compact_metal.sha $(WORK)/results/asap7/mykonos_sfb/compact/6_final.gds
	rm -rf $(METAL_RESULTS) $(METAL_RESULTS)-round*
	mkdir -p $(METAL_RESULTS)
	$(ORFS_METAL) FLOW_VARIANT=compact_metal run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_metal_patch \
	  ECO_INPUT=$(WORK)/results/asap7/mykonos_sfb/compact/6_final.odb ECO_OUTPUT=$@

# One routing round, its final report and GDS, and sign-off's routing and drc checks on it. A
# round after the first starts from the one before, whose routed nets are then held too, and
# routes again the nets around each violation that sign-off's routing check listed there.
METAL_PREVIOUS = $(METAL_RESULTS)-round$(shell expr $(METAL_ROUND) - 1)
METAL_INPUT = $(if $(filter 1,$(METAL_ROUND)),$(METAL_RESULTS)/6_eco_patch.odb,$(METAL_PREVIOUS)/6_1_fill.odb)
metal-round: $(METAL_RESULTS)/6_eco_patch.odb
	rm -rf $(METAL_RESULTS)-round$(METAL_ROUND)
	mkdir -p $(METAL_RESULTS)-round$(METAL_ROUND)
	$(ROUTE_LOCK) $(ORFS_METAL) FLOW_VARIANT=compact_metal-round$(METAL_ROUND) run RUN_SCRIPT=flow/eco_metal_route.tcl \
	  RUN_LOG_NAME_STEM=6_metal_route ECO_INPUT=$(METAL_INPUT) ECO_RELEASE_UM=$(METAL_RELEASE_UM) \
	  ECO_HOLD=$(METAL_HOLD_$(METAL_ROUND)) ECO_END_ITER=$(METAL_END_ITER_$(METAL_ROUND)) \
	  ECO_VIOLATIONS=$(if $(filter 1,$(METAL_ROUND))$(filter fixed,$(METAL_HOLD_$(METAL_ROUND))),,build/signoff/compact_metal-round$(shell expr $(METAL_ROUND) - 1)/routing/violations.txt) \
	  ECO_OUTPUT=$(METAL_RESULTS)-round$(METAL_ROUND)/6_1_fill.odb
	cp $(WORK)/results/asap7/mykonos_sfb/compact/6_final.sdc $(METAL_RESULTS)-round$(METAL_ROUND)/6_1_fill.sdc
	cp $(WORK)/results/asap7/mykonos_sfb/compact/6_final.sdc $(METAL_RESULTS)-round$(METAL_ROUND)/6_final.sdc
	$(ORFS_METAL) FLOW_VARIANT=compact_metal-round$(METAL_ROUND) do-6_report do-gds
	signoff run $(SIGNOFF_compact_metal) --only routing,drc -D variant=compact_metal-round$(METAL_ROUND) \
	  --out build/signoff/compact_metal-round$(METAL_ROUND) -j $(SIGNOFF_JOBS)

# The revision is the first round that sign-off's routing and drc checks pass, or, after three
# rounds, the one with the fewest routing violations, whose misses then stand in signoff/pending.
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_eco_patch.odb $(STAMPS)/metal-route.sha
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/round.txt
	for round in 1 2 3; do \
	  $(MAKE) --no-print-directory VARIANT=compact_metal METAL_ROUND=$$round metal-round && \
	    { echo $$round > $(METAL_RESULTS)/round.txt; break; }; \
	  test -f $(METAL_RESULTS)-round$$round/6_final.gds || exit 1; \
	done; \
	test -f $(METAL_RESULTS)/round.txt || for round in 1 2 3; do \
	  echo "$$(wc -l < build/signoff/compact_metal-round$$round/routing/violations.txt) $$round"; \
	done | sort -n | head -1 | cut -d' ' -f2 > $(METAL_RESULTS)/round.txt; \
	round=$$(cat $(METAL_RESULTS)/round.txt); \
	echo "compact_metal: the revision is routing round $$round"; \
	for file in 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds; do \
	  cp $(METAL_RESULTS)-round$$round/$$file $(METAL_RESULTS)/$$file || exit 1; \
	done

# CHECKS
# The placed database against its constraints in both modes, and against the floorplan and
# scan targets.
CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run CHECK_ODB=$(LAYOUT)/3_place.odb
FUNC_SDC_compact := constraints/mykonos_sfb_func_eco.sdc
SHIFT_SDC_compact := constraints/mykonos_sfb_shift_eco.sdc
FUNC_SDC_compact_metal := $(FUNC_SDC_compact)
SHIFT_SDC_compact_metal := $(SHIFT_SDC_compact)
# The metal-only fix keeps the compact outline. Its spare cells that the fix uses are listed for
# the floorplan check, which holds the others to their ties.
OUTLINE := $(if $(filter compact_metal,$(VARIANT)),compact,$(VARIANT))
USED_SPARES_compact_metal := $(METAL_RESULTS)/spares_used.txt
FUNC_SDC ?= $(or $(FUNC_SDC_$(VARIANT)),constraints/mykonos_sfb_func.sdc)
SHIFT_SDC ?= $(or $(SHIFT_SDC_$(VARIANT)),constraints/mykonos_sfb_shift.sdc)

check-place: $(LAYOUT)/3_place.odb
	$(CHECK) RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
	  CHECK_SDC=$(FUNC_SDC) CHECK_TIMING=1
	$(CHECK) RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
	  CHECK_SDC=$(SHIFT_SDC) CHECK_TIMING=0

check-floorplan: $(LAYOUT)/3_place.odb
	$(CHECK) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_SYNTH_ODB=$(LAYOUT)/1_synth.odb CHECK_OUTLINE=$(OUTLINE)

# The same check seen to fail: a copy of the compact placement with td_valid moved one pin
# pitch north must fail it on that pin, and a crash is no catch.
check-floorplan-fault: $(LAYOUT)/3_place.odb
	mkdir -p build/fault
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/move_pin.tcl RUN_LOG_NAME_STEM=move_pin \
	  PIN_ODB=$(LAYOUT)/3_place.odb PIN_MOVED_ODB=build/fault/pin_moved.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
	  CHECK_ODB=build/fault/pin_moved.odb CHECK_SYNTH_ODB=$(LAYOUT)/1_synth.odb CHECK_OUTLINE=$(OUTLINE) \
	  > build/fault/check_floorplan.log 2>&1; test $$? -ne 0
	grep 'check_floorplan: FAIL' build/fault/check_floorplan.log
	grep -q 'check_floorplan: FAIL pin td_valid is at y = ' build/fault/check_floorplan.log
	! grep -q 'check_floorplan: PASS' build/fault/check_floorplan.log
	@echo "check_floorplan: fails on a moved td_valid pin, as it must"

# FINAL CHECKS
# The floorplan, pin, layer, scan and flavour checks again on the final database, and the clock
# report at each corner on its extracted parasitics, one corner per session.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef

check-final: $(FINAL_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final_$(VARIANT) \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SYNTH_ODB=$(LAYOUT)/1_synth.odb CHECK_OUTLINE=$(OUTLINE) \
	  $(if $(USED_SPARES_$(VARIANT)),CHECK_USED_SPARES=$(USED_SPARES_$(VARIANT)))

report-clocks: $(FINAL_ODB)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_slow_$(VARIANT) \
	  CORNERS=slow REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_SDC=$(FUNC_SDC)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_fast_$(VARIANT) \
	  CORNERS=fast REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(FINAL_SPEF) REPORT_SDC=$(FUNC_SDC)

# REPORTS
# Timing by endpoint group, cell counts and flavours of a stage's database (report-3_place).
report-place: report-3_place

report-%: $(LAYOUT)/%.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$* \
	  REPORT_ODB=$(LAYOUT)/$*.odb REPORT_SDC=$(LAYOUT)/$*.sdc

# PICTURE
# IMAGE_START_ODB marks the cells that an ECO added to that database.
IMAGE_STAGE ?= 3_place
IMAGE_ODB ?= $(LAYOUT)/$(IMAGE_STAGE).odb
image: $(IMAGE_ODB)
	$(if $(IMAGE_START_ODB),IMAGE_START_ODB=$(IMAGE_START_ODB)) IMAGE_ODB=$< IMAGE_SHAPES=$(WORK)/$(IMAGE_STAGE).shapes openroad -no_init -exit flow/layout_image.tcl
	klayout -zz -rd shapes_file=$(WORK)/$(IMAGE_STAGE).shapes -rd image_file=$(WORK)/$(IMAGE_STAGE).png \
	  -rd width=1000 -r flow/layout_image.py

# The metal-only fix: the register block with the used spare cells and every changed wire
metal-image: $(METAL_RESULTS)/6_final.odb
	IMAGE_ODB=$< IMAGE_START_ODB=$(WORK)/results/asap7/mykonos_sfb/compact/6_final.odb \
	  IMAGE_SPARES=$(METAL_RESULTS)/spares_used.txt IMAGE_SHAPES=$(WORK)/metal.shapes \
	  openroad -no_init -exit -threads 1 flow/metal_image.tcl
	klayout -zz -rd shapes_file=$(WORK)/metal.shapes -rd image_file=$(WORK)/metal.png \
	  -rd width=900 -r flow/layout_image.py

# The masks of the metal-only fix against the compact derivative, layer by layer, for the
# integration notes. It is a report and judges nothing.
mask-report: $(METAL_RESULTS)/6_final.gds
	mkdir -p build/report/compact_metal
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(WORK)/results/asap7/mykonos_sfb/compact/6_final.gds $< > build/report/compact_metal/masks.csv
	awk -F, 'NR > 1 && $$5 > 0' build/report/compact_metal/masks.csv

clean:
	rm -rf $(WORK)/results/asap7/mykonos_sfb/$(VARIANT) $(WORK)/logs/asap7/mykonos_sfb/$(VARIANT) \
	  $(WORK)/objects/asap7/mykonos_sfb/$(VARIANT) $(REPORTS)

# TESTS
# What CI runs at every landing: the committed cases against a fresh set from the model, the
# bench with coverage and mutants, the flow through placement with its own checks, the scan
# shift simulation and signoff's early check of the placed database.
SIGNOFF := signoff/mykonos_sfb.toml
SIGNOFF_JOBS ?= 8

.PHONY: test cases-check function function-mute function-metal four-state early scan-shift

test: cases-check function function-mute function-metal four-state check-place check-floorplan scan-shift early \
  compact-checks seeds-check

# tests/cases/flow holds the reports that flow checks read, written by hand, and no model case.
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	test ! -e build/cases/flow
	diff -r -x flow tests/cases build/cases

# The goals take the layout's die area since the outline joined the limits, so make signoff
# judges them, not this target.
# The released RTL and bench are frozen, and the patched ones hold them, so coverage and mutants
# run on the patched RTL alone, where they take in the new logic too. make signoff runs every
# check on each revision.
function:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/function -j $(SIGNOFF_JOBS)

function-mute: $(MUTE)/rtl/applied.txt $(MUTE)/tb/applied.txt
	signoff run $(SIGNOFF_mute) --only design,bench,coverage,mutants --out build/signoff/function-mute \
	  -j $(SIGNOFF_JOBS)

# The metal-only fix is judged on its own patched RTL and bench, and its early check runs on the
# compact layout's placement, which it keeps.
function-metal: $(METAL)/rtl/applied.txt $(METAL)/tb/applied.txt
	signoff run $(SIGNOFF_compact_metal) --only lock,design,bench --out build/signoff/function-compact_metal \
	  -j $(SIGNOFF_JOBS)

four-state: $(MUTE)/rtl/applied.txt $(METAL)/rtl/applied.txt
	scripts/four_state_reset.sh
	FOUR_STATE_ID=$(MUTE_ID) scripts/four_state_reset.sh $(MUTE_RTL)
	FOUR_STATE_ID=$(METAL_ID) scripts/four_state_reset.sh $(METAL_RTL)

early: $(LAYOUT)/3_place.odb
	signoff run $(or $(SIGNOFF_$(VARIANT)),$(SIGNOFF)) --early $(LAYOUT)/3_place.odb --out build/signoff/early-$(VARIANT) \
	  -j $(SIGNOFF_JOBS)

# The compact layout through placement, with its own floorplan check, the check's fault case
# and sign-off's early check at its own level. It starts from the released synthesis, which
# this make builds first.
.PHONY: compact-checks
compact-checks: $(BASE_LAYOUT)/1_synth.odb
	$(MAKE) --no-print-directory VARIANT=compact check-place check-floorplan check-floorplan-fault early
	$(MAKE) --no-print-directory VARIANT=compact_metal early

scan-shift: $(LAYOUT)/3_place.odb
	tclsh scripts/scan_shift_sim.tcl -odb $(LAYOUT)/3_place.odb -chains $(LAYOUT)/scan_chains.txt

# HAND-OFF VIEWS
# Every view of one revision from its final database, into build/handoff/VARIANT. The SPEF is
# extracted as sign-off extracts it, and each corner's SDC and Liberty are written on it, one
# session for each corner and mode. The views that are reviewed are committed under
# handoff/VARIANT by make handoff-commit and compared by sign-off's [[rebuilt]] entries.
HANDOFF := build/handoff/$(VARIANT)
HANDOFF_SDC_func = $(or $(ECO_SDC_FUNC_$(VARIANT)),$(FUNC_SDC))
HANDOFF_SDC_shift = $(or $(ECO_SDC_SHIFT_$(VARIANT)),$(SHIFT_SDC))
HANDOFF_RUN = $(ORFS_ANY) FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS="$(DONT_USE)" run \
  HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
  TYPICAL_LIB_FILES='$$(call gate_views,$$(TC_NLDM_LIB_FILES)) $$(ADDITIONAL_LIBS)'
HANDOFF_REVIEWED := mykonos_sfb.lef mykonos_sfb_pins.csv \
  $(foreach corner,SS TT FF,$(foreach mode,func shift,mykonos_sfb_$(mode)_$(corner).sdc mykonos_sfb_$(mode)_$(corner).lib))

# One mode at one corner (ORFS corner, corner, mode): the stand-alone SDC, then the Liberty from it.
define handoff_timing
	$(HANDOFF_RUN) CORNERS=$(1) RUN_SCRIPT=flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(3)_$(2) \
	  HANDOFF_MODE=$(3) HANDOFF_SOURCE_SDC=$(HANDOFF_SDC_$(3)) HANDOFF_SPEF=$(HANDOFF)/mykonos_sfb_$(2).spef \
	  HANDOFF_SDC=$(HANDOFF)/mykonos_sfb_$(3)_$(2).sdc
	$(HANDOFF_RUN) CORNERS=$(1) RUN_SCRIPT=flow/handoff/liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$(3)_$(2) \
	  HANDOFF_SPEF=$(HANDOFF)/mykonos_sfb_$(2).spef HANDOFF_SDC=$(HANDOFF)/mykonos_sfb_$(3)_$(2).sdc \
	  HANDOFF_LIB=$(HANDOFF)/mykonos_sfb_$(3)_$(2).lib

endef

.PHONY: handoff handoff-commit
handoff: $(HANDOFF)/built.txt

$(HANDOFF)/built.txt: $(RESULTS)/6_final.gds $(MACRO_LIBS) $(SEQ_LIBS) $(SEQ_LIBS_TT) $(wildcard flow/handoff/*) \
    $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/mykonos_sfb.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/mykonos_sfb.v
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff/spef.tcl RUN_LOG_NAME_STEM=handoff_spef
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff/lef.tcl RUN_LOG_NAME_STEM=handoff_lef
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff/pins.tcl RUN_LOG_NAME_STEM=handoff_pins
	$(call handoff_timing,slow,SS,func)
	$(call handoff_timing,slow,SS,shift)
	$(call handoff_timing,typical,TT,func)
	$(call handoff_timing,typical,TT,shift)
	$(call handoff_timing,fast,FF,func)
	$(call handoff_timing,fast,FF,shift)
	flow/handoff/built.sh $(HANDOFF) $(VARIANT) > $@.new
	mv $@.new $@

handoff-commit: $(HANDOFF)/built.txt
	mkdir -p handoff/$(VARIANT)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_REVIEWED) built.txt) handoff/$(VARIANT)/

# REVISION REPORT
# Slack, total negative slack and the nets that an ECO changed, for each mode and corner of one
# revision on its hand-off SPEF, one session each (flow/revision_report.tcl), into
# build/report/VARIANT. scripts/revision_table.py sets two revisions side by side.
REPORT_DIR := build/report/$(VARIANT)
REPORT_NETS = regs.address?2?*DFF_P_/QN $(REPORT_NETS_$(VARIANT))
REPORT_NETS_mute := regs.stream_mute*/QN
# The metal-only fix: the outputs of the used spare cells, and the register outputs, the AXI
# reset tree (from the gate after its synchroniser) and the gates whose nets it taps or cuts
REPORT_NETS_compact_metal = $(addsuffix /Y,$(file < $(METAL_RESULTS)/spares_used.txt)) \
  regs.address?*?*DFF_P_/QN regs.groups?*?.lanes?1?.*_byte?6?*DFF_P_/QN _57003_/Y _56917_/Y _56168_/Y _57025_/Y
REPORT_RUN = $(ORFS_ANY) FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/revision_report.tcl \
  REPORT_ODB=$(RESULTS)/6_final.odb REPORT_NETS='$(REPORT_NETS)' \
  TYPICAL_LIB_FILES='$$(call gate_views,$$(TC_NLDM_LIB_FILES)) $$(ADDITIONAL_LIBS)'
.PHONY: revision-report
revision-report:
	rm -rf $(REPORT_DIR)
	mkdir -p $(REPORT_DIR)
	for run in func:slow:SS func:typical:TT func:fast:FF shift:slow:SS shift:typical:TT shift:fast:FF; do \
	  mode=$${run%%:*}; corner=$${run##*:}; orfs=$${run#*:}; orfs=$${orfs%%:*}; \
	  test -f $(HANDOFF)/mykonos_sfb_$$corner.spef || { echo "revision-report: no $(HANDOFF)/mykonos_sfb_$$corner.spef"; exit 1; }; \
	  sdc=$(HANDOFF_SDC_func); test $$mode = func || sdc=$(HANDOFF_SDC_shift); \
	  $(REPORT_RUN) RUN_LOG_NAME_STEM=revision_report_$${mode}_$$corner CORNERS=$$orfs REPORT_MODE=$$mode \
	    REPORT_SDC=$$sdc REPORT_SPEF=$(HANDOFF)/mykonos_sfb_$$corner.spef \
	    > $(REPORT_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done
	grep -h '^revision_report:' $(REPORT_DIR)/*.log > $(REPORT_DIR)/report.txt

# FROZEN GRID
# The production revision keeps the base revision's supply wires, which sign-off's frozen table
# does not cover.
# The production revision keeps the base revision's supply wires, and the muting revision the
# production revision's. VARIANT=base checks the production revision.
GRID_VARIANT := $(if $(filter base,$(VARIANT)),eco,$(VARIANT))
GRID_START_eco := base
GRID_START_mute := eco
GRID_BASE_ODB ?= $(WORK)/results/asap7/mykonos_sfb/$(GRID_START_$(GRID_VARIANT))/6_final.odb
GRID_ODB ?= $(WORK)/results/asap7/mykonos_sfb/$(GRID_VARIANT)/6_final.odb
.PHONY: check-grid-frozen check-grid-frozen-fault check-clock-frozen check-clock-frozen-fault

check-grid-frozen:
	GRID_BASE_ODB=$(GRID_BASE_ODB) GRID_ODB=$(GRID_ODB) openroad -no_init -exit -threads 1 flow/check_grid_frozen.tcl

# The same check seen to fail: a copy of the production database with one VDD strap moved by
# 0.048 um must fail it on that strap, and a crash is no catch.
check-grid-frozen-fault:
	mkdir -p build/fault
	GRID_ODB=$(GRID_ODB) STRAP_ODB=build/fault/strap_moved.odb openroad -no_init -exit -threads 1 flow/move_strap.tcl
	GRID_BASE_ODB=$(GRID_BASE_ODB) GRID_ODB=build/fault/strap_moved.odb openroad -no_init -exit -threads 1 \
	  flow/check_grid_frozen.tcl > build/fault/check_grid_frozen.log 2>&1; test $$? -eq 1
	cat build/fault/check_grid_frozen.log
	grep -q 'check_grid_frozen: FAIL 2 supply shapes differ' build/fault/check_grid_frozen.log
	@echo "check_grid_frozen: fails on a moved strap, as it must"

# FROZEN CLOCK WIRES
# The production and muting revisions keep the wires of every clock net of their start, which
# sign-off's frozen clock_tree does not compare. A leaf that gains new sinks in mute takes new
# wires, and is listed.
CLOCK_DEFS := build/clock_wires/$(GRID_VARIANT)
check-clock-frozen:
	mkdir -p $(CLOCK_DEFS)
	CLOCK_ODB=$(GRID_BASE_ODB) CLOCK_DEF=$(CLOCK_DEFS)/start.def openroad -no_init -exit -threads 1 flow/clock_def.tcl
	CLOCK_ODB=$(GRID_ODB) CLOCK_DEF=$(CLOCK_DEFS)/final.def openroad -no_init -exit -threads 1 flow/clock_def.tcl
	python3 flow/check_clock_wires.py $(CLOCK_DEFS)/start.def $(CLOCK_DEFS)/final.def

# The same check seen to fail: the start with one clock leaf's wires taken off must fail it.
check-clock-frozen-fault:
	mkdir -p build/fault
	CLOCK_ODB=$(GRID_BASE_ODB) CLOCK_DEF=build/fault/clock_cut.def openroad -no_init -exit -threads 1 \
	  flow/cut_clock_wire.tcl
	CLOCK_ODB=$(GRID_BASE_ODB) CLOCK_DEF=build/fault/clock_start.def openroad -no_init -exit -threads 1 \
	  flow/clock_def.tcl
	python3 flow/check_clock_wires.py build/fault/clock_start.def build/fault/clock_cut.def \
	  > build/fault/check_clock_wires.log 2>&1; test $$? -eq 1
	cat build/fault/check_clock_wires.log
	grep -q 'check_clock_wires: FAIL 1 of [0-9]* clock nets have other wires' build/fault/check_clock_wires.log
	@echo "check_clock_wires: fails on a clock leaf without its wires, as it must"

# ROUTER REPORT
# The ECO route stage lets violations in the router's count pass to sign-off only where they
# name held clock nets, supply nets and cells alone (flow/held_wires.tcl). Its reading of the
# report is run on two reports of tests/cases/flow, one of which names a signal net and must be
# counted as one that stops the stage.
.PHONY: check-route-report
check-route-report:
	ROUTE_ODB=$(GRID_BASE_ODB) openroad -no_init -exit -threads 1 flow/check_route_report.tcl

# SIGN-OFF
# From a clean checkout, the five revisions to GDS and their hand-off views, then signoff and the
# project's own scripts on each final database. Each revision is signed off, on fewer threads,
# while the next one builds on it. The compact chain (compact, then compact_metal on it) builds
# beside the production chain from the shared synthesis, and signs off once the base revision,
# whose pin order the compact derivative keeps, is built. A revision is signed off only on the
# database that its final step built in this run: a failed final step stops the target at once,
# with the end of its log, and ends every job that runs beside it. make signoff runs the
# release bars, which compare the figures with runs/signoff.csv; after a change that moves them,
# make signoff SIGNOFF_FLAGS=--record writes that file anew (the revisions then sign off one
# after the other, since each writes it), and the file is committed. make signoff-revision
# VARIANT=NAME signs off one revision that is built already. A sign-off that fails does not stop
# the others, and the target fails at the end if any did.
SIGNOFF_base := signoff/mykonos_sfb.toml
SIGNOFF_eco := signoff/mykonos_sfb_eco.toml
SIGNOFF_mute := signoff/mykonos_sfb_mute.toml
SIGNOFF_compact := signoff/mykonos_sfb_compact.toml
SIGNOFF_compact_metal := signoff/mykonos_sfb_compact_metal.toml
OWN_CHECKS_eco := check-grid-frozen check-grid-frozen-fault check-clock-frozen check-clock-frozen-fault check-route-report
OWN_CHECKS_mute := check-grid-frozen check-clock-frozen
OWN_CHECKS_compact_metal := mask-report
CHAINS_mute := $(WORK)/results/asap7/mykonos_sfb/mute-route/scan_chains.txt
RTL_mute = $(MUTE_RTL)
RTL_compact_metal = $(METAL_RTL)
ID_mute := $(MUTE_ID)
ID_compact_metal := $(METAL_ID)
# Sources that a revision's design description reads and that make generates: mute's bench and
# RTL are the patched copies in build/mute, which no build stage makes for the bench.
# compact_metal's patched synthesis is read only by sign-off (files.synth), since no layout stage
# starts from it, so its sign-off builds it.
SOURCES_SIGNOFF_mute := mute-rtl mute-tb
# The routed database whose cell area a revision's added-area goal subtracts (start_cell_area in
# its configuration), measured by flow/cell_area.tcl as sign-off counts cell_area_um2
START_ODB_mute := $(WORK)/results/asap7/mykonos_sfb/eco/6_final.odb
SOURCES_SIGNOFF_compact_metal := compact_metal-rtl compact_metal-tb compact_metal-synth
SIGNOFF_FLAGS ?= --release
.PHONY: signoff signoff-revision

signoff:
	$(MAKE) --no-print-directory VARIANT=base synth
	@mkdir -p build/signoff
	@rm -f build/signoff/compact-start build/signoff/compact-built
	@status=0; jobs=""; \
	stop() { echo "== make VARIANT=$$1 final failed"; test -z "$$2" || tail -n 80 $$2; \
	  for job in $$jobs; do kill -TERM -$$job 2>/dev/null; done; wait; exit 1; }; \
	setsid sh -c '$(MAKE) --no-print-directory VARIANT=compact final && \
	  $(MAKE) --no-print-directory VARIANT=compact_metal final && touch build/signoff/compact-built' \
	  > build/signoff/compact-final.log 2>&1 & compact=$$!; jobs="$$compact"; \
	$(MAKE) --no-print-directory VARIANT=base final || stop base; \
	setsid $(MAKE) --no-print-directory VARIANT=base THREADS=4 SIGNOFF_JOBS=4 signoff-revision \
	  > build/signoff/base.log 2>&1 & base=$$!; jobs="$$jobs $$base"; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),wait $$base || status=1;) \
	$(MAKE) --no-print-directory VARIANT=eco final || stop eco; \
	setsid $(MAKE) --no-print-directory VARIANT=eco THREADS=4 SIGNOFF_JOBS=4 signoff-revision \
	  > build/signoff/eco.log 2>&1 & eco=$$!; jobs="$$jobs $$eco"; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),wait $$eco || status=1;) \
	$(MAKE) --no-print-directory VARIANT=mute final || stop mute; \
	$(MAKE) --no-print-directory VARIANT=mute signoff-revision || status=1; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	wait $$compact; \
	test -f build/signoff/compact-built || stop "compact or compact_metal" build/signoff/compact-final.log; \
	cat build/signoff/compact-final.log; \
	$(MAKE) --no-print-directory VARIANT=compact THREADS=4 SIGNOFF_JOBS=4 signoff-revision \
	  > build/signoff/compact.log 2>&1 & compact=$$!; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),wait $$compact || status=1;) \
	$(MAKE) --no-print-directory VARIANT=compact_metal THREADS=4 SIGNOFF_JOBS=4 signoff-revision \
	  > build/signoff/compact_metal.log 2>&1 || status=1; \
	wait $$compact || status=1; \
	echo "== base revision (build/signoff/base.log)"; cat build/signoff/base.log; \
	echo "== production revision (build/signoff/eco.log)"; cat build/signoff/eco.log; \
	echo "== compact derivative (build/signoff/compact.log)"; cat build/signoff/compact.log; \
	echo "== metal-only fix of the compact derivative (build/signoff/compact_metal.log)"; \
	cat build/signoff/compact_metal.log; \
	exit $$status

signoff-revision:
	@status=0; \
	$(if $(SOURCES_SIGNOFF_$(VARIANT)),$(MAKE) --no-print-directory $(SOURCES_SIGNOFF_$(VARIANT)) || status=1;) \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(if $(START_ODB_$(VARIANT)),area=$$(CELL_AREA_ODB=$(START_ODB_$(VARIANT)) openroad -no_init -exit -threads 1 \
	  flow/cell_area.tcl | awk '$$1 == "cell_area_um2" {print $$2}'); test -n "$$area" || status=1;) \
	signoff run $(SIGNOFF_$(VARIANT)) $(SIGNOFF_FLAGS) --out build/signoff/$(basename $(notdir $(SIGNOFF_$(VARIANT)))) \
	  $(if $(START_ODB_$(VARIANT)),-D start_cell_area=$$area) -j $(SIGNOFF_JOBS) || status=1; \
	for check in check-final report-clocks $(OWN_CHECKS_$(VARIANT)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	tclsh scripts/scan_shift_sim.tcl -odb $(FINAL_ODB) -chains $(or $(CHAINS_$(VARIANT)),$(LAYOUT)/scan_chains.txt) \
	  || status=1; \
	$(if $(ID_$(VARIANT)),FOUR_STATE_ID=$(ID_$(VARIANT))) scripts/four_state_reset.sh $(RTL_$(VARIANT)) || status=1; \
	exit $$status
