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

# Sign-off of the functional checks
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)
