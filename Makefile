# Galingale-DET build

include tools/tools.mk

DESIGN := galingale_det
BASE_BUILD := build/flow
BASE_FINAL_DIR := $(BASE_BUILD)/final
BASE_SETTINGS := flow/settings.tcl constraints/$(DESIGN).func.sdc
BASE_FLOW_COMMON := $(BASE_SETTINGS) flow/common.tcl

# A variant of the layout runs the same stages in a folder of its own, on release
# 1.1's patched sources, with its overlay on the flow's settings: the 1.25 GHz
# grade (GRADE=g1250), whose functional constraints are written from release
# 1.0's at the grade's period, and the compact outline (GRADE=c65), which keeps
# release 1.1's constraints and design description. The compact outline with
# gated memory clocks (GRADE=c65lp) builds on a further patched copy, and its
# mended status crossing (GRADE=c65st) on a third.
GRADE ?=
GRADES := g1250 c65 c65lp c65st
CLOCKED_GRADES := g1250
MEMGATE_GRADES := c65lp
STATUS_GRADES := c65st
SLOT_GRADES := g1250 c65lp c65st

# A variant that takes another release's slot is held to that release's pins,
# outline and supply pins
SLOT_GRADE_c65lp := c65
SLOT_GRADE_c65st := c65lp
SLOT_GRADE := $(SLOT_GRADE_$(GRADE))
SLOT_BUILD := $(if $(SLOT_GRADE),build/grades/$(SLOT_GRADE)/flow,$(BASE_BUILD))
ifeq ($(GRADE),)
BUILD := $(BASE_BUILD)
RTL := $(DESIGN_FILES)
SYNTH_INPUTS := $(RTL)
SETTINGS := $(BASE_SETTINGS)
DESIGN_DESCRIPTION := design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff/$(DESIGN)
EARLY_OUT := build/signoff_early
BENCH_OUT := build/signoff_bench
CHECKS := build/checks
else
GRADE_DIR := build/grades/$(GRADE)
ifneq ($(filter $(GRADE),$(CLOCKED_GRADES)),)
GRADE_SDC := $(GRADE_DIR)/constraints/$(DESIGN).func.sdc
GRADE_DESIGN := $(GRADE_DIR)/design.json
else ifneq ($(filter $(GRADE),$(MEMGATE_GRADES)),)
GRADE_SDC := constraints/$(DESIGN).func.sdc
GRADE_DESIGN = $(MEMGATE_DESIGN)
else ifneq ($(filter $(GRADE),$(STATUS_GRADES)),)
GRADE_SDC := constraints/$(DESIGN).func.sdc
GRADE_DESIGN = $(STATUS_DESIGN)
else
GRADE_SDC := constraints/$(DESIGN).func.sdc
GRADE_DESIGN = $(ECO_DESIGN)
endif
# A floorplan other than the variant's own (FLOORPLAN=name) builds in a folder of its own
FLOORPLAN ?=
BUILD := $(GRADE_DIR)/flow$(if $(FLOORPLAN),_$(FLOORPLAN))
ifneq ($(filter $(GRADE),$(MEMGATE_GRADES)),)
RTL = $(MEMGATE_RTL)
SYNTH_INPUTS = $(MEMGATE_DESIGN) $(MEMGATE_STAMPS)/tree
SETTINGS := flow/settings.tcl flow/grades/c65.tcl flow/grades/$(GRADE).tcl $(GRADE_SDC)
else ifneq ($(filter $(GRADE),$(STATUS_GRADES)),)
RTL = $(STATUS_RTL)
SYNTH_INPUTS = $(STATUS_DESIGN) $(STATUS_STAMPS)/tree
SETTINGS := flow/settings.tcl flow/grades/c65.tcl flow/grades/c65lp.tcl flow/grades/$(GRADE).tcl $(GRADE_SDC)
else
RTL = $(ECO_RTL)
SYNTH_INPUTS = $(ECO_DESIGN) $(ECO_STAMPS)/tree
SETTINGS := flow/settings.tcl flow/grades/$(GRADE).tcl $(GRADE_SDC)
endif
DESIGN_DESCRIPTION = $(GRADE_DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_$(GRADE)
EARLY_OUT := build/signoff_early_$(GRADE)
BENCH_OUT := build/signoff_bench_$(GRADE)
CHECKS := $(GRADE_DIR)/checks
endif
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
FLOW_COMMON := $(SETTINGS) flow/common.tcl

export BUILD_DIR := $(BUILD)
export NETLIST
export THREADS
export GRADE
export FLOORPLAN

# Release 1.1: the LLR port narrowed to -31 to +31 by a metal-only ECO on the
# spare cells of release 1.0. The patch goes on a copy of the sources, and the
# ECO script edits 1.0's final routed database.
ECO := llr31
ECO_DIR := build/eco/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCH := eco/$(ECO)/$(ECO).patch
ECO_COPIED := design.json rtl model tests tb sim
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).synth.v
ECO_RTL = $(addprefix $(ECO_TREE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))'))
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_VIEWS_MANIFEST := $(ECO_BUILD)/views/$(DESIGN).manifest
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco1
ECO_PLAN := $(ECO_BUILD)/plan.tcl

# Release 3.1: every SRAM clock gated with its access, a patch on release 1.1's
# patched copy
MEMGATE := memgate
MEMGATE_DIR := build/eco/$(MEMGATE)
MEMGATE_TREE := $(MEMGATE_DIR)/tree
MEMGATE_STAMPS := $(MEMGATE_DIR)/stamps
MEMGATE_PATCH := eco/$(MEMGATE)/$(MEMGATE).patch
MEMGATE_DESIGN := $(MEMGATE_DIR)/design.json
# Release 1.1's clamp faults, moved on to this copy
MEMGATE_FAULTS := $(MEMGATE_DIR)/faults
MEMGATE_RTL = $(addprefix $(MEMGATE_TREE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MEMGATE_TREE)/design.json"))["files"]))' 2>/dev/null))

# Release 3.1.1 and 4.1.1: the status crossing held across a core reset, and the
# cluster's LLR slices leaving a segment's last beat in its detector until the
# beat has left the cluster, a patch on release 3.1's patched copy
STATUS := status
STATUS_DIR := build/eco/$(STATUS)
STATUS_TREE := $(STATUS_DIR)/tree
STATUS_STAMPS := $(STATUS_DIR)/stamps
STATUS_PATCH := eco/$(STATUS)/$(STATUS).patch
STATUS_DESIGN := $(STATUS_DIR)/design.json
STATUS_FAULTS := $(STATUS_DIR)/faults
STATUS_RTL = $(addprefix $(STATUS_TREE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(STATUS_TREE)/design.json"))["files"]))' 2>/dev/null))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: all synth synth-lanes3 floorplan place repair dplace flow-ci check-flow check-floorplan \
        netlist equiv early timing image image-routed cts groute droute vt hold fill final gds route views signoff \
        clock-report timing-routed clean FORCE

all: dplace

# Stages and their scripts, in flow order
STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_taps 6_grid 7_place 8_chains 8_spares 9_repair 10_detail \
          11_cts 12_groute 13_droute 13_vt 13_hold 14_fill 15_final
script_1_floorplan := flow/floorplan.tcl
script_2_macros := flow/macros.tcl
script_3_pins := flow/pins.tcl
script_4_scan := flow/scan_replace.tcl
script_5_taps := flow/taps.tcl
script_6_grid := flow/power.tcl
script_7_place := flow/place.tcl
script_8_chains := flow/scan_chains.tcl
script_8_spares := flow/spares.tcl
script_9_repair := flow/repair.tcl
script_10_detail := flow/detail_place.tcl
script_11_cts := flow/cts.tcl
script_12_groute := flow/global_route.tcl
script_13_droute := flow/detail_route.tcl
script_13_vt := flow/vt_recovery.tcl
script_13_hold := flow/hold_eco.tcl
script_14_fill := flow/fill.tcl
script_15_final := flow/final.tcl

# Inputs of each stage: its script, the previous database and the common settings
inputs_synth := $(SYNTH_INPUTS) tools/synth.tcl $(SETTINGS)
inputs_1_floorplan := $(script_1_floorplan) $(NETLIST) $(FLOW_COMMON)
previous := 1_floorplan
$(foreach stage,$(filter-out 1_floorplan,$(STAGES)),\
  $(eval inputs_$(stage) := $(script_$(stage)) $(BUILD)/$(previous).odb $(FLOW_COMMON))\
  $(eval previous := $(stage)))
inputs_11_cts += flow/memory_gates.tcl flow/scan_reassign.tcl
ifneq ($(GRADE),)
inputs_3_pins += $(BASE_BUILD)/3_pins.def
endif

# A stamp holds the hash of a stage's inputs and is rewritten only when that changes,
# so a stage is redone when the content of its inputs changes, not their dates
$(addprefix $(STAMPS)/,synth $(STAGES)): $(STAMPS)/%: $$(inputs_$$*) FORCE
	@mkdir -p $(STAMPS)
	@$(HASH) $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

# Record the run time of each stage
timed = start=$$(date +%s); $(1); status=$$?; \
        echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt; exit $$status

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "== synthesis"
	@$(call timed,$(SYNTH_RUN) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1,synth)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

# Synthesis of a build copy with three lanes, for the cell count
LANES3_DIR := $(BUILD)/lanes3
synth-lanes3: $(RTL) tools/synth.tcl $(SETTINGS)
	@rm -rf $(LANES3_DIR) && mkdir -p $(LANES3_DIR)/rtl
	cp $(RTL) $(LANES3_DIR)/rtl/
	sed -i -E 's/(parameter[^;,]*LANES[[:space:]]*=[[:space:]]*)4/\13/' $(LANES3_DIR)/rtl/$(DESIGN).v
	@grep -E 'parameter[^;,]*LANES[[:space:]]*=[[:space:]]*3' $(LANES3_DIR)/rtl/$(DESIGN).v
	@$(call timed,$(SYNTH_RUN) $(LANES3_DIR)/synth $(addprefix $(LANES3_DIR)/rtl/,$(notdir $(RTL))) > $(LANES3_DIR)/synth.log 2>&1,synth-lanes3)
	@grep -E '^(cells|registers|area) ' $(LANES3_DIR)/synth.log

# Layout stages
$(patsubst %,$(BUILD)/%.odb,$(STAGES)): $(BUILD)/%.odb: $(STAMPS)/%
	@echo "== $*"
	@$(call timed,$(PNR_RUN) $(script_$*) > $(BUILD)/$*.log 2>&1,$*) || (tail -20 $(BUILD)/$*.log; exit 1)

floorplan: $(BUILD)/6_grid.odb
place: $(BUILD)/8_spares.odb
repair: $(BUILD)/9_repair.odb
dplace: $(BUILD)/10_detail.odb
cts: $(BUILD)/11_cts.odb
groute: $(BUILD)/12_groute.odb
droute: $(BUILD)/13_droute.odb
vt: $(BUILD)/13_vt.odb
hold: $(BUILD)/13_hold.odb
fill: $(BUILD)/14_fill.odb
final: $(BUILD)/15_final.odb
route: gds

# GDS of the final layout, with the cells' layouts and the macros as black boxes
FINAL_DIR := $(BUILD)/final
gds: $(FINAL_DIR)/$(DESIGN).gds
$(FINAL_DIR)/$(DESIGN).gds: $(BUILD)/15_final.odb flow/stream_gds.py flow/settings.tcl
	@echo "== gds"
	@$(call timed,GDS_DEF=$(FINAL_DIR)/$(DESIGN).def GDS_OUT=$@ $(GDS_ENV) $(GDS_RUN) flow/stream_gds.py > $(BUILD)/gds.log 2>&1,gds) || (tail -20 $(BUILD)/gds.log; exit 1)
	@tail -3 $(BUILD)/gds.log

# Hand-off views: database, GDS, abstract, Liberty at each corner, netlists, SPEF,
# the constraints of each mode, and the Vt mix and leakage before and after recovery
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_STAGES := 13_droute 15_final
VIEW_FILES := $(DESIGN).odb $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).physical.v \
              $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN).$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).sdc) \
              $(foreach stage,$(VIEW_STAGES),vt_mix.$(stage).rpt leakage.$(stage).rpt)
VIEWS_MANIFEST := $(VIEWS_DIR)/$(DESIGN).manifest
VIEW_INPUTS := flow/views.tcl scripts/views_manifest.py scripts/vt_mix.tcl scripts/leakage.tcl \
               scripts/read_design.tcl $(FLOW_COMMON) $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc)

# Views of a build folder (1), with the database before recovery from (2)
define write_views
	@echo "== views of $(1)"
	@rm -rf $(1)/views $(1)/views_work && mkdir -p $(1)/views $(1)/views_work
	cp $(1)/15_final.odb $(1)/views/$(DESIGN).odb
	cp $(1)/final/$(DESIGN).gds $(1)/views/$(DESIGN).gds
	@for view in layout $(VIEW_MODES) $(VIEW_CORNERS); do \
	  echo "view $$view"; \
	  BUILD_DIR=$(1) VIEW=$$view $(PNR_RUN) flow/views.tcl > $(1)/views_work/$$view.log 2>&1 || { tail -20 $(1)/views_work/$$view.log; exit 1; }; \
	done
	@for stage in $(VIEW_STAGES); do \
	  database=$(1)/$$stage.odb; \
	  if [ $$stage = 13_droute ]; then database=$(2); fi; \
	  echo "Vt mix and leakage of $$database"; \
	  VT_INPUT=$$database $(PNR_RUN) scripts/vt_mix.tcl > $(1)/views_work/vt_mix.$$stage.log 2>&1 || { tail -20 $(1)/views_work/vt_mix.$$stage.log; exit 1; }; \
	  grep -E '$(REPORT_LINES)' $(1)/views_work/vt_mix.$$stage.log > $(1)/views/vt_mix.$$stage.rpt || exit 1; \
	  LEAKAGE_INPUT=$$database $(PNR_RUN) scripts/leakage.tcl > $(1)/views_work/leakage.$$stage.log 2>&1 || { tail -20 $(1)/views_work/leakage.$$stage.log; exit 1; }; \
	  grep -E '$(REPORT_LINES)' $(1)/views_work/leakage.$$stage.log > $(1)/views/leakage.$$stage.rpt || exit 1; \
	done
	$(PYTHON) scripts/views_manifest.py $(1)/views $(VIEW_FILES) --output $(1)/views/$(DESIGN).manifest
	@cat $(1)/views/leakage.15_final.rpt
endef

ifeq ($(GRADE),)
views: $(VIEWS_MANIFEST) $(ECO_VIEWS_MANIFEST)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) views &&) true
	$(MAKE) --no-print-directory quad-views
	$(MAKE) --no-print-directory quad-mid-views
	$(MAKE) --no-print-directory quad-st-views
else
views: $(VIEWS_MANIFEST)
endif
$(VIEWS_MANIFEST): $(addprefix $(BUILD)/,$(addsuffix .odb,$(VIEW_STAGES))) $(FINAL_DIR)/$(DESIGN).gds $(VIEW_INPUTS)
	$(call write_views,$(BUILD),$(BUILD)/13_droute.odb)

# Clock figures and routed timing of a stage (STAGE, PARASITICS)
clock-report: $(BUILD)/15_final.odb
	$(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clock_report.log | grep -E '^(insertion|port skew|sram|clock pin|hold)'

timing-routed: $(BUILD)/15_final.odb
	@for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner $(PNR_RUN) scripts/timing_summary.tcl 2>&1 | grep '^timing'; \
	done; done

# Routed wire occupancy of the final layout over windows of the die, and in the
# lanes' area in um: for release 1.0 the 5th to 95th percentile of the lanes'
# placed cells, for the compact outline the lanes' band between the sample and
# window-store RAMs over the core's height
LANES_AREA_c65 := 49.6 2.2 101.5 118.0
LANES_AREA_c65lp := $(LANES_AREA_c65)
LANES_AREA_c65st := $(LANES_AREA_c65)
LANES_AREA ?= $(or $(LANES_AREA_$(GRADE)),54.9 6.2 145.6 118.3)
route-density: $(FINAL_DIR)/$(DESIGN).gds
	$(PYTHON) scripts/route_density.py $(FINAL_DIR)/$(DESIGN).def --region $(LANES_AREA)

# Pin positions of a layout that keeps release 1.0's pin order, beside 1.0's,
# for the integration notes
pin-table: $(FINAL_DIR)/$(DESIGN).gds scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(FINAL_DIR)/$(DESIGN).def --reference $(BASE_FINAL_DIR)/$(DESIGN).def --output doc/pins_$(GRADE).csv

# Wire length of a stage (STAGE) by unit, bus and net class, against release 1.0's
wire-by-unit: $(BUILD)/$(STAGE).odb scripts/wire_by_unit.py
	$(PYTHON) scripts/wire_by_unit.py $(BASE_BUILD)/$(STAGE).def $(BUILD)/$(STAGE).def \
	  --lef $(call flow_setting,$$cell_lefs $$macro_lefs) --fold | tee $(BUILD)/wire_by_unit.$(STAGE).txt

# Power by class and each SRAM's power and access duty on the workload, from a
# sign-off run (POWER_RUN), beside the run of the release whose slot it takes
POWER_RUN ?= $(SIGNOFF_OUT)
sram-power:
	$(PYTHON) scripts/sram_power.py $(POWER_RUN) $(if $(SLOT_GRADE),--reference build/signoff/$(DESIGN)_$(SLOT_GRADE))

# Supply pins of the abstract (VDD and VSS, every shape on its layer) against
# release 1.0's, for a layout that takes 1.0's slot. Sign-off's frozen check
# covers only the signal pins.
supply-pins: $(VIEWS_MANIFEST) $(SLOT_BUILD)/views/$(DESIGN).manifest
	$(PYTHON) scripts/supply_pins.py $(SLOT_BUILD)/views/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef

# Congestion map of the global routes: the guides' demand over the track
# capacity of each gcell, with the figures inside the lanes' area
$(BUILD)/12_groute.guide: $(BUILD)/12_groute.odb scripts/write_guides.tcl $(FLOW_COMMON)
	STAGE=12_groute GUIDES=$@ $(PNR_RUN) scripts/write_guides.tcl > $(BUILD)/12_groute.guide.log 2>&1 || { tail -20 $(BUILD)/12_groute.guide.log; exit 1; }

congestion-map: $(BUILD)/12_groute.guide scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(BUILD)/12_groute.guide $(BUILD)/12_groute.def $(BUILD)/12_groute.congestion.png \
	  --lef $(call flow_setting,$$macro_lefs) --region $(LANES_AREA) > $(BUILD)/12_groute.congestion.txt || { cat $(BUILD)/12_groute.congestion.txt; exit 1; }
	@grep -E '^(measure|share|worst|region|image)' $(BUILD)/12_groute.congestion.txt

# Hold of the final layout in each mode at SS and FF, against the margin kept
# for integration
HOLD_MIN ?= 10
hold-margin: $(BUILD)/15_final.odb
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  HOLD_MIN=$(HOLD_MIN) MODE=$$mode CORNER=$$corner $(PNR_RUN) scripts/timing_summary.tcl > $(BUILD)/hold_margin.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^Error' $(BUILD)/hold_margin.$$mode.$$corner.log || status=1; \
	done; done; exit $$status

# Sign-off of release 1.0, of the ECO of release 1.1 and of each grade, each
# followed by the project's own checks. Every step runs, and the target fails if
# any failed.
ifeq ($(GRADE),)
signoff: $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_MANIFEST) $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_NETLIST) $(ECO_VIEWS_MANIFEST)
	@status=0; \
	  $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory signoff-scripts || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff || status=1; done; \
	  $(MAKE) --no-print-directory quad-signoff || status=1; \
	  $(MAKE) --no-print-directory quad-mid-signoff || status=1; \
	  $(MAKE) --no-print-directory quad-st-signoff || status=1; \
	  exit $$status
else
signoff: $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_MANIFEST) $(GRADE_DESIGN) base-final slot-final
	@status=0; \
	  $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory signoff-scripts || status=1; \
	  if [ -n "$(filter $(GRADE),$(SLOT_GRADES))" ]; then $(MAKE) --no-print-directory supply-pins || status=1; fi; \
	  exit $$status
endif

# The project's own checks of the routed design, beside sign-off
signoff-scripts: $(BUILD)/15_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory xcheck xcheck-netlist idle
	$(MAKE) --no-print-directory vt-mix leakage CHECK_DB=$(BUILD)/15_final.odb
	$(MAKE) --no-print-directory hold-report hold-margin
	STAGE=15_final PARASITICS=spef $(MAKE) --no-print-directory clock-report

# Checks of the placed design
CHECK_LINES := ^(PASS|FAIL|INFO|check|Error)
check-floorplan: $(BUILD)/8_spares.odb
	CHECK_STAGE=8_spares $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E '$(CHECK_LINES)'

check-flow: $(BUILD)/8_spares.odb
	CHECK_STAGE=8_spares CHECK_MODE=func $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow_func.log | grep -E '$(CHECK_LINES)'
	CHECK_STAGE=8_spares CHECK_MODE=shift $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow_shift.log | grep -E '$(CHECK_LINES)'

flow-ci: check-flow check-floorplan netlist

# Netlist of the last stage of the CI flow, and its proof against the RTL
netlist: $(BUILD)/$(DESIGN).8_spares.v
$(BUILD)/$(DESIGN).8_spares.v: $(BUILD)/8_spares.odb flow/write_netlist.tcl
	STAGE=8_spares $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1

equiv: $(BUILD)/$(DESIGN).8_spares.v
	@$(call timed,$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/$(DESIGN).8_spares.functional.v $(SYNTH_DIR)/stages "$(SLOW_LIBERTY)" $(RTL),equiv)

# Sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/10_detail.odb $(DESIGN_DESCRIPTION)
	$(EARLY_RUN) $(BUILD)/10_detail.def --out $(EARLY_OUT) $(SIGNOFF_CONFIG)

# Timing at the slow and fast corners, with ideal clocks
# Setup misses of a stage (STAGE) by path class
STAGE ?= 10_detail
path-classes: $(BUILD)/$(STAGE).odb
	STAGE=$(STAGE) $(PNR_RUN) scripts/path_classes.tcl 2>&1 | tee $(BUILD)/path_classes.$(STAGE).log | grep -E '^$(STAGE)|^Error'

# Width and fill of the macro columns and the bands between them, at a stage (STAGE)
floorplan-bands: $(BUILD)/$(STAGE).odb scripts/floorplan_bands.py
	$(PYTHON) scripts/floorplan_bands.py $(BUILD)/$(STAGE).def --lef $(call flow_setting,$$cell_lefs $$macro_lefs) | tee $(BUILD)/floorplan_bands.$(STAGE).txt

timing: $(BUILD)/10_detail.odb
	CORNER=SS STAGE=10_detail $(PNR_RUN) flow/report.tcl > $(BUILD)/timing_SS.log 2>&1
	CORNER=FF STAGE=10_detail $(PNR_RUN) flow/report.tcl > $(BUILD)/timing_FF.log 2>&1
	@grep -h -A3 '^== summary' $(BUILD)/timing_SS.log $(BUILD)/timing_FF.log

# Pictures of the placed and the routed design
image: $(BUILD)/$(DESIGN).placed.png
$(BUILD)/$(DESIGN).placed.png: $(BUILD)/10_detail.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/10_detail.def IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) scripts/layout_image.tcl

image-routed: $(FINAL_DIR)/$(DESIGN).png
$(FINAL_DIR)/$(DESIGN).png: $(BUILD)/15_final.odb scripts/layout_image.tcl
	IMAGE_DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)

# A grade's constraints and design description, and the targets of a grade
# called from the top (make g1250-route, make g1250-signoff)
.PHONY: constraints base-final
ifneq ($(GRADE),)
constraints: $(GRADE_SDC) $(GRADE_DESIGN)
ifneq ($(filter $(GRADE),$(CLOCKED_GRADES)),)
$(GRADE_SDC): $(BASE_SETTINGS) flow/grades/$(GRADE).tcl scripts/grade_sdc.tcl
	$(TCLSH) scripts/grade_sdc.tcl
$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_SDC) flow/settings.tcl flow/grades/$(GRADE).tcl scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $(ECO_DESIGN) --grade $(GRADE) --output $@
endif

# Release 1.0's pins, which the grade takes, and its final layout, which the
# grade's sign-off holds the outline and pins to
$(BASE_BUILD)/3_pins.def: FORCE
	@$(MAKE) --no-print-directory GRADE= $(BASE_BUILD)/3_pins.odb

base-final:
	$(MAKE) --no-print-directory GRADE= $(BASE_BUILD)/15_final.odb

# The final layout and views of the release whose slot a variant takes
.PHONY: slot-final
slot-final:
	$(MAKE) --no-print-directory GRADE=$(SLOT_GRADE) gds

$(SLOT_BUILD)/views/$(DESIGN).manifest: FORCE
	@$(MAKE) --no-print-directory GRADE=$(SLOT_GRADE) $@
endif
$(foreach grade,$(GRADES),$(grade)-%): FORCE
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

# Functional checks
.PHONY: model-test lane-test lanes3 idle bench bench-runs ci path-classes

model-test:
	$(PYTHON) model/test_model.py

lane-test:
	SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/lane/run_lane_test.sh

lanes3:
	SIM_TOP=galingale_tb SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/lanes3/run.sh

ifeq ($(GRADE),)
idle:
	SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/idle/run.sh
else
ifneq ($(filter $(GRADE),$(MEMGATE_GRADES) $(STATUS_GRADES)),)
# The patched copy carries its own idle checks, which cover the memory gates
idle: $(GRADE_DESIGN)
	IDLE_BUILD=$(abspath $(GRADE_DIR)/idle) SIM_BUILD=$(abspath $(SIM_BUILD)) SIM_RUN=$(abspath $(SIM_RUN)) $(dir $(GRADE_DESIGN))tree/tests/idle/run.sh
else
idle: $(GRADE_DESIGN)
	DESIGN_JSON=$(GRADE_DESIGN) RTL_DIR=$(ECO_TREE)/rtl IDLE_BUILD=$(abspath $(GRADE_DIR)/idle) SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/idle/run.sh
endif
endif

bench: $(DESIGN_DESCRIPTION)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BENCH_OUT)

# The bench alone, without coverage and mutants
bench-runs: $(DESIGN_DESCRIPTION)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BENCH_OUT)_runs

# The register block's status crossing across a core reset, on release 3.1.1's
# sources, which must pass, and on the committed sources of releases 1.0 to 3.1,
# which carry the fault and must fail
REGS_BUILD := build/regs_status
.PHONY: regs-status
regs-status: $(STATUS_DESIGN)
	@mkdir -p $(REGS_BUILD)
	@status=0; \
	  REGS_CHECK_RETAKE=1 REGS_BUILD=$(abspath $(REGS_BUILD))/mended RTL_DIR=$(abspath $(STATUS_TREE))/rtl tests/regs_status/run.sh || status=1; \
	  echo "regs status: the committed sources, which carry the fault"; \
	  if REGS_BUILD=$(abspath $(REGS_BUILD))/released RTL_DIR=$(abspath rtl) tests/regs_status/run.sh > $(REGS_BUILD)/released.log 2>&1; then \
	    echo "FAIL  regs status: the committed sources passed, so the test does not see the fault"; status=1; \
	  else \
	    grep -E '^regs status: (violations|closest)' $(REGS_BUILD)/released/run.log; \
	    echo "PASS  regs status: the committed sources fail, as the fault that release 3.1.1 mends"; \
	  fi; \
	  exit $$status

# The cluster bench's runs that read STATUS while the decoder holds a segment's
# last beats, on release 4.1.1's sources, which must pass, and with the same bench
# on the sources of releases 4.0 and 4.1, which carry the fault and must fail
QUAD_STATUS_BUILD := build/quad_status
.PHONY: quad-status
quad-status: $(STATUS_DESIGN)
	@$(MAKE) --no-print-directory quad-design QUAD_VARIANT= && $(MAKE) --no-print-directory quad-design QUAD_VARIANT=st
	@mkdir -p $(QUAD_STATUS_BUILD)
	@status=0; \
	  DESIGN_JSON=build/quad_st/design.json BENCH=$(abspath $(STATUS_TREE))/tb/galingale_quad_tb.sv CASES=$(STATUS_TREE)/tests/cases \
	    QUAD_STATUS_BUILD=$(abspath $(QUAD_STATUS_BUILD))/mended tests/quad_status/run.sh || status=1; \
	  echo "cluster status: the sources of releases 4.0 and 4.1, which carry the fault"; \
	  if DESIGN_JSON=$(QUAD_BASE_DIR)/design.json BENCH=$(abspath $(STATUS_TREE))/tb/galingale_quad_tb.sv CASES=$(STATUS_TREE)/tests/cases \
	    QUAD_STATUS_BUILD=$(abspath $(QUAD_STATUS_BUILD))/released tests/quad_status/run.sh > $(QUAD_STATUS_BUILD)/released.log 2>&1; then \
	    echo "FAIL  cluster status: the released sources passed, so the runs do not see the fault"; status=1; \
	  else \
	    grep -E '^run .* failed' $(QUAD_STATUS_BUILD)/released.log; \
	    echo "PASS  cluster status: the released sources fail, as the fault that release 4.1.1 mends"; \
	  fi; \
	  exit $$status

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh

# Checks of the stitched netlist, reset behaviour, Vt mix and leakage
CHECK_DB ?= $(BUILD)/10_detail.odb
REPORT_LINES := ^(flavour|group|SLVT|LVT|RVT|SRAM|other|macro|total|PASS|FAIL|Error)

.PHONY: scan-shift xcheck xcheck-netlist vt-mix leakage hold-report hold-margin route-density signoff-scripts supply-pins congestion-map floorplan-bands pin-table \
        wire-by-unit sram-power

SCAN_NETLIST ?= $(BUILD)/$(DESIGN).8_spares.v
scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(CHECKS)/scan

xcheck: $(DESIGN_DESCRIPTION)
	$(PYTHON) scripts/xcheck.py --design $(DESIGN_DESCRIPTION) --work $(CHECKS)/xcheck

xcheck-netlist: $(NETLIST) $(DESIGN_DESCRIPTION)
	$(PYTHON) scripts/xcheck.py --design $(DESIGN_DESCRIPTION) --netlist $(NETLIST) --work $(CHECKS)/xcheck_netlist

vt-mix: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	VT_INPUT=$(CHECK_DB) VT_CHECK=1 $(PNR_RUN) scripts/vt_mix.tcl 2>&1 | tee $(CHECKS)/vt_mix.log | grep -E '$(REPORT_LINES)'

leakage: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	LEAKAGE_INPUT=$(CHECK_DB) $(PNR_RUN) scripts/leakage.tcl 2>&1 | tee $(CHECKS)/leakage.log | grep -E '$(REPORT_LINES)'

# Hold buffers by the kind of path they pad
HOLD_DB ?= $(BUILD)/15_final.odb
hold-report: $(HOLD_DB)
	@mkdir -p $(CHECKS)
	HOLD_INPUT=$(HOLD_DB) $(PNR_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS)/hold_buffers.log | grep -E '^(kind|scan|data|macro|port|total|PASS|FAIL|Error)'

.PHONY: drc-windows eco-tree eco-candidates eco-count eco-image eco-synth eco eco-final eco-gds eco-views eco-bench eco-plan eco-check eco-signoff eco-signoff-scripts

# Patched copy of the sources, redone when the patch or a copied file changes
eco-tree: $(ECO_DESIGN)
$(ECO_STAMPS)/tree: $(ECO_PATCH) scripts/eco_design.py $$(shell find $(ECO_COPIED) -type f) FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(HASH) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco tree: inputs changed"; fi
$(ECO_DESIGN): $(ECO_STAMPS)/tree
	@echo "== eco tree"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_TREE) --output $@

# Patched copy of release 3.1, made from release 1.1's, with release 1.1's clamp
# faults written for it
.PHONY: memgate-tree
memgate-tree: $(MEMGATE_DESIGN)
$(MEMGATE_STAMPS)/tree: $(MEMGATE_PATCH) $(ECO_STAMPS)/tree scripts/eco_design.py signoff/$(DESIGN)_$(ECO).faults.toml FORCE
	@mkdir -p $(MEMGATE_STAMPS)
	@$(HASH) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "memgate tree: inputs changed"; fi
$(MEMGATE_DESIGN): $(MEMGATE_STAMPS)/tree $(ECO_DESIGN)
	@echo "== memgate tree"
	@rm -rf $(MEMGATE_TREE) && mkdir -p $(MEMGATE_DIR)
	cp -r $(ECO_TREE) $(MEMGATE_TREE)
	patch -p1 --no-backup-if-mismatch -d $(MEMGATE_TREE) < $(MEMGATE_PATCH)
	@rm -rf $(MEMGATE_FAULTS) && mkdir -p $(MEMGATE_FAULTS)
	for fault in tests/faults/$(ECO)/*.patch; do \
	  sed 's#$(ECO_TREE)/#$(MEMGATE_TREE)/#g' $$fault > $(MEMGATE_FAULTS)/$$(basename $$fault); \
	done
	sed '/^patch = /s#tests/faults/$(ECO)/#$(MEMGATE_FAULTS)/#' signoff/$(DESIGN)_$(ECO).faults.toml > $(MEMGATE_DIR)/faults.toml
	$(PYTHON) scripts/eco_design.py $(MEMGATE_TREE) --output $@

# Patched copy of release 3.1.1, made from release 3.1's, with release 1.1's clamp
# faults written for it
.PHONY: status-tree
status-tree: $(STATUS_DESIGN)
$(STATUS_STAMPS)/tree: $(STATUS_PATCH) $(MEMGATE_STAMPS)/tree scripts/eco_design.py signoff/$(DESIGN)_$(ECO).faults.toml FORCE
	@mkdir -p $(STATUS_STAMPS)
	@$(HASH) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "status tree: inputs changed"; fi
$(STATUS_DESIGN): $(STATUS_STAMPS)/tree $(MEMGATE_DESIGN)
	@echo "== status tree"
	@rm -rf $(STATUS_TREE) && mkdir -p $(STATUS_DIR)
	cp -r $(MEMGATE_TREE) $(STATUS_TREE)
	patch -p1 --no-backup-if-mismatch -d $(STATUS_TREE) < $(STATUS_PATCH)
	@rm -rf $(STATUS_FAULTS) && mkdir -p $(STATUS_FAULTS)
	for fault in tests/faults/$(ECO)/*.patch; do \
	  sed 's#$(ECO_TREE)/#$(STATUS_TREE)/#g' $$fault > $(STATUS_FAULTS)/$$(basename $$fault); \
	done
	sed '/^patch = /s#tests/faults/$(ECO)/#$(STATUS_FAULTS)/#' signoff/$(DESIGN)_$(ECO).faults.toml > $(STATUS_DIR)/faults.toml
	$(PYTHON) scripts/eco_design.py $(STATUS_TREE) --output $@

# Inputs of each ECO stage, hashed into a stamp as those of the layout stages
# are, so that a stage is redone when the content of its inputs changes
eco_inputs_synth := $(ECO_DESIGN) $(ECO_STAMPS)/tree tools/synth.tcl $(BASE_SETTINGS)
eco_inputs_plan := $(BASE_BUILD)/15_final.odb $(BASE_FINAL_DIR)/$(DESIGN).v eco/$(ECO)/plan.py flow/settings.tcl
eco_inputs_fill := $(BASE_BUILD)/15_final.odb $(ECO_PLAN) eco/$(ECO)/eco.tcl $(BASE_FLOW_COMMON)
eco_inputs_final := $(ECO_BUILD)/14_fill.odb flow/final.tcl $(BASE_FLOW_COMMON)
eco_inputs_gds := $(ECO_BUILD)/15_final.odb flow/stream_gds.py flow/settings.tcl
$(addprefix $(ECO_STAMPS)/,synth plan fill final gds): $(ECO_STAMPS)/%: $$(filter-out $(BASE_FINAL_DIR)/$(DESIGN).v,$$(eco_inputs_$$*)) FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(HASH) $(eco_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco $*: inputs changed"; fi

# Synthesis of the patched RTL, for sign-off's equivalence check
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_BUILD)/synth
	@echo "== eco synthesis"
	@$(SYNTH_RUN) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(ECO_BUILD)/synth/synth.log

# Sign-off's bench on the patched copy
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF_RUN) $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco1_bench

# Candidate places of the clamp: slack of the lanes' and the drain's output
# registers in release 1.0, and the spare groups in reach of each
eco-candidates: $(BASE_BUILD)/15_final.odb
	@mkdir -p $(ECO_BUILD)
	@for corner in SS FF; do \
	  CORNER=$$corner ECO_START=$(BASE_BUILD)/15_final.odb ECO_SPEF=$(BASE_BUILD)/spef/$(DESIGN).spef \
	    $(PNR_RUN) eco/$(ECO)/candidates.tcl 2>&1 | grep -E '^(candidate|Error)'; \
	done | tee $(ECO_BUILD)/candidates.log

# Connection plan of the clamp, derived from release 1.0's final netlist
eco-plan: $(ECO_PLAN)
$(ECO_PLAN): $(ECO_STAMPS)/plan
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/$(ECO)/plan.py $(BASE_FINAL_DIR)/$(DESIGN).v --liberty $(SLOW_LIBERTY) --plan $@ | tee $(ECO_BUILD)/plan.log

# The ECO on release 1.0's final database, then the final stage and the GDS from it
eco: $(ECO_BUILD)/14_fill.odb
$(ECO_BUILD)/14_fill.odb: $(ECO_STAMPS)/fill
	@echo "== eco"
	@export BUILD_DIR=$(ECO_BUILD) ECO_START=$(BASE_BUILD)/15_final.odb ECO_PLAN=$(ECO_PLAN); \
	  $(call timed,$(PNR_RUN) eco/$(ECO)/eco.tcl > $(ECO_BUILD)/eco.log 2>&1,eco) || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	@grep -E '^(lane|spare|before|after|cells|wire)' $(ECO_BUILD)/eco.log

# Final stage and GDS of the ECO, with the final stage script of release 1.0
eco-final: $(ECO_BUILD)/15_final.odb
$(ECO_BUILD)/15_final.odb: $(ECO_STAMPS)/final
	@echo "== eco final"
	@export BUILD_DIR=$(ECO_BUILD); \
	  $(call timed,$(PNR_RUN) flow/final.tcl > $(ECO_BUILD)/15_final.log 2>&1,eco-final) || (tail -20 $(ECO_BUILD)/15_final.log; exit 1)

eco-gds: $(ECO_FINAL_DIR)/$(DESIGN).gds
$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_STAMPS)/gds
	@echo "== eco gds"
	@$(call timed,GDS_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def GDS_OUT=$@ $(GDS_ENV) $(GDS_RUN) flow/stream_gds.py > $(ECO_BUILD)/gds.log 2>&1,eco-gds) || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	@tail -3 $(ECO_BUILD)/gds.log

# Hand-off views of release 1.1
eco-views: $(ECO_VIEWS_MANIFEST)
$(ECO_VIEWS_MANIFEST): $(ECO_BUILD)/15_final.odb $(ECO_FINAL_DIR)/$(DESIGN).gds $(BASE_BUILD)/13_droute.odb $(VIEW_INPUTS)
	$(call write_views,$(ECO_BUILD),$(BASE_BUILD)/13_droute.odb)

# Picture of the ECO: only the wires of the nets on wired spare cells are drawn
eco-image: $(ECO_FINAL_DIR)/$(DESIGN).eco.png
$(ECO_FINAL_DIR)/$(DESIGN).eco.png: $(ECO_BUILD)/15_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) scripts/eco_image.tcl

# Output LLRs of -32 in the cases: counted for release 1.0, none for release 1.1
eco-count: $(ECO_DESIGN)
	$(PYTHON) eco/$(ECO)/count_low.py tests/cases
	$(PYTHON) eco/$(ECO)/count_low.py $(ECO_TREE)/tests/cases --none

# Windows of the die that the DRC deck ran on in sign-off runs (DRC_RUNS, their
# output folders), and the windows in which the ECO changed any net's routing
DRC_RUNS ?= $(ECO_SIGNOFF_OUT)
drc-windows:
	$(PYTHON) scripts/drc_windows.py $(DRC_RUNS) --changed $(BASE_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).def \
	  --json $(ECO_DIR)/drc_windows.json $(DRC_WINDOWS_FLAGS)

# Proof of each lane's patched output stage in the ECO's netlist
eco-check: $(ECO_BUILD)/15_final.odb
	$(PYTHON) eco/$(ECO)/plan.py $(ECO_FINAL_DIR)/$(DESIGN).v --liberty $(SLOW_LIBERTY) --check

# Sign-off of the ECO, and the project's own checks of its routed design
eco-signoff: $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_NETLIST) eco-views
	$(SIGNOFF_RUN) $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory eco-signoff-scripts

eco-signoff-scripts: $(ECO_BUILD)/15_final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CHECKS=$(ECO_DIR)/checks
	$(PYTHON) scripts/xcheck.py --design $(ECO_DESIGN) --work $(ECO_DIR)/checks/xcheck
	$(PYTHON) scripts/xcheck.py --netlist $(ECO_NETLIST) --work $(ECO_DIR)/checks/xcheck_netlist
	$(MAKE) --no-print-directory vt-mix leakage CHECK_DB=$(ECO_BUILD)/15_final.odb CHECKS=$(ECO_DIR)/checks
	$(MAKE) --no-print-directory hold-report HOLD_DB=$(ECO_BUILD)/15_final.odb CHECKS=$(ECO_DIR)/checks
	BUILD_DIR=$(ECO_BUILD) STAGE=15_final PARASITICS=spef $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(ECO_BUILD)/clock_report.log | grep -E '^(insertion|port skew|sram|clock pin|hold)'

# The four-detector cluster (release 4.0): release 3.1's block four times as a
# hardened macro, from the views of its build, behind the cluster's registered
# ports. Its stages run in a folder of their own with the cluster's overlay on the
# flow's settings, and reuse the block's stage scripts where they serve.
#
# Release 4.1, the cluster clocked from the middle of the column, is an overlay on
# 4.0's cluster (QUAD_VARIANT=mid, or make quad-mid-TARGET for any quad-TARGET):
# the same RTL, design description and block views, with its own settings
# (flow/grades/quad_mid.tcl), folder, configuration and sign-off output, so that
# 4.0 keeps its manifest. Its sign-off reads 4.0's final layout and abstract.
#
# Release 4.1.1 (QUAD_VARIANT=st, make quad-st-TARGET) is 4.1's cluster on the
# mended cluster sources of the status copy and on release 3.1.1's block views,
# with its own design description and bench runs. It takes 4.1's slot.
QUAD := galingale_quad
QUAD_VARIANT ?=
QUAD_BASE_DIR := build/quad
QUAD_BASE_BUILD := $(QUAD_BASE_DIR)/flow
ifeq ($(QUAD_VARIANT),)
QUAD_GRADE := quad
QUAD_NAME := $(QUAD)
else
QUAD_GRADE := quad_$(QUAD_VARIANT)
QUAD_NAME := $(QUAD)_$(QUAD_VARIANT)
endif
QUAD_DIR := build/$(QUAD_GRADE)
QUAD_BUILD ?= $(QUAD_DIR)/flow
QUAD_STAMPS := $(QUAD_BUILD)/stamps
QUAD_DESIGN := $(QUAD_BASE_DIR)/design.json
QUAD_SLOT_BUILD := $(QUAD_BASE_BUILD)
QUAD_CONFIG := signoff/$(QUAD_NAME).toml
QUAD_SIGNOFF_OUT := build/signoff/$(QUAD_NAME)
QUAD_NETLIST := $(QUAD_BUILD)/synth/$(QUAD).synth.v
QUAD_FINAL_DIR := $(QUAD_BUILD)/final
QUAD_RTL_OWN := rtl/quad/quad_slice.v rtl/quad/quad_reg_port.v rtl/quad/galingale_quad.v
QUAD_RTL = $(MEMGATE_TREE)/rtl/det_reset_sync.v $(MEMGATE_TREE)/rtl/det_clock_gate.v $(QUAD_RTL_OWN)
QUAD_BLOCK_GRADE := c65lp
QUAD_BLOCK_DESIGN := $(MEMGATE_DESIGN)
QUAD_SLOT_EXCEPT := --except clk
ifeq ($(QUAD_VARIANT),st)
QUAD_DESIGN := $(QUAD_DIR)/design.json
QUAD_SLOT_BUILD := build/quad_mid/flow
QUAD_RTL_OWN := $(addprefix $(STATUS_TREE)/rtl/quad/,quad_slice.v quad_llr_slice.v quad_reg_port.v galingale_quad.v)
QUAD_RTL = $(STATUS_TREE)/rtl/det_reset_sync.v $(STATUS_TREE)/rtl/det_clock_gate.v $(QUAD_RTL_OWN)
QUAD_BLOCK_GRADE := c65st
QUAD_BLOCK_DESIGN := $(STATUS_DESIGN)
QUAD_SLOT_EXCEPT :=
endif
QUAD_BLOCK_VIEWS := build/grades/$(QUAD_BLOCK_GRADE)/flow/views
QUAD_SETTINGS := flow/settings.tcl flow/grades/quad.tcl $(if $(QUAD_VARIANT),flow/grades/quad_mid.tcl) \
                 $(if $(filter st,$(QUAD_VARIANT)),flow/grades/$(QUAD_GRADE).tcl) \
                 constraints/$(QUAD).func.sdc constraints/$(QUAD).shift.sdc
QUAD_COMMON := $(QUAD_SETTINGS) flow/common.tcl $(QUAD_BLOCK_VIEWS)/galingale_det.manifest
QUAD_ENV := GRADE=$(QUAD_GRADE) BUILD_DIR=$(QUAD_BUILD) NETLIST=$(QUAD_NETLIST) THREADS=$(THREADS)
quad_setting = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | GRADE=$(QUAD_GRADE) $(TCLSH))

QUAD_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_taps 6_grid 7_place 8_spares 9_repair 10_detail \
               11_cts 12_groute 13_droute 13_vt 13_hold 14_fill 15_final
quad_script_1_floorplan := flow/quad/floorplan.tcl
quad_script_2_macros := flow/quad/macros.tcl
quad_script_3_pins := flow/quad/pins.tcl
quad_script_6_grid := flow/quad/power.tcl
# The chains stage writes the database that the repair stage opens
quad_script_8_spares := flow/quad/scan_chains.tcl
quad_script_11_cts := flow/quad/cts.tcl
quad_script_13_vt := flow/quad/routed.tcl
quad_script_14_fill := flow/quad/fill.tcl
ifneq ($(QUAD_VARIANT),)
quad_script_3_pins := flow/quad_mid/pins.tcl
quad_script_11_cts := flow/quad_mid/cts.tcl
quad_script_13_vt := flow/quad_mid/routed.tcl
endif
$(foreach stage,$(QUAD_STAGES),$(if $(quad_script_$(stage)),,$(eval quad_script_$(stage) := $(script_$(stage)))))

quad_inputs_synth := $(if $(filter st,$(QUAD_VARIANT)),$(STATUS_DESIGN)) $(QUAD_RTL) tools/synth.tcl $(QUAD_SETTINGS) \
                     $(QUAD_BLOCK_VIEWS)/galingale_det.manifest
quad_inputs_1_floorplan := $(quad_script_1_floorplan) $(QUAD_NETLIST) $(QUAD_COMMON)
previous := 1_floorplan
$(foreach stage,$(filter-out 1_floorplan,$(QUAD_STAGES)),\
  $(eval quad_inputs_$(stage) := $(quad_script_$(stage)) $(QUAD_BUILD)/$(previous).odb $(QUAD_COMMON))\
  $(eval previous := $(stage)))
quad_inputs_11_cts += flow/quad/block_insertion.tcl
ifneq ($(QUAD_VARIANT),)
quad_inputs_3_pins += flow/quad/pins.tcl
quad_inputs_11_cts += flow/quad_mid/clock.tcl
quad_inputs_13_vt += flow/quad/block_insertion.tcl flow/quad_mid/clock.tcl
endif

.PHONY: quad-design quad-synth quad-floorplan quad-place quad-dplace quad-cts quad-groute quad-droute quad-final quad-gds \
        quad-views quad-bench quad-bench-runs quad-signoff quad-image quad-block
quad-design: $(QUAD_DESIGN)
ifeq ($(QUAD_VARIANT),st)
$(QUAD_DESIGN): $(STATUS_DESIGN) scripts/quad_design.py
	@mkdir -p $(QUAD_DIR)
	$(PYTHON) scripts/quad_design.py $(STATUS_DESIGN) --tree $(STATUS_TREE) --output $@
else
$(QUAD_DESIGN): $(MEMGATE_DESIGN) scripts/quad_design.py
	@mkdir -p $(QUAD_BASE_DIR)
	$(PYTHON) scripts/quad_design.py $(MEMGATE_DESIGN) --output $@
endif

# The block's views, built whole before the cluster
ifeq ($(GRADE),)
quad-block: $(QUAD_BLOCK_VIEWS)/galingale_det.manifest
$(QUAD_BLOCK_VIEWS)/galingale_det.manifest: FORCE
	@$(MAKE) --no-print-directory GRADE=$(QUAD_BLOCK_GRADE) views
endif

$(addprefix $(QUAD_STAMPS)/,synth $(QUAD_STAGES)): $(QUAD_STAMPS)/%: $$(quad_inputs_$$*) FORCE
	@mkdir -p $(QUAD_STAMPS)
	@$(HASH) $(quad_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "cluster $*: inputs changed"; fi

quad-synth: $(QUAD_NETLIST)
$(QUAD_NETLIST): $(QUAD_STAMPS)/synth
	@mkdir -p $(QUAD_BUILD)/synth
	@echo "== cluster synthesis"
	@$(QUAD_ENV) $(SYNTH_RUN) $(QUAD_BUILD)/synth $(QUAD_RTL) > $(QUAD_BUILD)/synth/synth.log 2>&1 || (tail -20 $(QUAD_BUILD)/synth/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(QUAD_BUILD)/synth/synth.log

$(patsubst %,$(QUAD_BUILD)/%.odb,$(QUAD_STAGES)): $(QUAD_BUILD)/%.odb: $(QUAD_STAMPS)/%
	@echo "== cluster $*"
	@start=$$(date +%s); $(QUAD_ENV) $(PNR_RUN) $(quad_script_$*) > $(QUAD_BUILD)/$*.log 2>&1 || { tail -20 $(QUAD_BUILD)/$*.log; exit 1; }; \
	  echo "$* $$(( $$(date +%s) - start )) s" >> $(QUAD_BUILD)/times.txt

quad-floorplan: $(QUAD_BUILD)/6_grid.odb
quad-place: $(QUAD_BUILD)/8_spares.odb
quad-dplace: $(QUAD_BUILD)/10_detail.odb
quad-cts: $(QUAD_BUILD)/11_cts.odb
quad-groute: $(QUAD_BUILD)/12_groute.odb
quad-droute: $(QUAD_BUILD)/13_droute.odb
quad-final: $(QUAD_BUILD)/15_final.odb

# GDS of the cluster, with the block's GDS merged
quad-gds: $(QUAD_FINAL_DIR)/$(QUAD).gds
$(QUAD_FINAL_DIR)/$(QUAD).gds: $(QUAD_BUILD)/15_final.odb flow/stream_gds.py $(QUAD_SETTINGS) $(QUAD_BLOCK_VIEWS)/galingale_det.manifest
	@echo "== cluster gds"
	@GDS_DEF=$(QUAD_FINAL_DIR)/$(QUAD).def GDS_OUT=$@ \
	  GDS_TECH="$(call quad_setting,$$gds_tech)" \
	  GDS_LEFS="$(call quad_setting,$$tech_lef $$cell_lefs $$macro_lefs)" \
	  GDS_CELLS="$(call quad_setting,$$cell_gds)" \
	  GDS_ALLOW_EMPTY="$(call quad_setting,$$gds_allow_empty)" \
	  $(GDS_RUN) flow/stream_gds.py > $(QUAD_BUILD)/gds.log 2>&1 || (tail -20 $(QUAD_BUILD)/gds.log; exit 1)
	@tail -3 $(QUAD_BUILD)/gds.log

# Picture of the routed cluster
quad-image: $(QUAD_FINAL_DIR)/$(QUAD).png
$(QUAD_FINAL_DIR)/$(QUAD).png: $(QUAD_BUILD)/15_final.odb scripts/layout_image.tcl
	GRADE=$(QUAD_GRADE) IMAGE_DEF=$(QUAD_FINAL_DIR)/$(QUAD).def IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) scripts/layout_image.tcl

# Sign-off's bench of the cluster, without and with coverage and mutants
quad-bench-runs: $(QUAD_DESIGN)
	$(SIGNOFF_RUN) $(QUAD_CONFIG) --only lock,design,bench --out build/signoff_$(QUAD_GRADE)_bench_runs

quad-bench: $(QUAD_DESIGN)
	$(SIGNOFF_RUN) $(QUAD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_$(QUAD_GRADE)_bench

# Sign-off's early checks of the constraints on the synthesized netlist, which
# CI does not place, so no taps are judged
.PHONY: quad-early
quad-early: $(QUAD_NETLIST) $(QUAD_DESIGN)
	$(EARLY_RUN) $(QUAD_NETLIST) --out build/signoff_early_$(QUAD_GRADE) $(QUAD_CONFIG)

# Hand-off views of the cluster, as the block's
QUAD_VIEWS_DIR := $(QUAD_BUILD)/views
QUAD_VIEW_FILES := $(QUAD).odb $(QUAD).gds $(QUAD).lef $(QUAD).v $(QUAD).physical.v \
                   $(foreach corner,$(VIEW_CORNERS),$(QUAD)_$(corner).lib $(QUAD).$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),$(QUAD).$(mode).sdc) \
                   $(foreach stage,$(VIEW_STAGES),vt_mix.$(stage).rpt leakage.$(stage).rpt)
QUAD_VIEW_INPUTS := flow/views.tcl scripts/views_manifest.py scripts/vt_mix.tcl scripts/leakage.tcl $(QUAD_COMMON)
quad-views: $(QUAD_VIEWS_DIR)/$(QUAD).manifest
$(QUAD_VIEWS_DIR)/$(QUAD).manifest: $(QUAD_BUILD)/13_droute.odb $(QUAD_BUILD)/15_final.odb $(QUAD_FINAL_DIR)/$(QUAD).gds $(QUAD_VIEW_INPUTS)
	@echo "== views of the cluster"
	@rm -rf $(QUAD_VIEWS_DIR) $(QUAD_BUILD)/views_work && mkdir -p $(QUAD_VIEWS_DIR) $(QUAD_BUILD)/views_work
	cp $(QUAD_BUILD)/15_final.odb $(QUAD_VIEWS_DIR)/$(QUAD).odb
	cp $(QUAD_FINAL_DIR)/$(QUAD).gds $(QUAD_VIEWS_DIR)/$(QUAD).gds
	@for view in layout $(VIEW_MODES) $(VIEW_CORNERS); do \
	  echo "view $$view"; \
	  $(QUAD_ENV) VIEW=$$view $(PNR_RUN) flow/views.tcl > $(QUAD_BUILD)/views_work/$$view.log 2>&1 || { tail -20 $(QUAD_BUILD)/views_work/$$view.log; exit 1; }; \
	done
	@for stage in $(VIEW_STAGES); do \
	  $(QUAD_ENV) VT_INPUT=$(QUAD_BUILD)/$$stage.odb $(PNR_RUN) scripts/vt_mix.tcl > $(QUAD_BUILD)/views_work/vt_mix.$$stage.log 2>&1 || { tail -20 $(QUAD_BUILD)/views_work/vt_mix.$$stage.log; exit 1; }; \
	  grep -E '$(REPORT_LINES)' $(QUAD_BUILD)/views_work/vt_mix.$$stage.log > $(QUAD_VIEWS_DIR)/vt_mix.$$stage.rpt || exit 1; \
	  $(QUAD_ENV) LEAKAGE_INPUT=$(QUAD_BUILD)/$$stage.odb $(PNR_RUN) scripts/leakage.tcl > $(QUAD_BUILD)/views_work/leakage.$$stage.log 2>&1 || { tail -20 $(QUAD_BUILD)/views_work/leakage.$$stage.log; exit 1; }; \
	  grep -E '$(REPORT_LINES)' $(QUAD_BUILD)/views_work/leakage.$$stage.log > $(QUAD_VIEWS_DIR)/leakage.$$stage.rpt || exit 1; \
	done
	$(PYTHON) scripts/views_manifest.py $(QUAD_VIEWS_DIR) $(QUAD_VIEW_FILES) --output $@

# Bump grid of the cluster's IR analysis, at a pitch on each rail (QUAD_BUMP_PITCH),
# written from the final DEF and committed, so that the configuration reads
# without a layout.
# 27 um is the largest pitch tried at which the cluster's drop and the block's own
# stay within 2% together on both rails (runs/17_cluster.rst).
# Release 4.1 takes 4.0's grid, from 4.0's final layout.
QUAD_BUMP_PITCH ?= 27
QUAD_BUMPS := signoff/$(QUAD).bumps.toml
quad-bumps: $(QUAD_BUMPS)
$(QUAD_BUMPS): $(QUAD_BASE_BUILD)/final/$(QUAD).gds scripts/bump_sources.py FORCE
	$(PYTHON) scripts/bump_sources.py $(QUAD_BASE_BUILD)/final/$(QUAD).def --pitch $(QUAD_BUMP_PITCH) --output $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The cluster's own checks: idle levels of its clock gates, scan shift through
# the four blocks' final netlists, and the IR drop of cluster and block added
.PHONY: quad-idle quad-scan-shift quad-ir-sum quad-signoff-scripts quad-bumps quad-flat-timing quad-clock-report
quad-idle: $(QUAD_DESIGN)
	DESIGN_JSON=$(abspath $(QUAD_DESIGN)) IDLE_BUILD=$(abspath $(QUAD_DIR)/idle) SIM_BUILD=$(abspath $(SIM_BUILD)) SIM_RUN=$(abspath $(SIM_RUN)) tests/quad_idle/run.sh

quad-scan-shift: $(QUAD_FINAL_DIR)/$(QUAD).gds
	$(PYTHON) scripts/scan_shift.py --netlist $(QUAD_FINAL_DIR)/$(QUAD).v --top $(QUAD) \
	  --blocks $(QUAD_BLOCK_VIEWS)/galingale_det.v --rtl rtl/galingale_det.v --max-length 0 --work $(QUAD_DIR)/checks/scan

quad-ir-sum:
	$(PYTHON) scripts/ir_sum.py $(QUAD_SIGNOFF_OUT)/report.json build/signoff/$(DESIGN)_$(QUAD_BLOCK_GRADE)/report.json

# Sign-off of the cluster, after the block's, then the project's own checks.
# Release 4.1's sign-off reads 4.0's final layout and views, and 4.1.1's reads
# 4.1's, built first.
ifneq ($(QUAD_VARIANT),)
$(QUAD_BASE_BUILD)/final/$(QUAD).gds $(QUAD_BASE_BUILD)/views/$(QUAD).manifest: FORCE
	@$(MAKE) --no-print-directory QUAD_VARIANT= $@
endif
ifeq ($(QUAD_VARIANT),st)
$(QUAD_SLOT_BUILD)/final/$(QUAD).gds $(QUAD_SLOT_BUILD)/views/$(QUAD).manifest: FORCE
	@$(MAKE) --no-print-directory QUAD_VARIANT=mid $@
endif
quad-signoff: $(QUAD_VIEWS_DIR)/$(QUAD).manifest $(QUAD_BUMPS) $(QUAD_DESIGN) $(if $(QUAD_VARIANT),$(QUAD_SLOT_BUILD)/views/$(QUAD).manifest)
	@status=0; \
	  $(SIGNOFF_RUN) $(QUAD_CONFIG) --out $(QUAD_SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory quad-signoff-scripts || status=1; \
	  exit $$status

quad-signoff-scripts: $(QUAD_BUILD)/15_final.odb
	@status=0; \
	  $(MAKE) --no-print-directory quad-idle || status=1; \
	  $(MAKE) --no-print-directory quad-scan-shift || status=1; \
	  $(MAKE) --no-print-directory quad-ir-sum || status=1; \
	  $(MAKE) --no-print-directory quad-clock-report || status=1; \
	  $(MAKE) --no-print-directory quad-flat-timing || status=1; \
	  if [ -n "$(QUAD_VARIANT)" ]; then $(MAKE) --no-print-directory quad-slot || status=1; fi; \
	  exit $$status

# A variant's signal pins against the final layout of the release whose slot it
# takes (4.1 against 4.0 with every pin but clk, 4.1.1 against 4.1 with every pin,
# at its place, layer and size, and in its order on each edge), and its abstract's
# supply pins against that release's, which sign-off's frozen check does not judge
.PHONY: quad-slot quad-pins quad-supply-pins
quad-slot: quad-pins quad-supply-pins
quad-pins: $(QUAD_FINAL_DIR)/$(QUAD).gds $(QUAD_SLOT_BUILD)/final/$(QUAD).gds
	$(PYTHON) scripts/slot_pins.py $(QUAD_SLOT_BUILD)/final/$(QUAD).def $(QUAD_FINAL_DIR)/$(QUAD).def $(QUAD_SLOT_EXCEPT)
quad-supply-pins: $(QUAD_VIEWS_DIR)/$(QUAD).manifest $(QUAD_SLOT_BUILD)/views/$(QUAD).manifest
	$(PYTHON) scripts/supply_pins.py $(QUAD_SLOT_BUILD)/views/$(QUAD).lef $(QUAD_VIEWS_DIR)/$(QUAD).lef

# Any cluster target of release 4.1 and of release 4.1.1
quad-mid-%: FORCE
	@$(MAKE) --no-print-directory QUAD_VARIANT=mid quad-$*

quad-st-%: FORCE
	@$(MAKE) --no-print-directory QUAD_VARIANT=st quad-$*

# Flat timing of the cluster (each block's netlist and SPEF under its instance)
# and the same path classes with the blocks' Liberty views, in both modes at SS
# and FF, with their differences by class; the flat session takes its port
# budgets' reference registers from the session with the views
QUAD_TIMING_DIR := $(QUAD_DIR)/checks/timing
quad-flat-timing: $(QUAD_BUILD)/15_final.odb
	@mkdir -p $(QUAD_TIMING_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(QUAD_ENV) MODE=$$mode CORNER=$$corner $(PNR_RUN) scripts/quad_view_timing.tcl > $(QUAD_TIMING_DIR)/view_$${mode}_$${corner}.log 2>&1 || { tail -5 $(QUAD_TIMING_DIR)/view_$${mode}_$${corner}.log; status=1; }; \
	  $(QUAD_ENV) MODE=$$mode CORNER=$$corner VIEW_LOG=$(QUAD_TIMING_DIR)/view_$${mode}_$${corner}.log $(PNR_RUN) scripts/quad_flat_timing.tcl > $(QUAD_TIMING_DIR)/flat_$${mode}_$${corner}.log 2>&1 || { tail -5 $(QUAD_TIMING_DIR)/flat_$${mode}_$${corner}.log; status=1; }; \
	done; done; \
	$(PYTHON) scripts/quad_timing_compare.py --logs $(QUAD_TIMING_DIR) | tee $(QUAD_TIMING_DIR)/compare.txt || status=1; \
	exit $$status

quad-clock-report: $(QUAD_BUILD)/15_final.odb
	@mkdir -p $(QUAD_DIR)/checks
	$(QUAD_ENV) $(PNR_RUN) scripts/quad_clock_report.tcl 2>&1 | tee $(QUAD_DIR)/checks/clock_report.log | grep -E '^(clock|PASS|FAIL|Error)'

# Delay, slew, wire and layers of each stage of both clocks' trees on the routed
# extraction, and the hold buffers by the path class that they pad
.PHONY: quad-clock-stages quad-hold-classes
quad-clock-stages: $(QUAD_BUILD)/15_final.odb
	@mkdir -p $(QUAD_DIR)/checks
	$(QUAD_ENV) $(PNR_RUN) scripts/quad_clock_stages.tcl > $(QUAD_DIR)/checks/clock_stages.log 2>&1 || { tail -5 $(QUAD_DIR)/checks/clock_stages.log; exit 1; }
	@grep -E '^stage' $(QUAD_DIR)/checks/clock_stages.log

quad-hold-classes: $(QUAD_BUILD)/15_final.odb
	@mkdir -p $(QUAD_DIR)/checks
	$(QUAD_ENV) $(PNR_RUN) scripts/quad_hold_buffers.tcl 2>&1 | tee $(QUAD_DIR)/checks/hold_classes.log | grep -E '^(class|total|PASS|FAIL|Error)'
