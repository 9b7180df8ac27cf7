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

# Netlist simulation for the scan and power checks: the kit's cell models run
# without their specify blocks, and activity is written by net from a time on.
# The check scripts fill in the braces.
SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS)
SIM_SOURCES = -f {files} --top {top}
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start_ps}

# Four-state runs of the reset check, from an unknown start or from a random
# two-state start of the design; the check's target fills in the braces
SIM_FOUR_STATE = $(SIM) sim --threads 2 -f {files} --top {top}
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
