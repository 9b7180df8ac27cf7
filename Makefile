# Duranta-TLE implementation flow; the tools are named in tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

LEVELS := tle_lane_group duranta_tle
PARTITION := tle_lane_group
TOP := duranta_tle

# Kit views at the slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS_SS := $(call cell_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Memories of each level
MACROS_tle_lane_group := fakeram7_128x64
MACROS_duranta_tle := fakeram7_64x256
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef)

# Hardened blocks of each level, by their abstracts
BLOCK_LEFS_duranta_tle := $(BUILD)/tle_lane_group/tle_lane_group.lef

# Cells that synthesis and repair leave alone: the platform's small cells,
# DFFHQx4 (no scan twin), scan flops and clock gates (placed by hand)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
DONT_USE_PNR := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
BLACKBOXES_tle_lane_group :=
BLACKBOXES_duranta_tle := tle_lane_group

.PHONY: all synth $(addprefix synth-,$(LEVELS)) floorplan-$(PARTITION) place-$(PARTITION) \
        abstract-$(PARTITION) floorplan-$(TOP) place-$(TOP) $(addprefix check-,$(LEVELS)) \
        equiv-$(PARTITION) ci-flow early clean

all: ci-flow

# Synthesis
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/synth/%/synth.v

$(BUILD)/synth/%/synth.v: $(RTL_FILES) constraints/%.func.sdc $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis $*"
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$*)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDES="$(RTL_DIR)" SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/$*.func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --top $* > $(@D)/counts.txt
	@tail -2 $(@D)/counts.txt

# Layout
pnr_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/synth/$(1)/synth.v \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))" \
  CELL_LIBS="$(CELL_LIBS_SS)" MACRO_LIBS="$(call macro_libs,$(1))" DONT_USE="$(DONT_USE_PNR)" \
  PLATFORM_DIR=$(PLATFORM_DIR)

floorplan-$(PARTITION): $(BUILD)/$(PARTITION)/floorplan.odb
place-$(PARTITION): $(BUILD)/$(PARTITION)/placed.odb
abstract-$(PARTITION): $(BUILD)/$(PARTITION)/$(PARTITION).lef
floorplan-$(TOP): $(BUILD)/$(TOP)/floorplan.odb
place-$(TOP): $(BUILD)/$(TOP)/placed.odb

$(BUILD)/%/floorplan.odb: $(BUILD)/synth/%/synth.v flow/common.tcl flow/%.tcl flow/floorplan.tcl \
                          flow/power.tcl flow/power_top.tcl flow/scan.tcl constraints/%.func.sdc
	@mkdir -p $(@D)
	@echo "floorplan $*"
	@$(call pnr_env,$*) $(PNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(@D)/floorplan.log

$(BUILD)/%/placed.odb: $(BUILD)/%/floorplan.odb flow/place.tcl flow/scan.tcl
	@echo "place $*"
	@$(call pnr_env,$*) $(PNR_RUN) -log $(@D)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(@D)/place.log; exit 1; }
	@grep -h "^global:\|^placed:\|^functional:" $(@D)/place.log

# Abstract of the placed partition, until it is routed
$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/placed.odb flow/abstract.tcl
	@$(call pnr_env,$(PARTITION)) ABSTRACT_DB=$< $(PNR_RUN) -log $(@D)/abstract.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/abstract.log; exit 1; }

$(BUILD)/$(TOP)/floorplan.odb: $(BLOCK_LEFS_$(TOP))

# The floorplan check; CHECK_DB=FILE holds another database to the same targets
$(addprefix check-,$(LEVELS)): check-%: $(BUILD)/%/placed.odb flow/check_floorplan.tcl
	@$(call pnr_env,$*) CHECK_DB=$(or $(CHECK_DB),$<) $(PNR_RUN) -log $(BUILD)/$*/check.log \
	  flow/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep -h "^check" $(BUILD)/$*/check.log; exit $$status

# Equivalence of the CI flow's last netlist with the RTL
EQUIV_DIR = $(realpath $(BUILD))/$(PARTITION)/equiv
equiv-$(PARTITION): $(BUILD)/$(PARTITION)/placed.odb
	@mkdir -p $(BUILD)/$(PARTITION)/equiv
	@echo "equivalence $(PARTITION)"
	@EQUIV_DIR=$(EQUIV_DIR) SYNTH_TOP=$(PARTITION) SYNTH_STAGES=$(realpath $(BUILD))/synth/$(PARTITION)/stages \
	NETLIST=$(realpath $(BUILD))/$(PARTITION)/placed.v SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(PARTITION))" SYNTH_INCLUDES="$(realpath $(RTL_DIR))" \
	SYNTH_FILES="$(realpath $(RTL_FILES))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(PARTITION))" \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS) $(TOOLS_DIR)/equiv.sh

ci-flow: synth-$(PARTITION) place-$(PARTITION) check-$(PARTITION)

# Constraints and taps of every level: the placed partition, the synthesized top
EARLY_partition := $(BUILD)/$(PARTITION)/placed.def
EARLY_top := $(BUILD)/synth/$(TOP)/synth.v
early: $(EARLY_partition) $(EARLY_top)
	@mkdir -p $(BUILD)/signoff-early
	@status=0; \
	for run in "$(PARTITION) $(EARLY_partition)" "$(TOP) $(EARLY_top)"; do \
	  set -- $$run; \
	  signoff run signoff/$$1.toml --early $$2 > $(BUILD)/signoff-early/$$1.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^SIGNOFF" $(BUILD)/signoff-early/$$1.log; \
	done; exit $$status

$(BUILD)/%/placed.def: $(BUILD)/%/placed.odb ;

-include model/model.mk

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/signoff-early
