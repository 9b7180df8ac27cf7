# ECO 1 (release 1.2) on each grade's released layouts. The released RTL,
# testbench and flow stay as they are; the ECO works in folders of its own.

ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCES ?= $(RELEASE_BUILD)/$(ECO_NAME)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PART_DIR := $(ECO_DIR)/$(PARTITION)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_CONSTRAINTS ?= $(CONSTRAINTS)

# Patched copies of the RTL and the testbench
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied
$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCES) && find rtl tb -type f | sort | xargs sha256sum > applied
	@echo "eco: sources patched in $(ECO_SOURCES)"

# Starts: each level's released final database, read untouched into the
# ECO's folder once its netlist and DEF equal the release's checksums
ECO_RELEASE_SUMS := runs/release_$(RELEASE_OF_GRADE_$(GRADE)).sha256
ECO_START_FILES := final.odb final.def final.v final.spef
.PHONY: eco-starts
eco-starts: $(ECO_PART_DIR)/start.odb $(ECO_TOP_DIR)/start.odb
$(ECO_DIR)/start.checked: $(PART_DIR)/final.v $(PART_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.def $(ECO_RELEASE_SUMS)
	@mkdir -p $(@D)
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(ECO_RELEASE_SUMS) > $(CURDIR)/$@.new \
	  || { cat $(CURDIR)/$@.new; echo "eco: the start is not the release"; exit 1; }
	@mv $@.new $@
	@echo "eco: starts equal $(ECO_RELEASE_SUMS)"
$(ECO_DIR)/%/start.odb: $(ECO_DIR)/start.checked
	@mkdir -p $(@D)
	@for file in $(ECO_START_FILES); do cp $(BUILD)/$*/$$file $(@D)/start.$${file#final.}; done

# ---------------------------------------------------------------------------
# Top: the patched RTL synthesized as the release's synthesis does it, then
# flattened, and its changed registers' cones planned as database edits
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.v))
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP)/synth.v
.PRECIOUS: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_SOURCES)/applied $(ECO_CONSTRAINTS)/$(TOP).func.sdc $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis $(TOP), patched for $(ECO_NAME)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP))" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(TOP))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDES="$(ECO_SOURCES)/rtl" SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_FILES="$(ECO_RTL_FILES)" \
	SYNTH_SDC=$(ECO_CONSTRAINTS)/$(TOP).func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --top $(TOP) > $(@D)/counts.txt
	@tail -2 $(@D)/counts.txt

ECO_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP)) $(BLOCK_LEFS_$(TOP))
$(ECO_TOP_DIR)/patched_flat.v: $(ECO_SYNTH) flow/eco1_flatten.tcl
	@mkdir -p $(@D)
	@$(call pnr_env,$(TOP)) NETLIST=$< FLAT_NETLIST=$@ $(PNR_RUN) -log $(@D)/flatten.log flow/eco1_flatten.tcl > /dev/null \
	  || { tail -20 $(@D)/flatten.log; exit 1; }

$(ECO_TOP_DIR)/plan.tcl: $(ECO_TOP_DIR)/patched_flat.v $(ECO_TOP_DIR)/start.odb flow/eco1_plan.py checks/netlist.py
	@$(PYTHON) flow/eco1_plan.py --start $(ECO_TOP_DIR)/start.v --patched $< --top $(TOP) \
	  --lef $(ECO_LEFS) --prefix $(ECO_NAME) --tcl $@.new --report $(ECO_TOP_DIR)/plan.txt
	@mv $@.new $@

# The top's ECO stage on the start, with the partition's ECO views
ECO_BLOCK_VIEWS ?= $(ECO_PART_DIR)/views
ECO_SPARES ?= 1
eco_top_env = $(top_env) BUILD_DIR=$(ECO_TOP_DIR) CONSTRAINTS_DIR=$(ECO_CONSTRAINTS) ECO_PLAN=$(ECO_TOP_DIR)/plan.tcl \
  ECO_SPARES=$(ECO_SPARES) BLOCK_LIB_SLOW=$(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib BLOCK_LIB_FAST=$(ECO_BLOCK_VIEWS)/$(PARTITION)_FF.lib \
  MACRO_LEFS="$(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef"
.PHONY: eco1-$(TOP)
eco1-$(TOP): $(ECO_TOP_DIR)/final.odb
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/plan.tcl $(ECO_TOP_DIR)/start.odb flow/$(TOP).eco1.tcl flow/eco1_edit.tcl \
  $(TOP_BACKEND) $(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib $(ECO_BLOCK_VIEWS)/$(PARTITION)_FF.lib
	@echo "eco1 $(TOP)"
	@$(eco_top_env) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(ECO_TOP_DIR)/eco1.log \
	  flow/$(TOP).eco1.tcl > /dev/null || { tail -20 $(ECO_TOP_DIR)/eco1.log; exit 1; }
	@grep -h "^eco\|^eco1_routed:\|^final\|^hold cells:\|^extraction:" $(ECO_TOP_DIR)/eco1.log | grep -v "^eco: .* on \|ahead of" | tail -20
$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb ;

