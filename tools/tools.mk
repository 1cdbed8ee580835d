# Tools of the flow and their options

THREADS ?= 8
PYTHON ?= python3
TCLSH ?= tclsh
HASH ?= sha256sum

# Synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route; a stage script runs in one session and exits
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# Equivalence of a laid-out netlist with the RTL
EQUIV ?= eqcheck
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/equiv.sh

# Sign-off
SIGNOFF ?= signoff
EARLY_RUN = $(SIGNOFF) run -j $(THREADS) --early
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

# GDS stream, with the platform's layer map and the cells' layouts
STREAM ?= klayout
GDS_RUN = $(STREAM) -zz -r
flow_setting = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | $(TCLSH))
GDS_ENV = GDS_TECH="$(call flow_setting,$$gds_tech)" \
          GDS_LEFS="$(call flow_setting,$$tech_lef $$cell_lefs $$macro_lefs)" \
          GDS_CELLS="$(call flow_setting,$$cell_gds)" \
          GDS_ALLOW_EMPTY="$(call flow_setting,$$gds_allow_empty)"

# Pictures, which the router does not draw
VIEWER ?= openroad
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Design files and libraries, read from the design description and the flow's settings
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBERTY = $(shell echo 'source flow/settings.tcl; puts [concat $$libs(SS) $$macro_libs]' | $(TCLSH))

# Simulation of the unit and three-lane benches
SIM_BUILD = tools/sim_build.sh
SIM_RUN = tools/sim_run.sh
export SIM_BUILD SIM_RUN

