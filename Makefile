# Galingale-DET build

include tools/tools.mk

DESIGN := galingale_det
BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
RTL := $(DESIGN_FILES)
SETTINGS := flow/settings.tcl constraints/$(DESIGN).func.sdc
FLOW_COMMON := $(SETTINGS) flow/common.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_OUT := build/signoff_early

export BUILD_DIR := $(BUILD)
export NETLIST
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: all synth synth-lanes3 floorplan place repair dplace flow-ci check-flow check-floorplan \
        netlist equiv early timing image clean FORCE

all: dplace

# Stages and their scripts, in flow order
STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_taps 6_grid 7_place 8_chains 9_repair 10_detail
script_1_floorplan := flow/floorplan.tcl
script_2_macros := flow/macros.tcl
script_3_pins := flow/pins.tcl
script_4_scan := flow/scan_replace.tcl
script_5_taps := flow/taps.tcl
script_6_grid := flow/power.tcl
script_7_place := flow/place.tcl
script_8_chains := flow/scan_chains.tcl
script_9_repair := flow/repair.tcl
script_10_detail := flow/detail_place.tcl

# Inputs of each stage: its script, the previous database and the common settings
inputs_synth := $(RTL) tools/synth.tcl $(SETTINGS)
inputs_1_floorplan := $(script_1_floorplan) $(NETLIST) $(FLOW_COMMON)
previous := 1_floorplan
$(foreach stage,$(filter-out 1_floorplan,$(STAGES)),\
  $(eval inputs_$(stage) := $(script_$(stage)) $(BUILD)/$(previous).odb $(FLOW_COMMON))\
  $(eval previous := $(stage)))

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
place: $(BUILD)/8_chains.odb
repair: $(BUILD)/9_repair.odb
dplace: $(BUILD)/10_detail.odb

# Checks of the placed design
CHECK_LINES := ^(PASS|FAIL|check|Error)
check-floorplan: $(BUILD)/8_chains.odb
	CHECK_STAGE=8_chains $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E '$(CHECK_LINES)'

check-flow: $(BUILD)/8_chains.odb
	CHECK_STAGE=8_chains CHECK_MODE=func $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow_func.log | grep -E '$(CHECK_LINES)'
	CHECK_STAGE=8_chains CHECK_MODE=shift $(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow_shift.log | grep -E '$(CHECK_LINES)'

flow-ci: check-flow check-floorplan netlist

# Netlist of the last stage of the CI flow, and its proof against the RTL
netlist: $(BUILD)/$(DESIGN).8_chains.v
$(BUILD)/$(DESIGN).8_chains.v: $(BUILD)/8_chains.odb flow/write_netlist.tcl
	STAGE=8_chains $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1

equiv: $(BUILD)/$(DESIGN).8_chains.v
	@$(call timed,$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/$(DESIGN).8_chains.functional.v $(SYNTH_DIR)/stages "$(SLOW_LIBERTY)" $(RTL),equiv)

# Sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/10_detail.odb
	$(EARLY_RUN) $(BUILD)/10_detail.def --out $(EARLY_OUT) $(SIGNOFF_CONFIG)

# Timing at the slow and fast corners, with ideal clocks
timing: $(BUILD)/10_detail.odb
	CORNER=SS STAGE=10_detail $(PNR_RUN) flow/report.tcl > $(BUILD)/timing_SS.log 2>&1
	CORNER=FF STAGE=10_detail $(PNR_RUN) flow/report.tcl > $(BUILD)/timing_FF.log 2>&1
	@grep -h -A3 '^== summary' $(BUILD)/timing_SS.log $(BUILD)/timing_FF.log

# Picture of the placed design
image: $(BUILD)/$(DESIGN).placed.png
$(BUILD)/$(DESIGN).placed.png: $(BUILD)/10_detail.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/10_detail.def IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)

# Functional checks
.PHONY: model-test lane-test lanes3 bench ci

model-test:
	$(PYTHON) model/test_model.py

lane-test:
	SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/lane/run_lane_test.sh

lanes3:
	SIM_TOP=galingale_tb SIM_BUILD=$(SIM_BUILD) SIM_RUN=$(SIM_RUN) tests/lanes3/run.sh

bench:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh

# Checks of the stitched netlist, reset behaviour, Vt mix and leakage
CHECKS := build/checks
CHECK_DB ?= $(BUILD)/10_detail.odb
REPORT_LINES := ^(flavour|group|SLVT|LVT|RVT|SRAM|other|macro|total|PASS|FAIL|Error)

.PHONY: scan-shift xcheck xcheck-netlist vt-mix leakage

scan-shift: $(BUILD)/$(DESIGN).8_chains.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --work $(CHECKS)/scan

xcheck:
	$(PYTHON) scripts/xcheck.py --work $(CHECKS)/xcheck

xcheck-netlist: $(NETLIST)
	$(PYTHON) scripts/xcheck.py --netlist $(NETLIST) --work $(CHECKS)/xcheck_netlist

vt-mix: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	VT_INPUT=$(CHECK_DB) VT_CHECK=1 $(PNR_RUN) scripts/vt_mix.tcl 2>&1 | tee $(CHECKS)/vt_mix.log | grep -E '$(REPORT_LINES)'

leakage: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	LEAKAGE_INPUT=$(CHECK_DB) $(PNR_RUN) scripts/leakage.tcl 2>&1 | tee $(CHECKS)/leakage.log | grep -E '$(REPORT_LINES)'
