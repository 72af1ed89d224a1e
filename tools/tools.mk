# SYNTHESIS
GATESYN ?= gatesyn
SYNTH = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
# Pins the trial tree's trunk and branch nets to their layers, by the router's own command.
CTS_LAYER_HOOK ?= tools/cts_layers.tcl
export CTS_LAYER_HOOK
# Extracts routed wires for the timer with the router's own option.
EXTRACT_HOOK ?= tools/extract.tcl
export EXTRACT_HOOK

# PICTURES AND OPEN TOOLS
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# SIGN-OFF
SIGNOFF ?= signoff
# The constraints source sign-off's SDC helpers from here.
SDC_READ_DIR ?= /opt/signoff
export SDC_READ_DIR

# SCRIPTS
TCLSH ?= tclsh

# GDS
# KLayout's Python streams the final DEF with the cells' layouts.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
MERGE_GDS = $(KLAYOUT_PYTHON) scripts/merge_gds.py
