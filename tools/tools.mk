# Tool commands and options, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_RUN = $(SYNTH) $(TOOLS_DIR)/synth.tcl

# Layout, running the OpenROAD scripts of flow/
PNR := laypnr
PNR_RUN = $(PNR) -no_splash -no_init -threads $(THREADS) -exit
PNR_HOOKS := $(TOOLS_DIR)/pnr_hooks.tcl
PNR_TOP_HOOKS := $(TOOLS_DIR)/pnr_top_hooks.tcl

# Equivalence
EQUIV := eqcheck
EQUIV_WALL_S ?= 3600

# Simulation, for the testbench targets
SIM := poppy
