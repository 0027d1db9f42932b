# Tool commands for the flow stages

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version

# Place and route: OpenROAD scripts, run to the end and then exit
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION = $(PNR_TOOL) -version
