# Duranta-TLE implementation flow; the tools are named in tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

# Speed grade: 1000 is the 1.0 GHz grade, 1100 the 1.1 GHz one. A grade other
# than 1000 builds into a folder of its own, with its own flow settings
# (flow/gradeNNNN/) and sign-off configurations (signoff/LEVEL_NNNN.toml).
GRADES := 1000 1100
GRADE ?= 1000
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 1000,$(GRADE)),,_$(GRADE))
RELEASE_OF_GRADE_1000 := 1.0
RELEASE_OF_GRADE_1100 := 1.1
GRADE_FOLDER := $(if $(GRADE_SUFFIX),grade$(GRADE))
config = signoff/$(1)$(GRADE_SUFFIX).toml
GRADE_TITLE_1100 := 1.1 GHz grade
grade_flow = $(if $(GRADE_FOLDER),$(wildcard flow/$(GRADE_FOLDER)/$(1).tcl flow/$(GRADE_FOLDER)/$(1).*.tcl))

BUILD ?= build$(if $(GRADE_FOLDER),/$(GRADE_FOLDER))
CONSTRAINTS ?= constraints/grade$(GRADE)
# The partition's base layout is release 1.0's (1.1's in the 1.1 GHz grade),
# built with that release's constraints; its spare clusters, the top and every
# check use the grade's own
BASE_CONSTRAINTS := $(if $(GRADE_FOLDER),$(CONSTRAINTS),constraints)
level_constraints = $(if $(filter $(PARTITION),$(1)),$(BASE_CONSTRAINTS),$(CONSTRAINTS))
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

# The partition as the top uses it: the base layout with spare clusters
SPARE_DIR := $(BUILD)/eco1
SPARE_PART_DIR := $(SPARE_DIR)/tle_lane_group
BLOCK_VIEWS ?= $(SPARE_PART_DIR)/views

# Hardened blocks of each level, by their abstracts
BLOCK_LEFS_duranta_tle := $(BLOCK_VIEWS)/tle_lane_group.lef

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

# make removed the partition's netlist as an intermediate file at the end of a
# clean run, after which sign-off's size and equiv checks found none
.PRECIOUS: $(BUILD)/synth/%/synth.v
$(BUILD)/synth/tle_lane_group/synth.v: $(BASE_CONSTRAINTS)/tle_lane_group.func.sdc
$(BUILD)/synth/duranta_tle/synth.v: $(CONSTRAINTS)/duranta_tle.func.sdc
$(BUILD)/synth/%/synth.v: $(RTL_FILES) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis $*"
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$*)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDES="$(RTL_DIR)" SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(call level_constraints,$*)/$*.func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --top $* > $(@D)/counts.txt
	@tail -2 $(@D)/counts.txt

# Layout
pnr_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/synth/$(1)/synth.v \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))" \
  CELL_LIBS="$(CELL_LIBS_SS)" MACRO_LIBS="$(call macro_libs,$(1))" DONT_USE="$(DONT_USE_PNR)" \
  PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=$(call level_constraints,$(1)) GRADE=$(GRADE)

floorplan-$(PARTITION): $(BUILD)/$(PARTITION)/floorplan.odb
place-$(PARTITION): $(BUILD)/$(PARTITION)/placed.odb
abstract-$(PARTITION): $(BUILD)/$(PARTITION)/$(PARTITION).lef
floorplan-$(TOP): $(BUILD)/$(TOP)/floorplan.odb
place-$(TOP): $(BUILD)/$(TOP)/placed.odb

$(BUILD)/tle_lane_group/floorplan.odb: $(BASE_CONSTRAINTS)/tle_lane_group.func.sdc
$(BUILD)/duranta_tle/floorplan.odb: $(CONSTRAINTS)/duranta_tle.func.sdc
$(BUILD)/%/floorplan.odb: $(BUILD)/synth/%/synth.v flow/common.tcl flow/%.tcl flow/floorplan.tcl \
                          flow/power.tcl flow/power_top.tcl flow/scan.tcl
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

$(BUILD)/$(TOP)/floorplan.odb: $(BLOCK_LEFS_$(TOP)) flow/$(TOP).pins.tcl

# A grade's own settings of each level. The partition's pins stand where
# release 1.0's floorplan has them, which the 1.0 GHz grade's build gives;
# the top's come from flow/duranta_tle.pins.tcl in both grades.
RELEASE_BUILD ?= build
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/floorplan.odb $(BUILD)/$(level)/placed.odb: $(call grade_flow,$(level))))
ifneq ($(GRADE),1000)
$(BUILD)/$(PARTITION)/floorplan.odb: $(BUILD)/$(PARTITION)/release_pins.tcl
$(BUILD)/%/release_pins.tcl: FORCE flow/release_pins.py
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory GRADE=1000 BUILD=$(RELEASE_BUILD) $(RELEASE_BUILD)/$*/floorplan.odb
	@$(PYTHON) flow/release_pins.py $(RELEASE_BUILD)/$*/floorplan.def --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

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
	  signoff run signoff/$$1$(GRADE_SUFFIX).toml --early $$2 > $(BUILD)/signoff-early/$$1.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^SIGNOFF" $(BUILD)/signoff-early/$$1.log; \
	done; exit $$status

$(BUILD)/%/placed.def: $(BUILD)/%/placed.odb ;

-include model/model.mk

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/signoff-early

# CI stop conditions on a placed level
$(addprefix ci-checks-,$(LEVELS)): ci-checks-%: $(BUILD)/%/placed.odb flow/ci_checks.tcl
	@$(call pnr_env,$*) CHECK_DB=$(or $(CHECK_DB),$<) $(PNR_RUN) -log $(BUILD)/$*/ci_checks.log \
	  flow/ci_checks.tcl > /dev/null; status=$$?; \
	  grep -h "^FAIL\|^ci checks\|^macros" $(BUILD)/$*/ci_checks.log; exit $$status

# Continuous integration: the README's test command
CI_STEPS := bench-top bench-partition ci-flow ci-checks-$(PARTITION) equiv-$(PARTITION) early lock-1100 early-1100
.PHONY: ci bench-top bench-partition $(CI_STEPS)
bench-top:
	signoff run $(call config,$(TOP)) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci/$(TOP)
bench-partition:
	signoff run $(call config,$(PARTITION)) --only lock,design --out $(BUILD)/signoff-ci/$(PARTITION)

CI_CHECKS ?= lock,design,bench,coverage,mutants

# The lock of the 1.1 GHz grade's configurations and of both partitions with
# spare clusters, and the early checks on the 1.1 GHz grade's placed
# partition and synthesized top
lock-1100:
	@status=0; for config in $(PARTITION)_1100 $(TOP)_1100 $(PARTITION)_eco1 $(PARTITION)_1100_eco1; do \
	  signoff run signoff/$$config.toml --only lock --out $(BUILD)/signoff-ci/$$config || status=1; \
	done; exit $$status
early-1100:
	$(MAKE) --no-print-directory early GRADE=1100

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -25 $(BUILD)/ci/$$step.log; \
	  fi; \
	  grep -h "^SIGNOFF\|^FAIL\|^OPEN" $(BUILD)/ci/$$step.log | head -20; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Equivalence proofs of mutants that no test at the ports can catch
.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(BUILD)/mutant_proofs
	@MUTANT_PROOF_DIR=$(realpath $(BUILD))/mutant_proofs SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	THREADS=$(THREADS) SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION))" $(TOOLS_DIR)/mutant_proofs.sh

# ---------------------------------------------------------------------------
# Top level back end: bumps, floorplan IR, clock tree, routing, GDS, and the
# checks across both levels
CELL_LIBS_TT := $(call cell_libs,TT)
CELL_LIBS_FF := $(call cell_libs,FF)
TOP_THREADS ?= 6
TOP_DIR := $(BUILD)/$(TOP)

# Views of the hardened partition by corner
BLOCK_LIB_SLOW ?= $(BLOCK_VIEWS)/$(PARTITION)_SS.lib
BLOCK_LIB_FAST ?= $(BLOCK_VIEWS)/$(PARTITION)_FF.lib
BLOCK_GDS ?= $(BLOCK_VIEWS)/$(PARTITION).gds

top_env = $(call pnr_env,$(TOP)) FAST_CELL_LIBS="$(CELL_LIBS_FF)" PNR_HOOKS=$(PNR_HOOKS) PNR_TOP_HOOKS=$(PNR_TOP_HOOKS) \
  BLOCK_LIB_SLOW=$(BLOCK_LIB_SLOW) BLOCK_LIB_FAST=$(BLOCK_LIB_FAST)
top_run = $(top_env) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(TOP_DIR)/$(1).log \
  flow/$(TOP).$(1).tcl > /dev/null || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }; \
  grep -h "^$(1)\|^tree:\|^cts:\|^grt_first:" $(TOP_DIR)/$(1).log | tail -8

.PHONY: bumps-$(TOP) ir-$(TOP) cts-$(TOP) grt-$(TOP) route-$(TOP) eco-$(TOP) final-$(TOP) gds-$(TOP) picture-$(TOP) \
        flat-timing check-levels

# Bump feeds for sign-off's IR check, written into the top's configuration
bumps-$(TOP): $(TOP_DIR)/floorplan.odb flow/bumps.tcl
	@$(top_env) BUMPS_DB=$< BUMPS_OUT=$(TOP_DIR)/bumps BUMPS_VOLTS=0.7 $(PNR_RUN) -log $(TOP_DIR)/bumps.log \
	  flow/bumps.tcl > /dev/null || { tail -20 $(TOP_DIR)/bumps.log; exit 1; }
	@grep -h "^bumps:" $(TOP_DIR)/bumps.log
	@sed -n '/^# Bump feeds, generated/q;p' $(call config,$(TOP)) > $(TOP_DIR)/bumps/config.toml
	@cat $(TOP_DIR)/bumps/sources.toml >> $(TOP_DIR)/bumps/config.toml
	@mv $(TOP_DIR)/bumps/config.toml $(call config,$(TOP))

# Static IR at 1.25 times the estimated full load, fed by points and by pads.
# The partition's cells count by its placed database, which is read as it
# stands and not remade from here.
IR_ACTIVITY ?= 0.5
IR_PARTITION_DB ?= $(BUILD)/$(PARTITION)/placed.odb
ir-$(TOP): $(TOP_DIR)/placed.odb flow/ir_top.tcl flow/cell_power.tcl bumps-$(TOP)
	@mkdir -p $(TOP_DIR)/ir
	@$(call pnr_env,$(PARTITION)) BUILD_DIR=$(TOP_DIR)/ir CELL_LIBS="$(CELL_LIBS_TT)" POWER_DB=$(IR_PARTITION_DB) \
	  POWER_ACTIVITY=$(IR_ACTIVITY) POWER_OUT=$(TOP_DIR)/ir/partition_power.txt \
	  $(PNR_RUN) -log $(TOP_DIR)/ir/partition_power.log flow/cell_power.tcl > /dev/null
	@$(top_env) CELL_LIBS="$(CELL_LIBS_TT)" IR_DB=$< IR_SCALE=1.25 IR_VOLTS=0.7 POWER_ACTIVITY=$(IR_ACTIVITY) \
	  IR_PARTITION_POWER=$(TOP_DIR)/ir/partition_power.txt IR_SOURCES=$(TOP_DIR)/bumps IR_OUT=$(TOP_DIR)/ir \
	  $(PNR_RUN) -log $(TOP_DIR)/ir/ir.log flow/ir_top.tcl > /dev/null || { tail -20 $(TOP_DIR)/ir/ir.log; exit 1; }
	@grep -h "^cell power:\|^ir " $(TOP_DIR)/ir/partition_power.log $(TOP_DIR)/ir/ir.log

TOP_BACKEND := flow/common.tcl flow/backend.tcl flow/$(TOP).tcl flow/$(TOP).backend.tcl $(PNR_TOP_HOOKS) \
  $(BLOCK_LIB_SLOW) $(BLOCK_LIB_FAST) $(CONSTRAINTS)/$(TOP).func.sdc $(call grade_flow,$(TOP))
cts-$(TOP): $(TOP_DIR)/cts.odb
grt-$(TOP): $(TOP_DIR)/grt.odb
route-$(TOP): $(TOP_DIR)/route.odb
eco-$(TOP): $(TOP_DIR)/eco.odb
final-$(TOP): $(TOP_DIR)/final.odb

$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb flow/$(TOP).cts.tcl $(TOP_BACKEND)
	@echo "clock tree $(TOP)"
	@$(call top_run,cts)
$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb flow/$(TOP).grt.tcl $(TOP_BACKEND)
	@echo "global route $(TOP)"
	@$(call top_run,grt)
$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb flow/$(TOP).route.tcl $(TOP_BACKEND)
	@echo "detailed route $(TOP)"
	@$(call top_run,route)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb flow/$(TOP).eco.tcl $(TOP_BACKEND)
	@echo "eco $(TOP)"
	@$(call top_run,eco)
$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb flow/$(TOP).final.tcl $(TOP_BACKEND)
	@echo "final $(TOP)"
	@$(call top_run,final)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# Hold cells of a routed top by the path they pad (HOLD_DIR holds its stage's
# database and SPEF)
HOLD_DIR ?= $(TOP_DIR)
HOLD_STAGE ?= final
.PHONY: hold-cells-$(TOP)
hold-cells-$(TOP):
	@$(top_env) BUILD_DIR=$(HOLD_DIR) HOLD_STAGE=$(HOLD_STAGE) HOLD_OUT=$(HOLD_DIR)/hold_cells.tsv \
	  $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(HOLD_DIR)/hold_cells.log \
	  flow/hold_cells.tcl > /dev/null || { tail -20 $(HOLD_DIR)/hold_cells.log; exit 1; }
	@$(PYTHON) flow/hold_cells.py $(HOLD_DIR)/hold_cells.tsv

# GDS with the cells' and the partitions' own layouts; the landing SRAMs
# have none
gds-$(TOP): $(TOP_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(BLOCK_GDS) flow/gds_merge.py
	@$(PYTHON) flow/gds_merge.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) $(BLOCK_LEFS_$(TOP)) \
	  --gds $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(BLOCK_GDS) \
	  --allow-empty 'fakeram.*'

# Every signal pin of the top where flow/duranta_tle.pins.tcl puts it, read
# back from a final DEF (PINS_DEF), shape for shape
PINS_DEF ?= $(TOP_DIR)/final.def
.PHONY: pins-check
pins-check: $(PINS_DEF) flow/release_pins.py flow/$(TOP).pins.tcl
	@$(PYTHON) flow/release_pins.py $(PINS_DEF) --out $(TOP_DIR)/final_pins.tcl > /dev/null
	@if diff <(grep "^place_pin" flow/$(TOP).pins.tcl) <(grep "^place_pin" $(TOP_DIR)/final_pins.tcl) > $(TOP_DIR)/pins.diff; then \
	  echo "pins: pass, $$(grep -c '^place_pin' $(TOP_DIR)/final_pins.tcl) signal pins of $(PINS_DEF) as flow/$(TOP).pins.tcl places them"; \
	else echo "pins: FAIL, $$(grep -c '^>' $(TOP_DIR)/pins.diff) pins of $(PINS_DEF) differ (see $(TOP_DIR)/pins.diff)"; exit 1; fi

# Spare cells of the top against the partition's bars, and the integration
# notes' table of both levels' clusters in both grades
.PHONY: spares spares-$(TOP) spare-table
$(TOP_DIR)/spare_map.tsv: $(TOP_DIR)/eco.odb ;
spares-$(TOP): $(TOP_DIR)/final.def $(TOP_DIR)/spare_map.tsv checks/spare_cells.py
	@$(PYTHON) checks/spare_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  $(BLOCK_LEFS_$(TOP)) --map $(TOP_DIR)/spare_map.tsv --share $(ECO_SPARE_SHARE) \
	  --reach $(ECO_SPARE_REACH) --dont-use $(foreach pattern,$(DONT_USE_PNR),'$(pattern)') \
	  --report $(TOP_DIR)/spare_check.txt
spares: eco1-spares-$(PARTITION) spares-$(TOP)
spare-table: flow/eco1_spare_table.py
	@$(PYTHON) flow/eco1_spare_table.py --out doc/integration_spares.rst \
	  --map "Partition, 1.0 GHz grade" $(RELEASE_BUILD)/eco1/$(PARTITION)/spare_map.tsv \
	  --map "Top level, 1.0 GHz grade" $(RELEASE_BUILD)/$(TOP)/spare_map.tsv \
	  --map "Partition, 1.1 GHz grade" $(RELEASE_BUILD)/grade1100/eco1/$(PARTITION)/spare_map.tsv \
	  --map "Top level, 1.1 GHz grade" $(RELEASE_BUILD)/grade1100/$(TOP)/spare_map.tsv

picture-$(TOP): $(TOP_DIR)/final.def $(TOP_DIR)/spare_map.tsv flow/picture.tcl
	@$(call pnr_env,$(TOP)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=runs/$(TOP)$(GRADE_SUFFIX).png \
	  PICTURE_WIDTH=360 PICTURE_NOTES="$$(awk -F '\t' 'NR > 1 { printf "%s %s + ", $$2, $$3 }' $(TOP_DIR)/spare_map.tsv)" openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Partition back end: clock tree, global and detailed route, fill, ECO and
# the hand-off views. A stage runs again only when the checksum of its
# inputs changes, so a fresh checkout or a touched file redoes nothing that
# is already built from the same content.
PART_DIR := $(BUILD)/$(PARTITION)
PART_FLOW := flow/common.tcl flow/backend.tcl flow/scan.tcl flow/$(PARTITION).tcl \
  flow/$(PARTITION).backend.tcl $(PNR_HOOKS) $(BASE_CONSTRAINTS)/$(PARTITION).func.sdc $(call grade_flow,$(PARTITION))
part_env = $(call pnr_env,$(PARTITION)) FAST_CELL_LIBS="$(call cell_libs,FF)" PNR_HOOKS=$(PNR_HOOKS)
part_run = $(part_env) $(PNR_RUN) -log $(PART_DIR)/$(1).log $(2) > /dev/null \
  || { tail -20 $(PART_DIR)/$(1).log; exit 1; }; grep -ah "^$(1):\|^cts:\|^scan:\|^grt_first:" $(PART_DIR)/$(1).log
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
gds_merge = $(PYTHON) flow/gds_merge.py --def $(1) --out $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PARTITION)) --gds $(CELL_GDS) --allow-empty 'fakeram.*'
VIEW_CORNERS := SS TT FF
PART_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(PART_DIR)/views/$(PARTITION)_$(corner).lib) \
  $(addprefix $(PART_DIR)/views/$(PARTITION),.lef .v .spef .gds)

.PHONY: $(PARTITION) $(addsuffix -$(PARTITION),cts grt route finish eco views picture signoff) FORCE
$(PARTITION): $(PART_VIEWS)
cts-$(PARTITION): $(PART_DIR)/cts.odb
grt-$(PARTITION): $(PART_DIR)/grt.odb
route-$(PARTITION): $(PART_DIR)/route.odb
finish-$(PARTITION): $(PART_DIR)/finish.gds
eco-$(PARTITION): $(PART_DIR)/final.gds
views-$(PARTITION): $(PART_VIEWS)
FORCE:

# Checksum of a stage's inputs, rewritten only when it changes
$(PART_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_DIR)/cts.sum: $(PART_DIR)/placed.odb flow/$(PARTITION).cts.tcl $(PART_FLOW)
$(PART_DIR)/grt.sum: $(PART_DIR)/cts.odb flow/$(PARTITION).grt.tcl $(PART_FLOW)
$(PART_DIR)/route.sum: $(PART_DIR)/grt.odb flow/$(PARTITION).route.tcl $(PART_FLOW)
$(PART_DIR)/finish.sum: $(PART_DIR)/route.odb flow/$(PARTITION).finish.tcl $(PART_FLOW)
$(PART_DIR)/final.sum: $(PART_DIR)/finish.odb $(PART_DIR)/finish.spef flow/eco.tcl $(PART_FLOW)
$(PART_DIR)/finish_gds.sum $(PART_DIR)/final_gds.sum: $(PART_DIR)/%_gds.sum: $(PART_DIR)/%.def flow/gds_merge.py
$(PART_DIR)/views.sum: $(PART_DIR)/final.odb $(PART_DIR)/final.spef flow/$(PARTITION).views.tcl $(PART_FLOW)

$(PART_DIR)/cts.odb: $(PART_DIR)/cts.sum
	@echo "clock tree $(PARTITION)"
	@$(call part_run,cts,flow/$(PARTITION).cts.tcl)
$(PART_DIR)/grt.odb: $(PART_DIR)/grt.sum
	@echo "global route $(PARTITION)"
	@$(call part_run,grt,flow/$(PARTITION).grt.tcl)
$(PART_DIR)/route.odb: $(PART_DIR)/route.sum
	@echo "detailed route $(PARTITION)"
	@$(call part_run,route,flow/$(PARTITION).route.tcl)
$(PART_DIR)/finish.odb: $(PART_DIR)/finish.sum
	@echo "fill $(PARTITION)"
	@$(call part_run,finish,flow/$(PARTITION).finish.tcl)
$(PART_DIR)/final.odb: $(PART_DIR)/final.sum
	@echo "eco $(PARTITION)"
	@$(call part_run,final,flow/eco.tcl)
$(PART_DIR)/finish.def $(PART_DIR)/finish.spef $(PART_DIR)/finish.v: $(PART_DIR)/finish.odb ;
$(PART_DIR)/final.def $(PART_DIR)/final.spef $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;
$(PART_DIR)/cts.def $(PART_DIR)/grt.def $(PART_DIR)/route.def: $(PART_DIR)/%.def: $(PART_DIR)/%.odb ;

$(PART_DIR)/finish.gds $(PART_DIR)/final.gds: $(PART_DIR)/%.gds: $(PART_DIR)/%_gds.sum
	@$(call gds_merge,$(PART_DIR)/$*.def,$@)

# Views: a session for each corner, the abstract with the slow one
$(PART_DIR)/views/$(PARTITION)_%.lib: $(PART_DIR)/views.sum
	@mkdir -p $(@D)
	@$(part_env) VIEW_CORNER=$* VIEW_CELL_LIBS="$(call cell_libs,$*)" $(PNR_RUN) -log $(PART_DIR)/views_$*.log \
	  flow/$(PARTITION).views.tcl > /dev/null || { tail -20 $(PART_DIR)/views_$*.log; exit 1; }
$(PART_DIR)/views/$(PARTITION).lef: $(PART_DIR)/views/$(PARTITION)_SS.lib ;
$(PART_DIR)/views/$(PARTITION).v $(PART_DIR)/views/$(PARTITION).spef: $(PART_DIR)/views/$(PARTITION).%: $(PART_DIR)/final.%
	@mkdir -p $(@D)
	@cp $< $@
$(PART_DIR)/views/$(PARTITION).gds: $(PART_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# Picture of the routed partition for the run records
picture-$(PARTITION): $(PART_DIR)/final.def flow/picture.tcl
	@$(call pnr_env,$(PARTITION)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=runs/$(PARTITION)$(GRADE_SUFFIX).png \
	  PICTURE_WIDTH=480 openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(PART_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PART_DIR)/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Spare clusters in the partition's base layout, which is then the partition
# that the top uses. The base layout must equal its release's byte for byte
# before the clusters go in.
ECO_DIR := $(SPARE_DIR)
ECO_PART_DIR := $(SPARE_PART_DIR)
ECO_CONSTRAINTS := $(CONSTRAINTS)
PARTITION_RELEASE := $(RELEASE_OF_GRADE_$(GRADE))
PARTITION_SUMS := $(SPARE_DIR)/partition_release.sha256
$(PARTITION_SUMS): runs/release_$(PARTITION_RELEASE).sha256 FORCE
	@mkdir -p $(@D)
	@grep "  $(PARTITION)/final\." $< > $@.new
	@test $$(wc -l < $@.new) -eq 2 || { echo "partition: no two lines for $(PARTITION) in $<"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SPARE_DIR)/start.checked: $(PARTITION_SUMS) FORCE $(filter-out $(wildcard $(PART_DIR)/final.v $(PART_DIR)/final.def),$(PART_DIR)/final.v $(PART_DIR)/final.def)
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(PARTITION_SUMS) > $(CURDIR)/$@.new \
	  || { cat $(CURDIR)/$@.new; rm -f $(CURDIR)/$@; echo "partition: the base layout is not release $(PARTITION_RELEASE)'s"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SPARE_PART_DIR)/start.odb: | $(SPARE_DIR)/start.checked
	@mkdir -p $(@D)
	@for file in final.odb final.def final.v final.spef; do \
	  cmp -s $(PART_DIR)/$$file $(@D)/start.$${file#final.} || cp $(PART_DIR)/$$file $(@D)/start.$${file#final.}; \
	done
include flow/eco1_partition.mk

# The whole sign-off of each level, one at a time on a machine;
# SIGNOFF_ARGS may add --record or --release to both levels' runs
SIGNOFF_ARGS ?=
PARTITION_CONFIG := signoff/$(PARTITION)$(GRADE_SUFFIX)_eco1.toml
signoff-$(PARTITION): $(SPARE_PART_DIR)/final.gds $(foreach corner,$(VIEW_CORNERS),$(BLOCK_VIEWS)/$(PARTITION)_$(corner).lib)
	@mkdir -p $(SPARE_DIR)/signoff-part
	@signoff run $(PARTITION_CONFIG) -j 6 $(SIGNOFF_ARGS) --out $(SPARE_DIR)/signoff-part > $(SPARE_DIR)/signoff-part.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^SIGNOFF" $(SPARE_DIR)/signoff-part.log; exit $$status

# Flat timing across both levels: the top's final netlist and wires with the
# partition's under each copy, a session for each corner and mode
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_DIR ?= $(TOP_DIR)/flat
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_PARTITION_NETLIST ?= $(BLOCK_VIEWS)/$(PARTITION).v
FLAT_PARTITION_SPEF ?= $(BLOCK_VIEWS)/$(PARTITION).spef
flat_run = CONSTRAINTS_DIR=$(CONSTRAINTS) FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_MODE=$(2) FLAT_CORNER=$(1) FLAT_OUT=$(FLAT_DIR)/$(1) \
  FLAT_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION))" \
  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit \
  -log $(FLAT_DIR)/$(1)_$(2).log flow/flat_timing.tcl > /dev/null; \
  status=$$((status | $$?)); grep -h "^flat:" $(FLAT_DIR)/$(1)_$(2).log | head -3
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) flow/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode));)) \
	exit $$status

# Channels, utilization and SLVT share of both levels from their final DEFs
CHECK_TOP_DEF ?= $(TOP_DIR)/final.def
CHECK_PARTITION_DEF ?= $(SPARE_PART_DIR)/final.def
check-levels: $(CHECK_TOP_DEF) $(CHECK_PARTITION_DEF) flow/check_levels.py
	@$(PYTHON) flow/check_levels.py --lef $(CELL_LEFS) $(call macro_lefs,$(TOP)) $(call macro_lefs,$(PARTITION)) \
	  $(BLOCK_LEFS_$(TOP)) --partition $(PARTITION) --level $(TOP) $(CHECK_TOP_DEF) 45 65 \
	  --level $(PARTITION) $(CHECK_PARTITION_DEF) 40 58

# ---------------------------------------------------------------------------
# Checks: scan shift through every chain, idle and partial-load power against
# full load, and the search for the full-load tile data. The simulator is run
# through SIM_NETLIST, SIM_SOURCES and SIM_ACTIVITY of tools/tools.mk, whose
# braces the check scripts fill in.
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_STAGE ?= final
POWER_STAGE ?= final
POWER_PATTERN ?= 1
# Clock period of the grade's simulations, and its SRAM figures when enabled (mW)
PERIOD_NS_1000 := 1.0
PERIOD_NS_1100 := 0.909
PERIOD_NS := $(PERIOD_NS_$(GRADE))
SRAM_MW_1000 := fakeram7_128x64=2.5 fakeram7_64x256=6.0
SRAM_MW_1100 := fakeram7_128x64=2.75 fakeram7_64x256=6.6
SCAN_BLOCKS_duranta_tle = $(SPARE_PART_DIR)/$(SCAN_STAGE).v
# A level's folder at a stage: the partition's final layout is the one with
# spare clusters
stage_dir = $(if $(and $(filter $(PARTITION),$(1)),$(filter final,$(2))),$(SPARE_PART_DIR),$(BUILD)/$(1))
scan_netlist = $(or $(SCAN_NETLIST),$(call stage_dir,$(1),$(SCAN_STAGE))/$(SCAN_STAGE).v)
check_sources = $(subst {top},$(2),$(subst {files},$(1),$(SIM_SOURCES)))
check_tools = test -n "$(SIM_NETLIST)" -a -n "$(SIM_SOURCES)" -a -n "$(SIM_ACTIVITY)" \
  || { echo "checks: tools/tools.mk sets no SIM_NETLIST, SIM_SOURCES or SIM_ACTIVITY"; exit 1; }

.PHONY: $(addprefix scan-shift-,$(LEVELS)) power power-idle power-partial wsa-search
$(addprefix scan-shift-,$(LEVELS)) power power-idle power-partial wsa-search: THREADS = $(CHECK_THREADS)

# Kit cell models, with copies renamed for the other threshold voltages, and the SRAM models
$(CHECKS)/cells.f: $(wildcard models/fakeram7_*.v)
	@mkdir -p $(CHECKS)/cells
	@for vt in L SL; do for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CHECKS)/cells/$$(basename $$file .v)_$$vt.v; \
	done; done
	@ls $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v $(CHECKS)/cells/*.v models/fakeram7_*.v > $@

# Scan shift: chains traced in the netlist, then a pattern shifted through each
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(call scan_netlist,$(level)) $(SCAN_BLOCKS_$(level))))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(CHECKS)/cells.f
	@$(check_tools)
	@mkdir -p $(CHECKS)/scan/$*
	@echo "scan shift $* on $(call scan_netlist,$*)"
	@rm -f $(CHECKS)/scan/$*/scan_shift_tb.sv $(CHECKS)/scan/$*/shift.log
	@set -o pipefail; $(PYTHON) checks/scan_chains.py $(call scan_netlist,$*) --top $* \
	  $(addprefix --block ,$(SCAN_BLOCKS_$*)) --exclusions $(BUILD)/synth/$*/nonscan.txt \
	  --bench $(CHECKS)/scan/$*/scan_shift_tb.sv --report $(CHECKS)/scan/$*/chains.json \
	  | tee $(CHECKS)/scan/$*/chains.txt | grep -v "^chain [0-9]*:"; traced=$$?; \
	if test -f $(CHECKS)/scan/$*/scan_shift_tb.sv; then \
	  { cat $(CHECKS)/cells.f; echo $(call scan_netlist,$*) $(SCAN_BLOCKS_$*) $(CHECKS)/scan/$*/scan_shift_tb.sv; } \
	    > $(CHECKS)/scan/$*/files.f; \
	  $(SIM_NETLIST) $(call check_sources,$(CHECKS)/scan/$*/files.f,scan_shift_tb) > $(CHECKS)/scan/$*/shift.log 2>&1; \
	  status=$$?; grep -h "^SCAN SHIFT\|^ERROR" $(CHECKS)/scan/$*/shift.log || tail -5 $(CHECKS)/scan/$*/shift.log; \
	  grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan/$*/shift.log && test $$status -eq 0 || exit 1; \
	  test $$traced -eq 0 || { echo "scan $*: FAIL, the pattern shifted but the chains break the rules above"; exit 1; }; \
	else \
	  echo "SCAN SHIFT FAIL: a chain is broken, so nothing was shifted"; exit 1; \
	fi

# Power of each load on the netlists of both levels, at the typical corner.
# A stage before the clock tree gets the tree's clock slew; a routed one its SPEF.
POWER_DIR = $(CHECKS)/power/$(call power_stage,$(PARTITION))-$(call power_stage,$(TOP))
POWER_BLOCK_LIB ?= $(wildcard $(BLOCK_LIB_SLOW))
# Mean clock slew at the flops of the routed partition at the typical corner: 19 ps
POWER_TREE_SLEW := 20
power_stage = $(or $(POWER_STAGE_$(1)),$(POWER_STAGE))
power_file = $(call stage_dir,$(1),$(call power_stage,$(1)))/$(call power_stage,$(1)).$(2)
power_netlist = $(or $(POWER_NETLIST_$(1)),$(call power_file,$(1),v))
power_env = $(call pnr_env,$(1)) CELL_LIBS="$(CELL_LIBS_TT)" POWER_DB=$(POWER_DIR)/inputs/$(1).odb \
  POWER_SPEF=$(if $(wildcard $(call power_file,$(1),spef)),$(POWER_DIR)/inputs/$(1).spef) \
  POWER_CLOCK_SLEW=$(if $(filter floorplan placed,$(call power_stage,$(1))),$(POWER_TREE_SLEW))

# The layout moves on while the checks run, so they work on copies of its files
POWER_INPUTS = $(foreach level,$(TOP) $(PARTITION),$(call power_netlist,$(level)) $(call power_file,$(level),odb) \
  $(if $(filter final,$(call power_stage,$(level))),$(call power_file,$(level),spef)))
define power_inputs
	@rm -rf $(POWER_DIR)/inputs
	@mkdir -p $(POWER_DIR)/inputs
	@$(foreach level,$(TOP) $(PARTITION),cp $(call power_netlist,$(level)) $(POWER_DIR)/inputs/$(level).v && \
	  cp $(call power_file,$(level),odb) $(POWER_DIR)/inputs/$(level).odb && \
	  $(if $(wildcard $(call power_file,$(level),spef)),\
	    cp $(call power_file,$(level),spef) $(POWER_DIR)/inputs/$(level).spef &&) ) true
	@cd $(POWER_DIR)/inputs && sha256sum *.v *.odb > inputs.sha256
endef

define power_load
	@$(check_tools)
	@$(PYTHON) checks/power_activity.py --load $(1) --out $(POWER_DIR)/$(1) --sim "$(SIM_NETLIST)" \
	  --sources "$(SIM_SOURCES)" --activity "$(SIM_ACTIVITY)" --cells $(CHECKS)/cells.f \
	  --top-netlist $(POWER_DIR)/inputs/$(TOP).v --partition-netlist $(POWER_DIR)/inputs/$(PARTITION).v \
	  --plusargs "+pattern=$(POWER_PATTERN) +period_ns=$(PERIOD_NS)"
	@$(call power_env,$(TOP)) MACRO_LIBS="$(call macro_libs,$(TOP)) $(POWER_BLOCK_LIB)" \
	  POWER_RUNS="top $(POWER_DIR)/$(1)/top.saif" POWER_OUT=$(POWER_DIR)/$(1)/cells_top.txt \
	  $(PNR_RUN) -log $(POWER_DIR)/$(1)/power_top.log checks/power.tcl > /dev/null \
	  || { tail -20 $(POWER_DIR)/$(1)/power_top.log; exit 1; }
	@$(call power_env,$(PARTITION)) \
	  POWER_RUNS="$(foreach group,0 1 2 3,group$(group) $(POWER_DIR)/$(1)/group$(group).saif)" \
	  POWER_OUT=$(POWER_DIR)/$(1)/cells_partition.txt \
	  $(PNR_RUN) -log $(POWER_DIR)/$(1)/power_partition.log checks/power.tcl > /dev/null \
	  || { tail -20 $(POWER_DIR)/$(1)/power_partition.log; exit 1; }
endef

power-idle: $(CHECKS)/cells.f $(POWER_INPUTS)
	$(power_inputs)
	$(call power_load,full)
	$(call power_load,idle)
	@$(PYTHON) checks/power_figures.py --folder $(POWER_DIR) $(addprefix --sram-mw ,$(SRAM_MW_$(GRADE))) idle

power-partial: $(CHECKS)/cells.f $(POWER_INPUTS)
	$(power_inputs)
	$(call power_load,full)
	$(call power_load,partial)
	@$(PYTHON) checks/power_figures.py --folder $(POWER_DIR) $(addprefix --sram-mw ,$(SRAM_MW_$(GRADE))) partial

power: $(CHECKS)/cells.f $(POWER_INPUTS)
	$(power_inputs)
	$(call power_load,full)
	$(call power_load,idle)
	$(call power_load,partial)
	@$(PYTHON) checks/power_figures.py --folder $(POWER_DIR) $(addprefix --sram-mw ,$(SRAM_MW_$(GRADE))) idle partial

# Four-state reset check: after both resets at their minimum lengths no
# control output is unknown, from an unknown start and from random ones. The
# same bench with a reset too short must fail, or the check proves nothing.
XCHECK_DIR := $(CHECKS)/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_FILES ?= tb/reset_xcheck.f
xcheck_sim = $(subst {top},reset_xcheck_tb,$(subst {files},$(XCHECK_FILES),$(SIM_FOUR_STATE)))
xcheck_start = $(subst {module},$(TOP),$(subst {seed},$(1),$(SIM_RANDOM_START)))
xcheck_run = FLOW_HOME=$(FLOW_HOME) $(xcheck_sim) $(2) > $(XCHECK_DIR)/$(1).log 2>&1; result=$$?; \
  grep -q "^BENCH PASS" $(XCHECK_DIR)/$(1).log || result=1
xcheck_report = if test $$result -eq 0; then echo "reset check from start $(1): pass"; \
  else echo "reset check from start $(1): FAIL"; grep -h "^ERROR" $(XCHECK_DIR)/$(1).log | head -5; \
  failed=$$((failed + 1)); fi
.PHONY: reset-xcheck
reset-xcheck:
	@test -n "$(SIM_FOUR_STATE)" -a -n "$(SIM_RANDOM_START)" \
	  || { echo "reset check: tools/tools.mk sets no SIM_FOUR_STATE or SIM_RANDOM_START"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	$(call xcheck_run,unknown,); $(call xcheck_report,unknown); \
	for seed in $(XCHECK_SEEDS); do \
	  $(call xcheck_run,random_$$seed,$(call xcheck_start,$$seed)); $(call xcheck_report,random_$$seed); \
	done; \
	$(call xcheck_run,unknown_no_reset,+reset_cycles=0); \
	if test $$result -eq 0; then echo "reset check: FAIL, no reset from an unknown start passed"; failed=$$((failed + 1)); \
	else echo "reset check with no reset from an unknown start: fails, as it must"; fi; \
	$(call xcheck_run,random_1_short_reset,$(call xcheck_start,1) +reset_cycles=1); \
	if test $$result -eq 0; then echo "reset check: FAIL, a one-cycle reset from random start 1 passed"; failed=$$((failed + 1)); \
	else echo "reset check with a one-cycle reset from random start 1: fails, as it must"; fi; \
	test $$failed -eq 0

# Search for the full-load data, two simulations at a time. The first generation
# holds the family's forms of the package's alternate and zero patterns.
WSA_SEED ?= 1
WSA_GENERATIONS ?= 6
WSA_START ?= 00005555aaaa0011 0000000000000000
WSA_DIR ?= $(CHECKS)/wsa
wsa-search: $(CHECKS)/cells.f
	@$(check_tools)
	@mkdir -p $(WSA_DIR)
	@cp $(call power_netlist,$(TOP)) $(WSA_DIR)/$(TOP).v
	@cp $(call power_netlist,$(PARTITION)) $(WSA_DIR)/$(PARTITION).v
	@$(PYTHON) checks/wsa_search.py --out $(WSA_DIR) --sim "$(SIM_NETLIST)" --sources "$(SIM_SOURCES)" \
	  --activity "$(SIM_ACTIVITY)" --cells $(CHECKS)/cells.f \
	  --netlists $(WSA_DIR)/$(TOP).v $(WSA_DIR)/$(PARTITION).v \
	  --liberty $(CELL_LIBS_TT) $(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION)) \
	  --seed $(WSA_SEED) --generations $(WSA_GENERATIONS) --start $(WSA_START) --jobs 2

# The bench's parking check, which watches the partitions' clock pins and is
# therefore built only from the simulator's file list (sign-off's bench may
# not reach inside the design): the runs that hold it, at the grade's period
PARK_RUNS := ring reset_ring reset_both
PARK_DIR := $(BUILD)/park
.PHONY: park-check park-mutant
park-check:
	@mkdir -p $(PARK_DIR)
	@failed=0; for run in $(PARK_RUNS); do \
	  log=$(PARK_DIR)/$$run.log; \
	  $(subst {files},tb/duranta_tle_tb.f,$(subst {top},duranta_tle_tb,$(SIM_FOUR_STATE))) \
	    +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  checked=$$(grep -h "INFO parking checked" $$log); \
	  if grep -q "^BENCH PASS" $$log && test -n "$$checked"; then echo "parking $$run: pass, $${checked#INFO }"; \
	  else echo "parking $$run: FAIL ($$(grep -h '^BENCH\|parking' $$log | tail -2 | tr '\n' ' '))"; failed=1; fi; \
	done; exit $$failed

# The parking check must fail on mutant 15 of the mutation draw (group 1's
# ring_idle stuck at 0): a copy of the RTL in which u_gate1 has a module of
# its own, with the mutant's patch on it
PARK_MUTANT_DIR := $(PARK_DIR)/mutant15
park-mutant: tests/mutants/mutant15_ring_idle.patch
	@rm -rf $(PARK_MUTANT_DIR) && mkdir -p $(PARK_MUTANT_DIR)
	@cp -r rtl tb $(PARK_MUTANT_DIR)/ && ln -sfn $(CURDIR)/models $(PARK_MUTANT_DIR)/models
	@sed 's/^module tle_group_gate\b/module tle_group_gate_gate1/' rtl/tle_group_gate.v > $(PARK_MUTANT_DIR)/rtl/tle_group_gate_gate1.v
	@sed -i 's/^\(\s*\)tle_group_gate u_gate1 (/\1tle_group_gate_gate1 u_gate1 (/' $(PARK_MUTANT_DIR)/rtl/duranta_tle.v
	@grep -q "tle_group_gate_gate1 u_gate1" $(PARK_MUTANT_DIR)/rtl/duranta_tle.v || { echo "parking mutant: u_gate1 not found"; exit 1; }
	@patch --quiet -p1 -d $(PARK_MUTANT_DIR)/rtl < tests/mutants/mutant15_ring_idle.patch || { echo "parking mutant: patch does not apply"; exit 1; }
	@log=$(CURDIR)/$(PARK_MUTANT_DIR)/ring.log; \
	( cd $(PARK_MUTANT_DIR) && $(subst {files},tb/duranta_tle_tb.f,$(subst {top},duranta_tle_tb,$(SIM_FOUR_STATE))) \
	  +test=ring +period_ns=$(PERIOD_NS) ) > $$log 2>&1; \
	if grep -q "not parked" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  echo "parking with mutant 15: fails as it must ($$(grep -h -m1 'not parked' $$log | sed 's/^.*ERROR *//'))"; \
	else echo "parking with mutant 15: FAIL, the check did not catch the mutant"; exit 1; fi

# ---------------------------------------------------------------------------
# Full sign-off from a clean checkout: both levels to GDS, then the sign-off
# command on each level, one at a time, and the project's own checks. Every
# step runs; the target fails if any of them failed.
SIGNOFF_OWN_CHECKS := flat-timing check-levels scan-shift-$(PARTITION) scan-shift-$(TOP) power \
  reset-xcheck check-$(PARTITION) check-$(TOP) clock-arrival spares views-check partition-budgets scan-setup-proof \
  park-check park-mutant pins-check release-compare-grade $(if $(GRADE_SUFFIX),lef-compare)
.PHONY: signoff signoff-$(TOP)
signoff-$(TOP): $(TOP_DIR)/final.gds
	@mkdir -p $(BUILD)/signoff-top
	@signoff run $(call config,$(TOP)) -j 6 $(SIGNOFF_ARGS) --out $(BUILD)/signoff-top > $(BUILD)/signoff-top.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^ERROR\|^SIGNOFF" $(BUILD)/signoff-top.log; exit $$status

signoff: $(foreach corner,$(VIEW_CORNERS),$(BLOCK_VIEWS)/$(PARTITION)_$(corner).lib) final-$(TOP)
	@failed=0; \
	for step in signoff-$(PARTITION) signoff-$(TOP) $(SIGNOFF_OWN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# Hand-off views of both levels
include flow/views.mk
include flow/integration.mk

# ---------------------------------------------------------------------------
# Failing endpoints by class: the partition alone, the top with the
# partition's views and the flat top, at both corners and in both modes.
# CLASSES_TOP_DIR, CLASSES_PARTITION_DIR and CLASSES_VIEWS may name another
# layout, such as release 1.0's, to time it with this grade's constraints.
CLASSES_TOP_DIR ?= $(TOP_DIR)
CLASSES_PARTITION_DIR ?= $(SPARE_PART_DIR)
CLASSES_VIEWS ?= $(BLOCK_VIEWS)
CLASSES_DIR ?= $(BUILD)/classes
CLASSES_TITLE ?= Failing endpoints, grade $(GRADE)
CLASSES_OUT ?= $(CLASSES_DIR)/classes.rst
CLASSES_SCOPES := partition top flat
classes_partition = ENDS_TOP=$(PARTITION) ENDS_NETLISTS=$(CLASSES_PARTITION_DIR)/final.v \
  ENDS_SPEF=$(CLASSES_PARTITION_DIR)/final.spef ENDS_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(PARTITION))"
classes_top = ENDS_TOP=$(TOP) ENDS_NETLISTS=$(CLASSES_TOP_DIR)/final.v ENDS_SPEF=$(CLASSES_TOP_DIR)/final.spef \
  ENDS_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP)) $(CLASSES_VIEWS)/$(PARTITION)_$(1).lib"
classes_flat = ENDS_TOP=$(TOP) ENDS_NETLISTS="$(CLASSES_TOP_DIR)/final.v $(CLASSES_VIEWS)/$(PARTITION).v" \
  ENDS_SPEF=$(CLASSES_TOP_DIR)/final.spef ENDS_PARTITION=$(PARTITION) ENDS_PARTITION_SPEF=$(CLASSES_VIEWS)/$(PARTITION).spef \
  ENDS_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION))"
classes_run = $(call classes_$(1),$(2)) CONSTRAINTS_DIR=$(CONSTRAINTS) ENDS_MODE=$(3) \
  ENDS_OUT=$(CLASSES_DIR)/$(1)_$(3)_$(2).tsv $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit \
  -log $(CLASSES_DIR)/$(1)_$(3)_$(2).log flow/timing_ends.tcl > /dev/null \
  || { tail -5 $(CLASSES_DIR)/$(1)_$(3)_$(2).log; status=1; }; grep -h "^ends:" $(CLASSES_DIR)/$(1)_$(3)_$(2).log
.PHONY: timing-classes
timing-classes: flow/timing_ends.tcl flow/timing_classes.py
	@mkdir -p $(CLASSES_DIR)
	@rm -f $(CLASSES_DIR)/*.tsv $(CLASSES_DIR)/*.worst
	@status=0; \
	$(foreach scope,$(CLASSES_SCOPES),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call classes_run,$(scope),$(corner),$(mode));))) \
	$(PYTHON) flow/timing_classes.py --title "$(CLASSES_TITLE)" --out $(CLASSES_OUT) \
	  $(foreach scope,$(CLASSES_SCOPES),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	    $(CLASSES_DIR)/$(scope)_$(mode)_$(corner).tsv))) || status=1; \
	exit $$status

# The partition's port budgets as the routed top sees them, by interface,
# against the partition's constraints: each copy's mean register arrival from
# a flat session, then the arrival and required times at its pins from the
# top with the partition's views
BUDGETS_DIR ?= $(BUILD)/budgets
BUDGETS_TOP_DIR ?= $(TOP_DIR)
budget_run = CONSTRAINTS_DIR=$(CONSTRAINTS) BUDGET_CORNER=$(1) BUDGET_ROLE=$(2) BUDGET_TOP=$(TOP) \
  BUDGET_PARTITION=$(PARTITION) BUDGET_OUT=$(BUDGETS_DIR)/$(2)_$(1).tsv $(3) \
  $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(BUDGETS_DIR)/$(2)_$(1).log flow/partition_budgets.tcl \
  > /dev/null || { tail -5 $(BUDGETS_DIR)/$(2)_$(1).log; exit 1; }; grep -h "^budgets:" $(BUDGETS_DIR)/$(2)_$(1).log
.PHONY: partition-budgets
partition-budgets: $(BUDGETS_TOP_DIR)/final.v $(BUDGETS_TOP_DIR)/final.spef $(BLOCK_VIEWS)/$(PARTITION).v \
  $(BLOCK_VIEWS)/$(PARTITION).spef $(foreach corner,SS FF,$(BLOCK_VIEWS)/$(PARTITION)_$(corner).lib) \
  flow/partition_budgets.tcl flow/partition_budgets.py
	@mkdir -p $(BUDGETS_DIR)
	@rm -f $(BUDGETS_DIR)/*.tsv
	@$(foreach corner,SS FF,\
	  $(call budget_run,$(corner),flat,BUDGET_NETLISTS="$(BUDGETS_TOP_DIR)/final.v $(BLOCK_VIEWS)/$(PARTITION).v" \
	    BUDGET_SPEF=$(BUDGETS_TOP_DIR)/final.spef BUDGET_PARTITION_SPEF=$(BLOCK_VIEWS)/$(PARTITION).spef \
	    BUDGET_LIBS="$(call cell_libs,$(corner)) $(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION))"); \
	  $(call budget_run,$(corner),top,BUDGET_NETLISTS=$(BUDGETS_TOP_DIR)/final.v BUDGET_SPEF=$(BUDGETS_TOP_DIR)/final.spef \
	    BUDGET_MEANS=$(BUDGETS_DIR)/flat_$(corner).tsv \
	    BUDGET_LIBS="$(call cell_libs,$(corner)) $(call macro_libs,$(TOP)) $(BLOCK_VIEWS)/$(PARTITION)_$(corner).lib");)
	@$(PYTHON) flow/partition_budgets.py --slow $(BUDGETS_DIR)/top_SS.tsv --fast $(BUDGETS_DIR)/top_FF.tsv \
	  --constraints $(CONSTRAINTS)/$(PARTITION).func.sdc \
	  --out $(BUDGETS_DIR)/budgets.tsv

# Mean clk arrival at the top's registers against release 1.0's, at SS and
# FF. The parent clocks its side of the ports from it, so every grade keeps
# it within ARRIVAL_TOLERANCE of the 1.0 GHz grade's.
ARRIVAL_RELEASE_SS := 498.5
ARRIVAL_RELEASE_FF := 283.1
ARRIVAL_TOLERANCE := 10
ARRIVAL_DIR ?= $(BUILD)/arrival
ARRIVAL_TOP_DIR ?= $(TOP_DIR)
arrival_run = CONSTRAINTS_DIR=$(CONSTRAINTS) ARRIVAL_TOP=$(TOP) ARRIVAL_CORNER=$(1) \
  ARRIVAL_NETLIST=$(ARRIVAL_TOP_DIR)/final.v ARRIVAL_SPEF=$(ARRIVAL_TOP_DIR)/final.spef ARRIVAL_OUT=$(ARRIVAL_DIR)/$(1).txt \
  ARRIVAL_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP)) $(BLOCK_VIEWS)/$(PARTITION)_$(1).lib" \
  $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(ARRIVAL_DIR)/$(1).log checks/clock_arrival.tcl \
  > /dev/null || { tail -5 $(ARRIVAL_DIR)/$(1).log; exit 1; }; grep -h "^arrival:" $(ARRIVAL_DIR)/$(1).log
.PHONY: clock-arrival
clock-arrival: $(ARRIVAL_TOP_DIR)/final.v $(ARRIVAL_TOP_DIR)/final.spef \
  $(foreach corner,SS FF,$(BLOCK_VIEWS)/$(PARTITION)_$(corner).lib) checks/clock_arrival.tcl
	@mkdir -p $(ARRIVAL_DIR)
	@rm -f $(ARRIVAL_DIR)/*.txt
	@$(call arrival_run,SS)
	@$(call arrival_run,FF)
	@failed=0; for corner in SS FF; do \
	  release=$$(case $$corner in SS) echo $(ARRIVAL_RELEASE_SS);; FF) echo $(ARRIVAL_RELEASE_FF);; esac); \
	  value=$$(cat $(ARRIVAL_DIR)/$$corner.txt 2>/dev/null); \
	  if test -z "$$value"; then echo "arrival: FAIL, no $$corner figure"; failed=1; continue; fi; \
	  if awk -v a=$$value -v b=$$release -v t=$(ARRIVAL_TOLERANCE) 'BEGIN { d = a - b; exit !(d <= t && d >= -t) }'; then \
	    echo "arrival $$corner: pass, $$value ps against release 1.0's $$release ps (within $(ARRIVAL_TOLERANCE) ps)"; \
	  else echo "arrival $$corner: FAIL, $$value ps against release 1.0's $$release ps (over $(ARRIVAL_TOLERANCE) ps apart)"; failed=1; fi; \
	done; exit $$failed

# The partition of each grade against its releases, byte for byte: the base
# layout against release 1.0's (1.1's), and with its spare clusters against
# release 1.2's (runs/release_N.sha256 hold the checksums of the release
# builds). release-compare runs both grades.
.PHONY: release-compare release-compare-grade
PARTITION_12_SUMS := $(SPARE_DIR)/partition_release_1.2.sha256
release-compare-grade: $(SPARE_DIR)/start.checked $(SPARE_PART_DIR)/final.v $(SPARE_PART_DIR)/final.def
	@grep "  $(if $(GRADE_FOLDER),$(GRADE_FOLDER)/)eco1/$(PARTITION)/final\." runs/release_1.2.sha256 > $(PARTITION_12_SUMS)
	@test $$(wc -l < $(PARTITION_12_SUMS)) -eq 2 || { echo "partition: no two lines in runs/release_1.2.sha256"; exit 1; }
	@cat $(SPARE_DIR)/start.checked
	@cd $(RELEASE_BUILD) && sha256sum --check --strict $(CURDIR)/$(PARTITION_12_SUMS)
release-compare:
	@failed=0; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade release-compare-grade || failed=1; \
	done; exit $$failed

# Both levels' abstracts against the 1.0 GHz grade's, pin for pin and shape
# for shape, from the views of each grade. The 1.0 GHz grade's layouts are
# built first, since a checkout may hold only this grade's.
.PHONY: lef-compare
lef-compare: views checks/lef_compare.py
	@test "$(GRADE)" != 1000 || { echo "lef compare: the 1.0 GHz grade is the reference itself"; exit 1; }
	@$(MAKE) --no-print-directory GRADE=1000 BUILD=$(RELEASE_BUILD) $(PARTITION) final-$(TOP) $(RELEASE_BUILD)/$(TOP)/final.gds views > $(BUILD)/lef_compare_release_views.log 2>&1 \
	  || { tail -5 $(BUILD)/lef_compare_release_views.log; exit 1; }
	@$(PYTHON) checks/lef_compare.py \
	  $(foreach level,$(LEVELS),--pair $(level) $(RELEASE_BUILD)/views/$(level)/$(level).lef $(VIEWS_DIR)/$(level)/$(level).lef)

# Proof behind the functional mode's setup exception on the chain inputs:
# with scan_en held at 0, each level's final netlist equals a copy whose chain
# inputs on clk drive nothing, register by register, at every register and
# output. The same proof with scan_en free must find a difference.
PROOF_DIR = $(realpath $(BUILD))/scan_setup_proof
PROOF_WALL_S ?= 1800
SCAN_PROOF_BITS_$(PARTITION) := 0-11
SCAN_PROOF_BITS_$(TOP) := 9-20,22-33,35-46,48-59
SCAN_PROOF_SHARED_$(PARTITION) :=
SCAN_PROOF_SHARED_$(TOP) = $(realpath $(BLOCK_VIEWS)/$(PARTITION).v)
PROOF_DIR_$(PARTITION) ?= $(SPARE_PART_DIR)
PROOF_DIR_$(TOP) ?= $(TOP_DIR)
scan_proof_netlist = $(realpath $(PROOF_DIR_$(1)))/final.v
scan_proof_run = PROOF_DIR=$(PROOF_DIR)/$(1)_$(2) PROOF_TOP=$(1) PROOF_GOLDEN_FILES=$(PROOF_DIR)/$(1)_cut.v \
  PROOF_CANDIDATE=$(call scan_proof_netlist,$(1)) PROOF_SHARED_FILES="$(SCAN_PROOF_SHARED_$(1))" \
  PROOF_LIBS="$(CELL_LIBS_SS) $(call macro_libs,$(TOP)) $(call macro_libs,$(PARTITION))" \
  PROOF_CONSTANTS="$(if $(filter held,$(2)),scan_en: 0)" PROOF_WALL_S=$(PROOF_WALL_S) EQUIV=$(EQUIV) THREADS=$(THREADS) \
  $(TOOLS_DIR)/scan_setup_proof.sh > $(PROOF_DIR)/$(1)_$(2).log 2>&1
.PHONY: scan-setup-proof
scan-setup-proof: $(PROOF_DIR_$(PARTITION))/final.v $(PROOF_DIR_$(TOP))/final.v $(BLOCK_VIEWS)/$(PARTITION).v checks/scan_cut.py
	@mkdir -p $(PROOF_DIR)
	@failed=0; \
	for level in $(LEVELS); do \
	  case $$level in $(PARTITION)) bits="$(SCAN_PROOF_BITS_$(PARTITION))";; *) bits="$(SCAN_PROOF_BITS_$(TOP))";; esac; \
	  $(PYTHON) checks/scan_cut.py $$(case $$level in $(PARTITION)) echo $(call scan_proof_netlist,$(PARTITION));; *) echo $(call scan_proof_netlist,$(TOP));; esac) --module $$level --bits $$bits \
	    --out $(PROOF_DIR)/$${level}_cut.v || { failed=1; continue; }; \
	done; \
	test $$failed -eq 0 || exit 1; \
	status=0; $(call scan_proof_run,$(PARTITION),held) || status=$$?; \
	if test $$status -eq 0; then echo "scan setup proof $(PARTITION): pass, chain inputs 0-11 change nothing with scan_en at 0"; \
	else echo "scan setup proof $(PARTITION): FAIL, exit $$status (log $(PROOF_DIR)/$(PARTITION)_held.log)"; failed=1; fi; \
	status=0; $(call scan_proof_run,$(PARTITION),free) || status=$$?; \
	if test $$status -eq 1; then echo "scan setup proof $(PARTITION) with scan_en free: finds a difference, as it must"; \
	else echo "scan setup proof $(PARTITION) with scan_en free: FAIL, exit $$status where a difference must be found"; failed=1; fi; \
	status=0; $(call scan_proof_run,$(TOP),held) || status=$$?; \
	if test $$status -eq 0; then echo "scan setup proof $(TOP): pass, the partitions' chain inputs change nothing with scan_en at 0"; \
	else echo "scan setup proof $(TOP): FAIL, exit $$status (log $(PROOF_DIR)/$(TOP)_held.log)"; failed=1; fi; \
	status=0; $(call scan_proof_run,$(TOP),free) || status=$$?; \
	if test $$status -eq 1; then echo "scan setup proof $(TOP) with scan_en free: finds a difference, as it must"; \
	else echo "scan setup proof $(TOP) with scan_en free: FAIL, exit $$status where a difference must be found"; failed=1; fi; \
	exit $$failed

# The top's worst setup and hold ends as the flow's last timing and a sign-off
# run (CORR_SIGNOFF, its output folder) read them. CORR_DB and CORR_SPEF may
# name another layout; CORR_EXTRACT=1 extracts it again in the session.
CORR_SIGNOFF ?= $(BUILD)/signoff-top
CORR_DB ?= $(TOP_DIR)/final.odb
CORR_SPEF ?= $(TOP_DIR)/final.spef
CORR_DIR ?= $(BUILD)/correlation
CORR_NAME ?= final
.PHONY: timing-correlation
timing-correlation: flow/correlation_ends.tcl flow/correlation.py
	@mkdir -p $(CORR_DIR)
	@$(top_env) CORR_DB=$(CORR_DB) CORR_SPEF=$(CORR_SPEF) CORR_OUT=$(CORR_DIR)/$(CORR_NAME).tsv \
	  CORR_EXTRACT=$(CORR_EXTRACT) CORR_VIA_RESISTANCE=$(CORR_VIA_RESISTANCE) \
	  $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(CORR_DIR)/$(CORR_NAME).log \
	  flow/correlation_ends.tcl > /dev/null || { tail -5 $(CORR_DIR)/$(CORR_NAME).log; exit 1; }
	@grep -h "^correlation:" $(CORR_DIR)/$(CORR_NAME).log
	@$(PYTHON) flow/correlation.py --signoff $(CORR_SIGNOFF) --flow $(CORR_DIR)/$(CORR_NAME).tsv \
	  --title "$(CORR_TITLE)" --out $(CORR_DIR)/$(CORR_NAME).txt > /dev/null
	@tail -1 $(CORR_DIR)/$(CORR_NAME).txt
