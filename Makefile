# Targets (LEVEL is detector, feeder or engine)
#   make synth-LEVEL      synthesis at the slow corner: build/LEVEL/synth/synth.v
#   make floorplan-LEVEL  outline, macros, taps, power grid, pins and scan flops
#   make place-LEVEL      placement with scan stitching and repair: build/LEVEL/place/placed.def
#   make cts-LEVEL        clock tree and repair at the slow and fast corners: build/LEVEL/cts/cts.odb
#   make route-LEVEL      global and detailed routing, the post-route clock trim where the level
#                         takes one (build/LEVEL/trim/), the post-route shift-mode hold edit where
#                         the level takes one (build/LEVEL/hold/), fill and picture:
#                         build/LEVEL/route/final.def
#   make gds-LEVEL        layout merged with the cells' and partitions' GDS: build/LEVEL/route/final.gds
#   make views-LEVEL      abstract LEF and slow, typical and fast timing views of a routed partition
#   make handoff-LEVEL    hand-off folder build/LEVEL/handoff/: SDC of each mode, SPEF, netlist,
#                         for the top also its LEF and timing views, a manifest of SHA-256 sums
#                         and the check of LEF pins and timing views (scripts/check_handoff.py)
#   make handoff          hand-off folders of every level
#   make check-LEVEL      floorplan, pin, macro, scan and layer check of the placed DEF
#   make image-LEVEL      picture of the placed layout: build/LEVEL/place/LEVEL.png
#   make signoff-LEVEL    sign-off lock, design and bench checks
#   make early-LEVEL      sign-off constraint and tap checks on the placed DEF
#   make timing-LEVEL     the final layout extracted and timed as sign-off does it, one session
#                         a mode and corner: build/LEVEL/timing/timing.rpt
#   make slack-LEVEL      negative slack of the final layout (timing-LEVEL) must stand in signoff/pending
#   make flow-LEVEL       GDS, floorplan check, picture, early sign-off and slack check of one level
#   make verify-LEVEL     equivalence and scan flush of the routed netlist, each with its self-test
#   make check-cases      the floorplan check must reject each bad case in tests/cases
#   make trim-selftest    the post-route clock trim's check must fail on a planted bad step
#   make shift-hold-selftest  the post-route shift-mode hold edit must fail on a planted bad step
#   make ci               all of the above for every level, in build order
#   make                  hand-off views of every level (GDS, LEF, Liberty, netlist, SPEF)
#   make signoff          both revisions: every level to GDS, a whole sign-off run of each level and
#                         of the FEC revision, flat timing and target checks of each revision, the
#                         revision's partition hashes, slack, equivalence, scan flush and self-tests;
#                         fails if any of them fails. SIGNOFF_FLAGS=--record (the default) writes
#                         runs/signoff.csv; SIGNOFF_FLAGS=--release is a release run, which compares
#                         the figures with that record, so the two go in separate runs
#   make eco              FEC revision of the routed top (flow/eco.tcl), checked against the base:
#                         build/detector_eco/route/final.gds
#   make eco-selftest     the revision's stage and budget check must fail on each planted fault
#   make timing-detector_eco   the revision timed as sign-off times it, port paths in OpenSTA
#   make slack-detector_eco    negative slack of the revision must stand in signoff/pending
#   make verify-detector_eco   equivalence and scan flush of the revision, each with its self-test
#   make eco-partitions   the revision names the base's partition files, and its GDS holds them
#                         unchanged (SHA-256 and cell comparison); eco-partitions-selftest
#   make flat-timing-detector_eco, targets-detector_eco   flat timing and targets of the revision
#   make handoff-detector_eco  hand-off views of the revision: build/detector_eco/handoff/
#   make clean-LEVEL
#
# Each stage keeps a sum of its inputs beside its results and runs again only when that
# sum changes, so an edit reruns the stage it touches and those after it.

LEVELS   := feeder engine detector
THREADS  := 4
BUILD    := build
PYTHON   := python3

SIGNOFF_THREADS := 8

# Levels whose routed database takes the post-route clock trim (flow/clock_trim.tcl) before fill.
TRIM_LEVELS := detector

# Levels whose routed database takes the post-route sizing (flow/setup_sizing.tcl) after the
# clock trim: stronger buffers along the paths still under the setup floor at SS. The floor
# is 10 ps because the top, timed on the engine's view, read a scan input at +6.26 ps at the
# engine's pin where flat timing of the same layout read -0.82 ps.
SIZING_LEVELS      := detector
SIZING_SETUP_FLOOR := 10.0
SIZING_HOLD_MARGIN := 10.0
SIZING_MAX_ENDS    := 40

# Levels whose routed database takes the post-route shift-mode hold edit (flow/shift_hold.tcl)
# before fill: delay cells ahead of the ends that an input port reaches under the margin at
# the fast corner, in the shift mode.
SHIFT_HOLD_LEVELS := feeder
SHIFT_HOLD_CELL   := BUFx2_ASAP7_75t_R
SHIFT_HOLD_STEP   := 7.0
SHIFT_HOLD_MARGIN := 10.0
SHIFT_HOLD_MAX    := 4

# Layout runs repeat exactly only at a fixed thread count: the partitions run at 4 and the
# top at 8.
$(BUILD)/detector/%: private THREADS := 8

# HAND-OFF VIEWS
# Every level's GDS, netlist, SPEF and DEF (build/LEVEL/route/), and the partitions' LEF
# and timing views (build/LEVEL/views/). The constraints are constraints/LEVEL_MODE.sdc.
all: $(foreach level,$(LEVELS),gds-$(level)) views-feeder views-engine handoff

include tools/tools.mk
include tools/equiv.mk
include tools/flat.mk
include tools/xcheck.mk

# KIT
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVORS   := LVT RVT SLVT
lib_set       = $(foreach vt,$(VT_FLAVORS),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call lib_set,SS)
FAST_LIBS    := $(call lib_set,FF)
TYPICAL_LIBS := $(call lib_set,TT)
MACRO_LIBS   := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeregfile_128x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit ships no layout for the SRAM and register file macros.
GDS_EMPTY    := fake.*

# Flops with Q only (DFFHQx4), falling-edge and asynchronous flops have no scan twin in the kit.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

export THREADS TECH_LEF PLATFORM_DIR
export CELL_LEFS  := $(CELL_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export SLOW_LIBS  := $(SLOW_LIBS)
export FAST_LIBS  := $(FAST_LIBS)
export MACRO_LIBS := $(MACRO_LIBS)
export DONT_USE   := $(DONT_USE)

# LEVELS
engine_TOP        := engine
engine_RTL        := $(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv)
engine_BOXES      :=

feeder_TOP        := feeder
feeder_RTL        := $(wildcard rtl/common/*.sv) $(wildcard rtl/feeder/*.sv)
feeder_BOXES      :=

# The top is built with the partitions as black boxes: only their port declarations are read.
detector_TOP      := detector
detector_RTL      := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) rtl/feeder/feeder.sv rtl/engine/engine.sv
detector_BOXES    := feeder engine
detector_BLOCKS   := feeder engine

SYNTH_EFFORT      := medium
SYNTH_LEAK_PRICE  := 0.04
MAX_SLVT_SHARE    := 35
CORNERS           := slow typical fast
slow_LIBS         := $(SLOW_LIBS)
typical_LIBS      := $(TYPICAL_LIBS)
fast_LIBS         := $(FAST_LIBS)

# CONTENT STAMPS
# $(1): files whose content counts, $(2): settings text that counts.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE all signoff ir-sources-check ci check-cases slack-selftest trim-selftest shift-hold-selftest markers-selftest $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) \
        cts-$(level) route-$(level) gds-$(level) views-$(level) check-$(level) image-$(level) signoff-$(level) early-$(level) slack-$(level) flow-$(level) verify-$(level) clean-$(level))
FORCE:

# Routed database of a level after its clock trim, and the one that goes to fill.
trimmed_db  = $(if $(filter $(1),$(TRIM_LEVELS)),$(BUILD)/$(1)/trim/trim.odb,$(BUILD)/$(1)/route/route.odb)
finished_db = $(if $(filter $(1),$(SIZING_LEVELS)),$(BUILD)/$(1)/sizing/sizing.odb,$(if $(filter $(1),$(SHIFT_HOLD_LEVELS)),$(BUILD)/$(1)/hold/shift_hold.odb,$(call trimmed_db,$(1))))

define level_rules
$(1)_SDC   := constraints/$(1)_func.sdc
$(1)_SHIFT_SDC := constraints/$(1)_shift.sdc
$(1)_FLOW  := LEVEL=$(1) TOP=$$($(1)_TOP) FLOW_SETTINGS=flow/settings/$(1).json SDC=$$($(1)_SDC) SHIFT_SDC=$$($(1)_SHIFT_SDC) \
              BLOCK_LEFS="$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)" \
              BLOCK_LIBS="$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_slow.lib)" \
              FAST_BLOCK_LIBS="$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_fast.lib)"
# The partitions' views that the stages of a level read, whose content counts in each stamp
# from placement on: a level's timing-driven placement, tree and repairs follow them.
$(1)_VIEW_FILES := $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef \
              $$(foreach corner,$(CORNERS),$(BUILD)/$$(block)/views/$$(block)_$$(corner).lib))

synth-$(1): $(BUILD)/$(1)/synth/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.odb
place-$(1): $(BUILD)/$(1)/place/placed.def
cts-$(1): $(BUILD)/$(1)/cts/cts.odb
route-$(1): $(BUILD)/$(1)/route/final.def
gds-$(1): $(BUILD)/$(1)/route/final.gds

# SYNTHESIS
$(BUILD)/$(1)/synth/inputs.sum: $$($(1)_SDC) FORCE
	@for file in $$($(1)_RTL); do test -f $$$$file || { echo "missing RTL: $$$$file"; exit 1; }; done
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,$$($(1)_TOP) $$($(1)_BOXES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sum
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_DIR=$$(@D) SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOXES="$$($(1)_BOXES)" \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $$(call SYNTH_RUN,$$(@D)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@$(PYTHON) scripts/cell_counts.py --max-slvt $(MAX_SLVT_SHARE) $$(@D)/cells.rpt > $$(@D)/counts.rpt || \
	  { cat $$(@D)/counts.rpt; rm $$@; exit 1; }
	@cat $$(@D)/counts.rpt

# FLOORPLAN
$(BUILD)/$(1)/floorplan/inputs.sum: $(BUILD)/$(1)/synth/synth.v $$(foreach block,$$($(1)_BLOCKS),views-$$(block)) FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/settings/$(1).json flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/regions.tcl \
	  flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl $$(foreach block,$$($(1)_BLOCKS),$$(wildcard $(BUILD)/$$(block)/views/*.lef $(BUILD)/$$(block)/views/*.lib)),$(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sum
	@echo "floorplan of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) NETLIST=$(BUILD)/$(1)/synth/synth.v \
	  $$(PNR_RUN) flow/floorplan.tcl > $$(@D)/floorplan.log 2>&1 || { tail -20 $$(@D)/floorplan.log; exit 1; }
	@cat $$(@D)/floorplan.rpt

# PLACEMENT
$(BUILD)/$(1)/place/inputs.sum: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/settings/$(1).json flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $$($(1)_VIEW_FILES),)

$(BUILD)/$(1)/place/placed.def: $(BUILD)/$(1)/place/inputs.sum
	@echo "placement of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) FLOORPLAN=$(BUILD)/$(1)/floorplan/floorplan.odb \
	  $$(PNR_RUN) flow/place.tcl > $$(@D)/place.log 2>&1 || { tail -20 $$(@D)/place.log; exit 1; }
	@cat $$(@D)/scan.rpt
	@head -2 $$(@D)/timing.rpt

# CLOCK TREE
$(BUILD)/$(1)/cts/inputs.sum: $(BUILD)/$(1)/place/placed.def FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_SHIFT_SDC) flow/settings/$(1).json flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/clock_trunk.tcl \
	  $$($(1)_VIEW_FILES),$(FAST_LIBS))

$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sum
	@echo "clock tree of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) PLACED=$(BUILD)/$(1)/place/placed.odb \
	  $$(PNR_RUN) flow/cts.tcl > $$(@D)/cts.log 2>&1 || { tail -20 $$(@D)/cts.log; exit 1; }
	@head -12 $$(@D)/cts.rpt

# ROUTING AND FILL
$(BUILD)/$(1)/route/inputs.sum: $(BUILD)/$(1)/cts/cts.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/settings/$(1).json flow/setup.tcl flow/corners.tcl flow/route.tcl flow/markers.tcl flow/finish.tcl $$($(1)_VIEW_FILES),)

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.sum
	@echo "routing of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) CTS_DB=$(BUILD)/$(1)/cts/cts.odb \
	  $$(PNR_RUN) flow/route.tcl > $$(@D)/route.log 2>&1 || { tail -20 $$(@D)/route.log; exit 1; }
	@grep -E '^Total +[0-9]' $$(@D)/route.log | sed 's/^/global route /'

# POST-ROUTE CLOCK TRIM (levels in TRIM_LEVELS): later clocks for the register groups whose
# incoming hop is short of the margin, placed and routed on the routed database.
$(BUILD)/$(1)/trim/inputs.sum: $(BUILD)/$(1)/route/route.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/settings/$(1).json flow/setup.tcl flow/corners.tcl flow/clock_trim.tcl flow/markers.tcl $$($(1)_VIEW_FILES),)

$(BUILD)/$(1)/trim/trim.odb: $(BUILD)/$(1)/trim/inputs.sum
	@echo "post-route clock trim of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) ROUTED_DB=$(BUILD)/$(1)/route/route.odb \
	  $$(PNR_RUN) flow/clock_trim.tcl > $$(@D)/trim.log 2>&1 || { tail -20 $$(@D)/trim.log; exit 1; }
	@sed -n '/^delay cells/,/^$$$$/p' $$(@D)/trim.rpt

# POST-ROUTE SHIFT-MODE HOLD EDIT (levels in SHIFT_HOLD_LEVELS): delay cells ahead of the
# ends that an input port reaches under the margin in the shift mode at the fast corner,
# placed and routed on the routed database.
$(BUILD)/$(1)/hold/inputs.sum: $(BUILD)/$(1)/route/route.odb FORCE
	$$(call stamp,$$< $$($(1)_SHIFT_SDC) flow/settings/$(1).json flow/setup.tcl flow/shift_hold.tcl $$($(1)_VIEW_FILES),$(SHIFT_HOLD_CELL) $(SHIFT_HOLD_STEP) $(SHIFT_HOLD_MARGIN) $(SHIFT_HOLD_MAX) $(FAST_LIBS) $(MACRO_LIBS))

$(BUILD)/$(1)/hold/shift_hold.odb: $(BUILD)/$(1)/hold/inputs.sum
	@echo "post-route shift-mode hold edit of $(1)"
	@$$($(1)_FLOW) SDC=$$($(1)_SHIFT_SDC) WORK_DIR=$$(@D) ROUTED_DB=$(BUILD)/$(1)/route/route.odb CORNER_LIBS="$(FAST_LIBS)" \
	  SHIFT_HOLD_CELL=$(SHIFT_HOLD_CELL) SHIFT_HOLD_STEP=$(SHIFT_HOLD_STEP) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) SHIFT_HOLD_MAX=$(SHIFT_HOLD_MAX) \
	  $$(PNR_RUN) flow/shift_hold.tcl > $$(@D)/shift_hold.log 2>&1 || { tail -20 $$(@D)/shift_hold.log; exit 1; }
	@sed -n '/^delay cells/,/^$$$$/p' $$(@D)/shift_hold.rpt

# POST-ROUTE SIZING (levels in SIZING_LEVELS): stronger buffers on the paths that are still
# under the setup floor at SS after the trim.
$(BUILD)/$(1)/sizing/inputs.sum: $$(call trimmed_db,$(1)) FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/settings/$(1).json flow/setup.tcl flow/corners.tcl flow/setup_sizing.tcl flow/markers.tcl $$($(1)_VIEW_FILES),$(SIZING_SETUP_FLOOR) $(SIZING_HOLD_MARGIN) $(SIZING_MAX_ENDS) $(DONT_USE))

$(BUILD)/$(1)/sizing/sizing.odb: $(BUILD)/$(1)/sizing/inputs.sum
	@echo "post-route sizing of $(1)"
	@$$($(1)_FLOW) WORK_DIR=$$(@D) ROUTED_DB=$$(call trimmed_db,$(1)) SIZING_SETUP_FLOOR=$(SIZING_SETUP_FLOOR) \
	  SIZING_HOLD_MARGIN=$(SIZING_HOLD_MARGIN) SIZING_MAX_ENDS=$(SIZING_MAX_ENDS) \
	  $$(PNR_RUN) flow/setup_sizing.tcl > $$(@D)/sizing.log 2>&1 || { tail -20 $$(@D)/sizing.log; exit 1; }
	@sed -n '/^before/,$$$$p' $$(@D)/sizing.rpt

# FILL AND PICTURE
$(BUILD)/$(1)/route/final.def: $$(call finished_db,$(1))
	@$$($(1)_FLOW) WORK_DIR=$$(@D) ROUTED_DB=$$< \
	  $$(PNR_RUN) flow/finish.tcl > $$(@D)/finish.log 2>&1 || { tail -20 $$(@D)/finish.log; exit 1; }
	@head -12 $$(@D)/final.rpt
	@BLOCK_LEFS="$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)" DEF=$$@ \
	IMAGE=$$(@D)/$(1).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $$(@D)/image.log 2>&1

# GDS
$(BUILD)/$(1)/route/gds.sum: $(BUILD)/$(1)/route/final.def $$(foreach block,$$($(1)_BLOCKS),gds-$$(block)) FORCE
	$$(call stamp,$$< flow/gds.py $(CELL_GDS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/route/final.gds),$(GDS_EMPTY))

$(BUILD)/$(1)/route/final.gds: $(BUILD)/$(1)/route/gds.sum
	@echo "GDS of $(1)"
	@$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/route/final.def --top $$($(1)_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef) \
	  --gds $(CELL_GDS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/route/final.gds) \
	  --allow-empty '$(GDS_EMPTY)' --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }

# VIEWS
views-$(1): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views/inputs.sum: $(BUILD)/$(1)/route/final.def FORCE
	$$(call stamp,$$< flow/setup.tcl flow/views.tcl $$($(1)_SDC),$(CORNERS))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sum
	@echo "views of $(1)"
	@$$(foreach corner,$(CORNERS),$$($(1)_FLOW) WORK_DIR=$$(@D) ROUTED_DB=$(BUILD)/$(1)/route/final.odb CORNER=$$(corner) \
	  CORNER_LIBS="$$($$(corner)_LIBS)" \
	  $$(PNR_RUN) flow/views.tcl > $$(@D)/views_$$(corner).log 2>&1 || { tail -20 $$(@D)/views_$$(corner).log; exit 1; };)

# CHECKS AND PICTURES
check-$(1): $(BUILD)/$(1)/place/placed.def
	@$(PYTHON) scripts/check_floorplan.py --def $$< --settings flow/settings/$(1).json \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)

image-$(1): $(BUILD)/$(1)/place/placed.def
	@BLOCK_LEFS="$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)" DEF=$$< \
	IMAGE=$(BUILD)/$(1)/place/$(1).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$(1)/place/image.log 2>&1

signoff-$(1):
	signoff run -j $(THREADS) signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/$(1)

slack-$(1): $$(if $$(filter cts,$$($(1)_LAST)),$(BUILD)/$(1)/cts/cts.odb,$(BUILD)/$(1)/route/final.def $(BUILD)/$(1)/timing/timing.rpt)
	@$(PYTHON) scripts/check_slack.py --level $(1) --pending signoff/pending \
	  --report $$(if $$(filter cts,$$($(1)_LAST)),$(BUILD)/$(1)/cts/cts.rpt,$(BUILD)/$(1)/route/final.rpt)

flow-$(1): $$(if $$(filter cts,$$($(1)_LAST)),cts-$(1),gds-$(1)) slack-$(1) check-$(1) image-$(1) early-$(1)

verify-$(1): equiv-$(1) equiv-$(1)-selftest flush-$(1) flush-$(1)-selftest

early-$(1): $(BUILD)/$(1)/place/placed.def
	signoff run -j $(THREADS) signoff/$(1).toml --early $$< --out $(BUILD)/$(1)/early

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# HAND-OFF VIEWS OF THE TOP
# build/LEVEL/handoff/ holds what chip integration takes beside the GDS: for the top its
# abstract LEF, timing views at each corner, SPEF and netlist, and for a partition its SPEF
# and netlist, its views being reused from build/LEVEL/views/. Each folder also holds the
# SDC of each mode and a manifest of SHA-256 sums over all of these and the GDS, and
# scripts/check_handoff.py reads the timing views back and compares the LEF's pins with
# the DEF's.
# The top's timing views come from one session a corner, each with the partitions' views of
# its own corner: written from a session with the slow and fast corners loaded, the fast view
# kept the slow minimum period. The kit's extraction rules hold a single RC model, so one
# SPEF serves every corner.
HANDOFF_MODES := func shift

# Clock, registered output and registered input whose arcs the check reads at each corner.
detector_PROBE := clk ext_valid apr_valid
engine_PROBE   := clk ext_valid apr_valid
feeder_PROBE   := clk stat_dropped smp_valid

# $(1): level, $(2): folder
handoff_libs = $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc)
# $(1): timing folder
handoff_resolved = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(1)/$(mode)_$(corner).sdc))

# $(1): level, $(2): hand-off folder, $(3): routed database, $(4): files to list
define handoff_manifest
	@{ echo "# $(1) from $(3)"; \
	  echo "# $(1).spef: the one RC model of the kit's extraction rules, for every corner"; \
	  cd $(2) && sha256sum $(foreach file,$(4),$$(realpath --relative-to=. $(abspath $(file)))); } > $(2)/manifest.sha256.new
	@mv $(2)/manifest.sha256.new $(2)/manifest.sha256
endef

# $(1): level, $(2): hand-off folder, $(3): LEF, $(4): DEF, $(5): folder of the timing views
define handoff_check
	@$(PYTHON) scripts/check_handoff.py --cell $(1) --lef $(3) --def $(4) \
	  $(foreach corner,$(CORNERS),--lib $(corner)=$(5)/$(1)_$(corner).lib) --probe $($(1)_PROBE) \
	  --manifest $(2)/manifest.sha256 --work $(2)/session/check --pnr "$(PNR_RUN)" > $(2)/check.rpt 2>&1 \
	  || { cat $(2)/check.rpt; rm -f $(2)/manifest.sha256; exit 1; }
	@cat $(2)/check.rpt
endef

.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level))
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(BUILD)/$(level)/handoff/manifest.sha256))

# The top or a revision of it. $(1): routed database (ROUTED_DB), with the DEF and GDS
# beside it, $(2): hand-off folder (WORK_DIR), $(3): the targets that make them, $(4): the
# func mode's SDC, from which the timing views are written; the shift mode's is the base's.
# $(5): the folder of its timing stage, whose resolved SDCs (each port delay against its
# reference pin, one file a mode and corner, without the sign-off helper) join the folder as
# detector_MODE_CORNER.sdc.
define top_handoff
$(2)/inputs.sum: $(3) $$(foreach block,$$(detector_BLOCKS),views-$$(block)) $(5)/timing.rpt FORCE
	$$(call stamp,$(1) flow/setup.tcl flow/handoff.tcl scripts/check_handoff.py $(4) constraints/detector_shift.sdc \
	  $$(call handoff_resolved,$(5)) \
	  $$(foreach block,$$(detector_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef $$(call handoff_libs,$$(block),$(BUILD)/$$(block)/views)),$(CORNERS))

$(2)/manifest.sha256: $(2)/inputs.sum
	@echo "hand-off views of the top from $(1)"
	@rm -f $$@
	@mkdir -p $(2)/session
	@$$(foreach corner,$(CORNERS),$$(detector_FLOW) SDC=$(4) WORK_DIR=$(2) ROUTED_DB=$(1) CORNER=$$(corner) CORNER_LIBS="$$($$(corner)_LIBS)" \
	  BLOCK_LIBS="$$(foreach block,$$(detector_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_$$(corner).lib)" \
	  $$(PNR_RUN) flow/handoff.tcl > $(2)/session/handoff_$$(corner).log 2>&1 || { tail -20 $(2)/session/handoff_$$(corner).log; exit 1; };)
	@cp $(4) $(2)/detector_func.sdc
	@cp constraints/detector_shift.sdc $(2)/detector_shift.sdc
	@$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(CORNERS),cp $(5)/$$(mode)_$$(corner).sdc $(2)/detector_$$(mode)_$$(corner).sdc;))
	$$(call handoff_manifest,detector,$(2),$(1),$(2)/detector.lef $$(call handoff_libs,detector,$(2)) $(2)/detector.spef $(2)/detector.v $$(call handoff_sdcs,detector,$(2)) \
	  $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(CORNERS),$(2)/detector_$$(mode)_$$(corner).sdc)) $$(dir $(1))final.gds)
	$$(call handoff_check,detector,$(2),$(2)/detector.lef,$$(dir $(1))final.def,$(2))
endef

$(eval $(call top_handoff,$(BUILD)/detector/route/final.odb,$(BUILD)/detector/handoff,gds-detector,constraints/detector_func.sdc,$(BUILD)/detector/timing))

# $(1): partition, $(2): hand-off folder
define partition_handoff
$(2)/manifest.sha256: $(BUILD)/$(1)/route/final.gds $(BUILD)/$(1)/views/$(1).lef $$(call handoff_sdcs,$(1),constraints) scripts/check_handoff.py
	@echo "hand-off views of $(1)"
	@rm -f $$@
	@mkdir -p $(2)/session
	@cp $(BUILD)/$(1)/route/final.v $(2)/$(1).v
	@cp $(BUILD)/$(1)/route/final.spef $(2)/$(1).spef
	@cp $$(call handoff_sdcs,$(1),constraints) $(2)/
	$$(call handoff_manifest,$(1),$(2),$(BUILD)/$(1)/route/final.odb,$(BUILD)/$(1)/views/$(1).lef $$(call handoff_libs,$(1),$(BUILD)/$(1)/views) $(2)/$(1).spef $(2)/$(1).v $$(call handoff_sdcs,$(1),$(2)) $(BUILD)/$(1)/route/final.gds)
	$$(call handoff_check,$(1),$(2),$(BUILD)/$(1)/views/$(1).lef,$(BUILD)/$(1)/route/final.def,$(BUILD)/$(1)/views)
endef

$(foreach level,$(detector_BLOCKS),$(eval $(call partition_handoff,$(level),$(BUILD)/$(level)/handoff)))

# CHECK CASES
# The slack check must fail on a negative slack that the pending list does not name.
slack-selftest:
	@if $(PYTHON) scripts/check_slack.py --level engine --report tests/cases/slack/negative.rpt \
	  --pending tests/cases/slack/pending_without_row > $(BUILD)/slack_selftest.log; then \
	  echo "slack self-test: an unlisted negative slack passed"; exit 1; \
	else echo "slack self-test: the unlisted negative slack was caught"; fi
	@$(PYTHON) scripts/check_slack.py --level engine --report tests/cases/slack/negative.rpt \
	  --pending tests/cases/slack/pending_with_row
	@if $(PYTHON) scripts/check_slack.py --level engine --report tests/cases/slack/stale/route/final.rpt \
	  --pending tests/cases/slack/pending_with_row > $(BUILD)/slack_selftest_stale.log; then \
	  echo "slack self-test: a timing report of another layout passed"; exit 1; \
	else echo "slack self-test: $$(cat $(BUILD)/slack_selftest_stale.log)"; fi

check-cases:
	$(PYTHON) tests/cases/make_bad_cases.py $(BUILD)/check_cases
	$(PYTHON) tests/cases/run_cases.py $(BUILD)/check_cases --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# CLOCK TRIM SELF-TEST
# The post-route clock trim must fail its own check when its assumed step per delay cell is far
# too small, so that it puts in more delay than the neighbouring hops can give up.
TRIM_SELFTEST := $(BUILD)/trim_selftest
trim-selftest: $(BUILD)/detector/route/route.odb
	@mkdir -p $(TRIM_SELFTEST)
	@$(PYTHON) tests/cases/clock_trim/bad_step.py flow/settings/detector.json > $(TRIM_SELFTEST)/detector_bad_step.json
	@if $(detector_FLOW) FLOW_SETTINGS=$(TRIM_SELFTEST)/detector_bad_step.json WORK_DIR=$(TRIM_SELFTEST) \
	  ROUTED_DB=$(BUILD)/detector/route/route.odb $(PNR_RUN) flow/clock_trim.tcl > $(TRIM_SELFTEST)/trim.log 2>&1; then \
	  echo "trim self-test: the trim passed with a 1 ps step"; exit 1; fi
	@grep -q "clock trim: .*under the margin" $(TRIM_SELFTEST)/trim.log || \
	  { echo "trim self-test: the trim failed, but not on its check"; tail -5 $(TRIM_SELFTEST)/trim.log; exit 1; }
	@echo "trim self-test: the trim's check caught the oversized edit: $$(grep -o 'clock trim: .*' $(TRIM_SELFTEST)/trim.log)"

# SHIFT-MODE HOLD EDIT SELF-TEST
# The edit must fail its own check when its assumed step per delay cell is far too large, so
# that it puts in too few cells to bring the end over the margin.
SHIFT_HOLD_SELFTEST := $(BUILD)/shift_hold_selftest
shift-hold-selftest: $(BUILD)/feeder/route/route.odb
	@mkdir -p $(SHIFT_HOLD_SELFTEST)
	@if $(feeder_FLOW) SDC=$(feeder_SHIFT_SDC) WORK_DIR=$(SHIFT_HOLD_SELFTEST) ROUTED_DB=$(BUILD)/feeder/route/route.odb \
	  CORNER_LIBS="$(FAST_LIBS)" SHIFT_HOLD_CELL=$(SHIFT_HOLD_CELL) SHIFT_HOLD_STEP=100 SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	  SHIFT_HOLD_MAX=$(SHIFT_HOLD_MAX) $(PNR_RUN) flow/shift_hold.tcl > $(SHIFT_HOLD_SELFTEST)/shift_hold.log 2>&1; then \
	  echo "shift hold self-test: the edit passed with a 100 ps step"; exit 1; fi
	@grep -q "shift hold: .*under the margin" $(SHIFT_HOLD_SELFTEST)/shift_hold.log || \
	  { echo "shift hold self-test: the edit failed, but not on its check"; tail -5 $(SHIFT_HOLD_SELFTEST)/shift_hold.log; exit 1; }
	@echo "shift hold self-test: the edit's check caught the short chain: $$(grep -o 'shift hold: .*' $(SHIFT_HOLD_SELFTEST)/shift_hold.log)"

# ROUTER MARKER CHECK SELF-TEST
# The marker check (flow/markers.tcl) must fail on a report line it does not understand, on a
# marker that names a net the design lacks, and on markers that a planted routing blockage
# leaves on the feeder's routed database with no round allowed to clear them.
MARKERS_SELFTEST := $(BUILD)/markers_selftest
markers-selftest: $(BUILD)/feeder/route/route.odb
	@mkdir -p $(MARKERS_SELFTEST)
	@$(feeder_FLOW) WORK_DIR=$(MARKERS_SELFTEST) ROUTED_DB=$(BUILD)/feeder/route/route.odb \
	  $(PNR_RUN) tests/cases/markers/selftest.tcl > $(MARKERS_SELFTEST)/selftest.log 2>&1 || \
	  { echo "markers self-test: the session failed"; tail -5 $(MARKERS_SELFTEST)/selftest.log; exit 1; }
	@status=0; for expected in "unparsed: error: markers: line of .* not understood" \
	  "unknown_net: error: markers: .* names net no_such_net_in_the_design" \
	  "planted: error: markers self-test: the router left [1-9][0-9]* markers"; do \
	  grep -q "^case $$expected" $(MARKERS_SELFTEST)/selftest.log || { echo "markers self-test: no '$$expected'"; status=1; }; done; \
	grep "^case " $(MARKERS_SELFTEST)/selftest.log | sed 's/^/markers self-test: /'; exit $$status

# TIMING AS SIGN-OFF TIMES IT
# The final layout is extracted again as sign-off extracts it, by OpenRCX in an openroad
# session from the DEF (flow/extract.tcl), and timed in one session for each mode and corner,
# each reading that SPEF ahead of the SDC (flow/timing.tcl). The flow's own extraction read
# the long spine hops up to 16 ps faster than sign-off, and its sessions with both corners
# loaded took the port budgets from another register. build/LEVEL/timing/ holds the SPEF and,
# for each mode and corner, a summary with the port groups (MODE_CORNER.rpt), the worst
# paths, the slack of every endpoint and the constraints as read. timing.rpt joins the
# summaries, and the slack check reads it in place of final.rpt.
TIMING_MODES   := func shift
TIMING_CORNERS := slow typical fast

# $(1): level, $(2): mode, $(3): corner
timing_session = $($(1)_FLOW) WORK_DIR=$(BUILD)/$(1)/timing ROUTED_DB=$(BUILD)/$(1)/route/final.odb \
  SPEF=$(BUILD)/$(1)/timing/signoff_rc.spef MODE=$(2) SDC=constraints/$(1)_$(2).sdc CORNER=$(3) CORNER_LIBS="$($(3)_LIBS)" \
  BLOCK_LIBS="$(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block)_$(3).lib)" \
  $(PNR_RUN) flow/timing.tcl > $(BUILD)/$(1)/timing/$(2)_$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/timing/$(2)_$(3).log; exit 1; }

timing_reports = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(BUILD)/$(1)/timing/$(mode)_$(corner).rpt))

define timing_rules
.PHONY: timing-$(1)
timing-$(1): $(BUILD)/$(1)/timing/timing.rpt

$(BUILD)/$(1)/timing/inputs.sum: $(BUILD)/$(1)/route/final.def FORCE
	$$(call stamp,$$< $$(foreach mode,$(TIMING_MODES),constraints/$(1)_$$(mode).sdc) flow/setup.tcl flow/extract.tcl flow/timing.tcl \
	  $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef $$(foreach corner,$(TIMING_CORNERS),$(BUILD)/$$(block)/views/$$(block)_$$(corner).lib)),$(TIMING_MODES) $(TIMING_CORNERS) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(BUILD)/$(1)/timing/timing.rpt: $(BUILD)/$(1)/timing/inputs.sum
	@echo "timing of $(1) as at sign-off"
	@rm -f $$@
	@$$($(1)_FLOW) DEF=$(BUILD)/$(1)/route/final.def SPEF=$$(@D)/signoff_rc.spef \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }
	@$$(foreach mode,$(TIMING_MODES),$$(foreach corner,$(TIMING_CORNERS),$$(call timing_session,$(1),$$(mode),$$(corner));))
	@cat $$(call timing_reports,$(1)) > $$@.new
	@mv $$@.new $$@
	@grep -E '^(mode|worst slack)' $$@ | paste - - - | awk '{printf "%-6s %-8s setup %9s ps, hold %9s ps\n", $$$$2, $$$$4, $$$$8, $$$$12}'
endef

$(foreach level,$(LEVELS),$(eval $(call timing_rules,$(level))))

# ECO REVISION (FEC FLOORPLAN)
# The FEC revision is made on the base's routed and filled top (build/detector/route/) into
# build/detector_eco/. Its constraints are the base's with eco/detector_func.sdc.patch applied
# to a copy, which scripts/check_eco_budgets.py holds to 405 ps on every FEC-side port and to
# the base's delays elsewhere, and its settings are eco/settings.json. No stage of the base
# reads a file of the revision. The stage runs in these sessions:
#   measure/before_CORNER  the base timed from sign-off's extraction, one corner a session
#   route/                 flow/eco.tcl: pins, runs, hold buffers, placement, routing and fill
#   measure/after_CORNER   the revision timed the same way, failing where a clock arrival or
#                          the port budgets' reference moved, or where an input that lost a
#                          hold buffer is under its hold margin
#   route/final.gds        the GDS merge
ECO_DIR      := $(BUILD)/detector_eco
ECO_BASE     := $(BUILD)/detector/route
ECO_SDC      := $(ECO_DIR)/constraints/detector_func.sdc
ECO_SETTINGS := eco/settings.json
ECO_PORTS    := apr_* ext_*
ECO_CORNERS  := slow fast
ECO_SELFTEST := $(BUILD)/eco_selftest
# The second picture: the north-east corner, from the extrinsic registers to the new pins.
ECO_IMAGE_AREA := 560 300 712.422 446.85

# The revision as a level of its own for equivalence and scan flush (tools/equiv.mk).
detector_eco_TOP    := $(detector_TOP)
detector_eco_RTL    := $(detector_RTL)
detector_eco_BOXES  := $(detector_BOXES)
detector_eco_BLOCKS := $(detector_BLOCKS)

# Port timing of the revision in OpenSTA, which reads outputs as sign-off does: setup at SS
# must keep the lower end of the 10 to 15 ps aim, and hold at FF must not fail.
ECO_SETUP_FLOOR := 10
ECO_HOLD_FLOOR  := 0

.PHONY: eco eco-selftest timing-detector_eco
eco: $(ECO_DIR)/route/final.gds

eco_block_libs = $(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/views/$(block)_$(1).lib)

# $(1): routed database, $(2): SPEF, $(3): corner, $(4): tag, $(5): further settings
eco_measure = $(detector_FLOW) ECO_STEP=measure ECO_SETTINGS=$(ECO_SETTINGS) WORK_DIR=$(ECO_DIR)/measure \
  ROUTED_DB=$(1) SPEF=$(2) SDC=$(ECO_SDC) CORNER=$(3) CORNER_LIBS="$($(3)_LIBS)" BLOCK_LIBS="$(call eco_block_libs,$(3))" \
  MEASURE_TAG=$(4) $(5) $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/measure/$(4).log 2>&1 \
  || { rm -f $(ECO_DIR)/measure/$(4).rpt; tail -5 $(ECO_DIR)/measure/$(4).log; exit 1; }

# $(1): DEF, $(2): SPEF
eco_extract = $(detector_FLOW) DEF=$(1) SPEF=$(2) openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl \
  > $(2:.spef=.log) 2>&1 || { tail -20 $(2:.spef=.log); exit 1; }

# CONSTRAINTS
$(ECO_SDC): constraints/detector_func.sdc eco/detector_func.sdc.patch scripts/check_eco_budgets.py $(ECO_BASE)/final.def
	@mkdir -p $(@D)
	@patch --silent -o - constraints/detector_func.sdc eco/detector_func.sdc.patch > $@.new
	@$(PYTHON) scripts/check_eco_budgets.py --sdc $@.new --base constraints/detector_func.sdc --netlist $(ECO_BASE)/final.v \
	  --ports $(ECO_PORTS) --max 405 --min 0 || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# BASE AS SIGN-OFF TIMES IT
$(ECO_DIR)/measure/inputs.sum: $(ECO_BASE)/final.def $(ECO_SDC) FORCE
	$(call stamp,$(ECO_BASE)/final.def $(ECO_BASE)/final.odb $(ECO_SDC) $(ECO_SETTINGS) flow/setup.tcl flow/extract.tcl flow/eco.tcl \
	  $(foreach corner,$(ECO_CORNERS),$(call eco_block_libs,$(corner))),$(ECO_CORNERS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(ECO_DIR)/measure/before_fast.rpt: $(ECO_DIR)/measure/inputs.sum
	@echo "FEC revision: the base timed as at sign-off"
	@$(call eco_extract,$(ECO_BASE)/final.def,$(ECO_DIR)/measure/base_rc.spef)
	@$(foreach corner,$(ECO_CORNERS),$(call eco_measure,$(ECO_BASE)/final.odb,$(ECO_DIR)/measure/base_rc.spef,$(corner),before_$(corner));)
	@cat $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/measure/before_$(corner).rpt)

# EDIT
$(ECO_DIR)/route/inputs.sum: $(ECO_DIR)/measure/before_fast.rpt $(foreach block,$(detector_BLOCKS),views-$(block)) FORCE
	$(call stamp,$(ECO_BASE)/final.odb $(ECO_SDC) $(ECO_SETTINGS) flow/settings/detector.json flow/setup.tcl flow/corners.tcl flow/eco.tcl \
	  $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/measure/before_$(corner)_ports.tsv) \
	  $(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/views/$(block)_slow.lib $(BUILD)/$(block)/views/$(block)_fast.lib),)

# $(1): settings, $(2): folder
eco_edit = $(detector_FLOW) SDC=$(ECO_SDC) ECO_STEP=edit ECO_SETTINGS=$(1) WORK_DIR=$(2) ROUTED_DB=$(ECO_BASE)/final.odb \
  MEASURE_SLOW=$(ECO_DIR)/measure/before_slow_ports.tsv MEASURE_FAST=$(ECO_DIR)/measure/before_fast_ports.tsv \
  $(PNR_RUN) flow/eco.tcl > $(2)/eco.log 2>&1

$(ECO_DIR)/route/final.def: $(ECO_DIR)/route/inputs.sum
	@echo "FEC revision of the top"
	@rm -f $@
	@$(call eco_edit,$(ECO_SETTINGS),$(@D)) || { tail -5 $(@D)/eco.log; exit 1; }
	@sed -n '/^pins:/p;/^hold buffers:/p;/^cells:/p;/^clock network: cells/p;/^fill:/p' $(@D)/eco.rpt
	@$(eco_image)

# Pictures of the revision, the whole top and its north-east corner.
eco_image = BLOCK_LEFS="$(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/views/$(block).lef)" DEF=$(ECO_DIR)/route/final.def \
  IMAGE=$(ECO_DIR)/route/detector_eco.png AREA="$(ECO_IMAGE_AREA)" AREA_IMAGE=$(ECO_DIR)/route/detector_eco_north_east.png \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(ECO_DIR)/route/image.log 2>&1
.PHONY: image-detector_eco
image-detector_eco: $(ECO_DIR)/route/final.def
	@$(eco_image)

# CHECKS AGAINST THE BASE
$(ECO_DIR)/timing/signoff_rc.spef: $(ECO_DIR)/route/final.def
	@mkdir -p $(@D)
	@$(call eco_extract,$<,$@)

$(ECO_DIR)/measure/after_fast.rpt: $(ECO_DIR)/timing/signoff_rc.spef
	@echo "FEC revision: clock and hold against the base"
	@$(foreach corner,$(ECO_CORNERS),$(call eco_measure,$(ECO_DIR)/route/final.odb,$<,$(corner),after_$(corner),\
	  BEFORE=$(ECO_DIR)/measure/before_$(corner) REMOVED=$(ECO_DIR)/route/removed.tsv);)
	@grep -h "largest clock arrival\|reference of clk" $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/measure/after_$(corner).rpt)

# GDS
$(ECO_DIR)/route/gds.sum: $(ECO_DIR)/route/final.def $(ECO_DIR)/measure/after_fast.rpt $(foreach block,$(detector_BLOCKS),gds-$(block)) FORCE
	$(call stamp,$< flow/gds.py $(CELL_GDS) $(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/route/final.gds),$(GDS_EMPTY))

$(ECO_DIR)/route/final.gds: $(ECO_DIR)/route/gds.sum
	@echo "GDS of the FEC revision"
	@$(PYTHON) flow/gds.py --def $(ECO_DIR)/route/final.def --top $(detector_TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/views/$(block).lef) \
	  --gds $(CELL_GDS) $(foreach block,$(detector_BLOCKS),$(BUILD)/$(block)/route/final.gds) \
	  --allow-empty '$(GDS_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# TIMING OF THE REVISION
# As timing-LEVEL: the SPEF from OpenRCX and one layout-tool session a mode and corner, with
# the revision's SDC in func. Port paths are judged in OpenSTA sessions (scripts/port_timing.tcl),
# since the layout tool reads outputs 17 to 57 ps worse than sign-off.
eco_timing_sdc_func  := $(ECO_SDC)
eco_timing_sdc_shift := constraints/detector_shift.sdc

# $(1): mode, $(2): corner
eco_timing_session = $(detector_FLOW) WORK_DIR=$(ECO_DIR)/timing ROUTED_DB=$(ECO_DIR)/route/final.odb \
  SPEF=$(ECO_DIR)/timing/signoff_rc.spef MODE=$(1) SDC=$(eco_timing_sdc_$(1)) CORNER=$(2) CORNER_LIBS="$($(2)_LIBS)" \
  BLOCK_LIBS="$(call eco_block_libs,$(2))" \
  $(PNR_RUN) flow/timing.tcl > $(ECO_DIR)/timing/$(1)_$(2).log 2>&1 || { tail -20 $(ECO_DIR)/timing/$(1)_$(2).log; exit 1; }

# $(1): corner, $(2): floors
eco_port_session = $(detector_FLOW) DEF=$(ECO_DIR)/route/final.def SPEF=$(ECO_DIR)/timing/signoff_rc.spef SDC=$(ECO_SDC) \
  CORNER=$(1) CORNER_LIBS="$($(1)_LIBS)" BLOCK_LIBS="$(call eco_block_libs,$(1))" PORTS="$(ECO_PORTS)" \
  OUT=$(ECO_DIR)/timing/ports_$(1).tsv $(2) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/port_timing.tcl \
  > $(ECO_DIR)/timing/ports_$(1).log 2>&1 || { tail -5 $(ECO_DIR)/timing/ports_$(1).log; exit 1; }

timing-detector_eco: $(ECO_DIR)/timing/timing.rpt

$(ECO_DIR)/timing/timing.rpt: $(ECO_DIR)/timing/signoff_rc.spef $(ECO_SDC) flow/timing.tcl scripts/port_timing.tcl
	@echo "timing of the FEC revision as at sign-off"
	@rm -f $@
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call eco_timing_session,$(mode),$(corner));))
	@$(call eco_port_session,slow,SETUP_FLOOR=$(ECO_SETUP_FLOOR))
	@$(call eco_port_session,fast,HOLD_FLOOR=$(ECO_HOLD_FLOOR))
	@cat $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO_DIR)/timing/$(mode)_$(corner).rpt)) > $@.new
	@mv $@.new $@
	@grep -E '^(mode|worst slack)' $@ | paste - - - | awk '{printf "%-6s %-8s setup %9s ps, hold %9s ps\n", $$2, $$4, $$8, $$12}'
	@cat $(ECO_DIR)/timing/ports_slow.tsv.rpt $(ECO_DIR)/timing/ports_fast.tsv.rpt

# SELF-TEST
# Each planted fault must stop the stage with its own message: a clock cell among the cells to
# move, a clock cell changed after routing, a count over the limit, a pin of a port that stays
# moved by one track, and an SDC that leaves the extrinsic outputs at 330 ps.
# $(1): case, $(2): message the stage must print
define eco_selftest_case
	@mkdir -p $(ECO_SELFTEST)/$(1)
	@$(PYTHON) tests/cases/eco/overlay.py $(ECO_SETTINGS) tests/cases/eco/$(1).json > $(ECO_SELFTEST)/$(1)/settings.json
	@if $(call eco_edit,$(ECO_SELFTEST)/$(1)/settings.json,$(ECO_SELFTEST)/$(1)); then \
	  echo "eco self-test $(1): the stage passed"; exit 1; fi
	@grep -q "^eco: $(2)" $(ECO_SELFTEST)/$(1)/eco.log || \
	  { echo "eco self-test $(1): the stage failed, but not on its check"; tail -5 $(ECO_SELFTEST)/$(1)/eco.log; exit 1; }
	@echo "eco self-test $(1): $$(grep -m1 '^eco: ' $(ECO_SELFTEST)/$(1)/eco.log | cut -c1-200)"
endef

eco-selftest: $(ECO_DIR)/route/inputs.sum
	$(call eco_selftest_case,clock_move,clock cell or net .* named among the cells to move)
	$(call eco_selftest_case,clock_after_route,clock network changed: clock cell .* changed)
	$(call eco_selftest_case,count,[0-9]* cells added and moved planned)
	$(call eco_selftest_case,pin_move,pin of apr_valid changed)
	@mkdir -p $(ECO_SELFTEST)/ext_330
	@cp $(ECO_SDC) $(ECO_SELFTEST)/ext_330/detector_func.sdc
	@patch --silent $(ECO_SELFTEST)/ext_330/detector_func.sdc tests/cases/eco/ext_330.patch
	@if $(PYTHON) scripts/check_eco_budgets.py --sdc $(ECO_SELFTEST)/ext_330/detector_func.sdc --base constraints/detector_func.sdc \
	  --netlist $(ECO_BASE)/final.v --ports $(ECO_PORTS) --max 405 --min 0 > $(ECO_SELFTEST)/ext_330/check.log; then \
	  echo "eco self-test ext_330: the budget check passed"; exit 1; fi
	@echo "eco self-test ext_330: $$(tail -1 $(ECO_SELFTEST)/ext_330/check.log), $$(sed -n 2p $(ECO_SELFTEST)/ext_330/check.log | sed 's/^ *//')"

# EQUIVALENCE AND SCAN FLUSH OF THE REVISION (tools/equiv.mk)
.PHONY: verify-detector_eco
verify-detector_eco: equiv-detector_eco equiv-detector_eco-selftest flush-detector_eco flush-detector_eco-selftest

# SLACK AGAINST THE PENDING LIST
.PHONY: slack-detector_eco
slack-detector_eco: $(ECO_DIR)/timing/timing.rpt
	@$(PYTHON) scripts/check_slack.py --level detector_eco --report $< --pending signoff/pending

# FLAT TIMING AND TARGETS OF THE REVISION
# tools/flat.mk with the revision's top (netlist, DEF and sign-off SPEF) and its func SDC, the
# partitions being the base's; reports in build/flat_eco/.
ECO_FLAT := FLAT_DIR=$(BUILD)/flat_eco FLAT_BUILD_detector=detector_eco FLAT_SDC_func=$(ECO_SDC)
.PHONY: flat-timing-detector_eco targets-detector_eco
flat-timing-detector_eco: $(ECO_SDC)
	@$(MAKE) --no-print-directory $(ECO_FLAT) flat-timing

targets-detector_eco:
	@$(MAKE) --no-print-directory $(ECO_FLAT) targets

# PORT SLACKS OF BOTH REVISIONS
# The base timed at its 330 ps budgets (constraints/detector_func.sdc) and the revision at 405 ps,
# each from its own OpenRCX SPEF in OpenSTA sessions; build/detector_eco/record/ports.rpt.
.PHONY: eco-ports
eco-ports: $(ECO_DIR)/record/ports.rpt

$(ECO_DIR)/record/ports.rpt: $(ECO_DIR)/timing/timing.rpt $(BUILD)/detector/timing/timing.rpt scripts/eco_port_table.py
	@mkdir -p $(@D)
	@$(foreach corner,$(ECO_CORNERS),$(detector_FLOW) DEF=$(BUILD)/detector/route/final.def SPEF=$(BUILD)/detector/timing/signoff_rc.spef \
	  SDC=constraints/detector_func.sdc CORNER=$(corner) CORNER_LIBS="$($(corner)_LIBS)" BLOCK_LIBS="$(call eco_block_libs,$(corner))" \
	  PORTS="$(ECO_PORTS)" OUT=$(@D)/base_ports_$(corner).tsv openroad -no_splash -no_init -threads $(THREADS) -exit scripts/port_timing.tcl \
	  > $(@D)/base_ports_$(corner).log 2>&1 || { tail -5 $(@D)/base_ports_$(corner).log; exit 1; };)
	@$(PYTHON) scripts/eco_port_table.py --base-slow $(@D)/base_ports_slow.tsv --base-fast $(@D)/base_ports_fast.tsv \
	  --revision-slow $(ECO_DIR)/timing/ports_slow.tsv --revision-fast $(ECO_DIR)/timing/ports_fast.tsv > $@.new
	@mv $@.new $@
	@cat $@

# PARTITIONS OF THE REVISION
# The revision's sign-off configuration must name the base's partition files with the same
# content, and the partitions' cells inside both top GDS files must equal the partitions' own
# GDS. The self-test plants a configuration that names another GDS for the engine, and a top
# GDS whose engine cell has one rectangle more; each must fail with its own line.
ECO_PARTITIONS = $(PYTHON) scripts/check_eco_partitions.py --build $(BUILD) --base signoff/detector.toml --partitions $(detector_BLOCKS)
.PHONY: eco-partitions eco-partitions-selftest
eco-partitions: $(ECO_DIR)/route/final.gds
	@$(ECO_PARTITIONS) --revision signoff/detector_eco.toml --base-gds $(BUILD)/detector/route/final.gds \
	  --revision-gds $(ECO_DIR)/route/final.gds > $(ECO_DIR)/partitions.rpt; status=$$?; cat $(ECO_DIR)/partitions.rpt; exit $$status

eco-partitions-selftest: $(ECO_DIR)/route/final.gds
	@mkdir -p $(ECO_SELFTEST)/partitions
	@$(PYTHON) tests/cases/eco/plant_partition.py config signoff/detector_eco.toml $(ECO_SELFTEST)/partitions/config.toml
	@$(PYTHON) tests/cases/eco/plant_partition.py gds $(BUILD)/engine/route/final.gds detector $(ECO_SELFTEST)/partitions/engine_plus.gds
	@if $(ECO_PARTITIONS) --revision $(ECO_SELFTEST)/partitions/config.toml --base-gds $(BUILD)/detector/route/final.gds \
	  --revision-gds $(ECO_DIR)/route/final.gds > $(ECO_SELFTEST)/partitions/config.log; then \
	  echo "eco-partitions self-test: a configuration naming another GDS passed"; exit 1; fi
	@grep "^FAIL engine gds: " $(ECO_SELFTEST)/partitions/config.log \
	  || { echo "eco-partitions self-test: the planted configuration failed, but not on the engine's GDS"; exit 1; }
	@if $(PYTHON) scripts/check_eco_partitions.py --build $(BUILD) --base signoff/detector.toml --revision signoff/detector_eco.toml \
	  --partitions engine --base-gds $(BUILD)/detector/route/final.gds --revision-gds $(ECO_SELFTEST)/partitions/engine_plus.gds \
	  > $(ECO_SELFTEST)/partitions/gds.log; then \
	  echo "eco-partitions self-test: an engine cell with an added rectangle passed"; exit 1; fi
	@grep "^FAIL engine in the revision GDS: differs" $(ECO_SELFTEST)/partitions/gds.log \
	  || { echo "eco-partitions self-test: the planted GDS failed, but not on the engine's cell"; exit 1; }
	@echo "eco-partitions self-test: both planted faults caught"

# HAND-OFF VIEWS OF THE REVISION
# As the base's, from the revision's routed database and its func SDC; the partitions' views
# are the base's (make eco-partitions shows them unchanged).
.PHONY: handoff-detector_eco
handoff-detector_eco: $(ECO_DIR)/handoff/manifest.sha256 $(foreach block,$(detector_BLOCKS),handoff-$(block))
$(eval $(call top_handoff,$(ECO_DIR)/route/final.odb,$(ECO_DIR)/handoff,eco,$(ECO_SDC),$(ECO_DIR)/timing))

# IR FEED POINTS
# The partitions' IR runs are fed at the top's M7 crossings, listed in committed files that
# must match the layouts just built.
ir-sources-check: gds-detector
	$(PYTHON) scripts/ir_sources.py --top $(BUILD)/detector/route/final.def --check signoff/engine.sources.toml $(BUILD)/engine/route/final.def
	$(PYTHON) scripts/ir_sources.py --top $(BUILD)/detector/route/final.def --check signoff/feeder.sources.toml $(BUILD)/feeder/route/final.def

# SIGN-OFF
# The partitions' whole runs go side by side while the top is still being built (together
# about 36 GB of the machine); the top's own run, which takes up to 44 GB, starts once both
# have ended. Each run's log, its
# wall time and the peak memory of its largest process are kept beside it, and a failing
# level does not stop the next one. Flat timing and the target checks follow, and the
# target fails if any level's verdict is not SIGNOFF PASS. --record writes the figures of
# every level to runs/signoff.csv.
SIGNOFF_FLAGS    ?= --record
SIGNOFF_LEVELS   := $(LEVELS) detector_eco
signoff_threads   = $(if $(filter detector%,$(1)),10,6)
signoff_after_engine   :=
signoff_after_feeder   :=
signoff_after_detector := signoff-run-engine signoff-run-feeder
signoff_needs_engine   := gds-engine views-engine
signoff_needs_feeder   := gds-feeder views-feeder
signoff_needs_detector := gds-detector ir-sources-check
# The FEC revision is made from the base's routed top while the base's run goes, and its own
# run starts once the base's has ended, since each takes up to 44 GB.
signoff_after_detector_eco := signoff-run-detector
signoff_needs_detector_eco := eco timing-detector_eco

define signoff_run
.PHONY: signoff-run-$(1)
signoff-run-$(1): $$(signoff_needs_$(1)) | $$(signoff_after_$(1))
	@mkdir -p $(BUILD)/signoff
	@echo "whole sign-off of $(1) at -j $$(call signoff_threads,$(1)), started $$$$(date -u +%H:%M)"
	@/usr/bin/time -f "%e s wall, %M KB largest process" -o $(BUILD)/signoff_$(1).time \
	  signoff run -j $$(call signoff_threads,$(1)) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff_$(1).log 2>&1 || true
	@echo "$$$$(tail -n 1 $(BUILD)/signoff_$(1).log) ($$$$(tail -n 1 $(BUILD)/signoff_$(1).time))"
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_run,$(level))))

# Both revisions: the base's levels and the FEC revision of the top, then for each its flat
# timing and target checks, and for the revision the partitions' hashes, the slack check,
# the port table against the base, equivalence, scan flush and the self-tests.
signoff:
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff_$(level).log)
	@status=0; $(MAKE) -O -j 3 all handoff-detector_eco $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level)) || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -qx "SIGNOFF PASS .*\|SIGNOFF PASS" $(BUILD)/signoff_$$level.log 2>/dev/null \
	    || { echo "$$level: no SIGNOFF PASS"; status=1; }; done; \
	$(MAKE) flat-timing targets targets-selftest || status=1; \
	$(MAKE) flat-timing-detector_eco targets-detector_eco eco-partitions slack-detector_eco eco-ports || status=1; \
	$(MAKE) -O -j 2 verify-detector_eco eco-selftest eco-partitions-selftest || status=1; \
	exit $$status

# CI
ci:
	$(TOOL_VERSIONS)
	$(MAKE) check-cases slack-selftest
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) -O -j 3 $(foreach level,$(LEVELS),signoff-$(level))
	$(MAKE) -O -j 2 flow-feeder flow-engine
	$(MAKE) flow-detector ir-sources-check trim-selftest shift-hold-selftest markers-selftest
	$(MAKE) eco slack-detector_eco eco-partitions
	$(MAKE) -O -j 3 $(foreach level,$(LEVELS) detector_eco,verify-$(level)) eco-selftest eco-partitions-selftest
	$(MAKE) flat-timing-selftest
