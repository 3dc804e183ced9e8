# Tool commands

# Installed tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
VERILATOR ?= verilator
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

# Every layout and synthesis job runs on a fixed thread count, so that a rerun
# gives the same database byte for byte.
FLOW_THREADS ?= 6
export FLOW_THREADS

# ASAP7 platform of the installed flow scripts
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Helper folder for SDC files that call the sign-off helpers
SDC_HELPER_DIR ?= /opt/signoff
export SDC_HELPER_DIR

# Command lines used by the flow fragments
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl
PNR_RUN = $(PNR) -exit -no_init -no_splash
PNR_HOOK = $(ROOT)/tools/pnr_hook.tcl
export PNR_HOOK
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash
CHECK_RUN = $(OPENROAD) -exit -no_init -no_splash
EXTRACT_RUN = $(OPENROAD) -exit -no_init -no_splash
export EXTRACT_RUN
GDS_TECH_RUN = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py
GDS_MERGE_RUN = $(KLAYOUT) -zz -r $(FLOW_HOME)/util/def2stream.py
EQUIV_RUN = $(ROOT)/tools/equiv.sh
SIM_RUN = $(SIM) sim
export SYNTH EQUIV
