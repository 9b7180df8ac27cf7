# ECO 1 (release 1.2) on each grade's released layouts. The released RTL,
# testbench and flow stay as they are; the ECO works in folders of its own.

ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCES ?= $(RELEASE_BUILD)/$(ECO_NAME)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PART_DIR := $(ECO_DIR)/$(PARTITION)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
# The 1.0 GHz grade's ECO reads constraints of its own: the chain inputs'
# proven setup exception and the partition budgets derived from its top
ECO_CONSTRAINTS ?= $(if $(GRADE_SUFFIX),$(CONSTRAINTS),constraints/eco1)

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
ECO_RELEASE_SUMS = runs/release_$(RELEASE_OF_GRADE_$(GRADE)).sha256
ECO_START_FILES := final.odb final.def final.v final.spef
.PHONY: eco-starts
eco-starts: $(ECO_PART_DIR)/start.odb $(ECO_TOP_DIR)/start.odb
# The released files are built where missing, and never remade for their
# dates alone. The compare runs every time, and its record changes only with
# the result.
ECO_RELEASE_FILES := $(PART_DIR)/final.v $(PART_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.def
$(ECO_DIR)/start.checked: $(ECO_RELEASE_SUMS) FORCE $(filter-out $(wildcard $(ECO_RELEASE_FILES)),$(ECO_RELEASE_FILES))
	@mkdir -p $(@D)
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(ECO_RELEASE_SUMS) > $(CURDIR)/$@.new \
	  || { cat $(CURDIR)/$@.new; rm -f $(CURDIR)/$@; echo "eco: the start is not the release"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "eco: starts equal $(ECO_RELEASE_SUMS)"
# The compare runs before anything that reads a start, but a start is copied
# only once: its content is the release's while the compare passes
$(ECO_DIR)/%/start.odb: | $(ECO_DIR)/start.checked
	@mkdir -p $(@D)
	@for file in $(ECO_START_FILES); do \
	  cmp -s $(BUILD)/$*/$$file $(@D)/start.$${file#final.} || cp $(BUILD)/$*/$$file $(@D)/start.$${file#final.}; \
	done

# ---------------------------------------------------------------------------
# Top: the patched RTL synthesized as the release's synthesis does it, then
# flattened, and its changed registers' cones planned as database edits
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.v))
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP)/synth.v
.PRECIOUS: $(ECO_SYNTH)
# The patched RTL's checksums, rewritten only when they change, so that a
# change of the testbench alone does not synthesize again
ECO_RTL_SUM := $(RELEASE_BUILD)/$(ECO_NAME)/rtl.sum
$(ECO_RTL_SUM): $(ECO_SOURCES)/applied
	@cd $(ECO_SOURCES) && sha256sum rtl/* > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SYNTH): $(ECO_RTL_SUM) $(ECO_CONSTRAINTS)/$(TOP).func.sdc $(TOOLS_DIR)/synth.tcl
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
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/plan.tcl $(ECO_TOP_DIR)/start.odb flow/$(TOP).eco1.tcl flow/eco1_edit.tcl flow/eco1_hold.tcl \
  $(TOP_BACKEND) $(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib $(ECO_BLOCK_VIEWS)/$(PARTITION)_FF.lib
	@echo "eco1 $(TOP)"
	@$(eco_top_env) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(ECO_TOP_DIR)/eco1.log \
	  flow/$(TOP).eco1.tcl > /dev/null || { tail -20 $(ECO_TOP_DIR)/eco1.log; exit 1; }
	@grep -h "^eco\|^eco1_routed:\|^final\|^hold cells:\|^extraction:" $(ECO_TOP_DIR)/eco1.log | grep -v "^eco: .* on \|ahead of" | tail -20
$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb ;

include flow/eco1_partition.mk

# The top's GDS with the partition's ECO layout, its nets rerouted beyond the
# ECO's own, and its picture with the spare clusters
ECO_NET_TARGET ?= 1.0
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_BLOCK_VIEWS)/$(PARTITION).gds flow/gds_merge.py
	@$(PYTHON) flow/gds_merge.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef \
	  --gds $(CELL_GDS) $(ECO_BLOCK_VIEWS)/$(PARTITION).gds --allow-empty 'fakeram.*'
.PHONY: eco1-nets-$(TOP) eco1-picture-$(TOP)
eco1-nets-$(TOP): $(ECO_TOP_DIR)/final.def flow/eco1_nets.py
	@$(PYTHON) flow/eco1_nets.py --start $(ECO_TOP_DIR)/start.def --final $< \
	  --changes $(ECO_TOP_DIR)/eco1_changes.txt --target $(ECO_NET_TARGET)
eco1-picture-$(TOP): $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/spare_map.tsv flow/picture.tcl
	@$(call pnr_env,$(TOP)) MACRO_LEFS="$(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef" \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=runs/$(TOP)$(GRADE_SUFFIX)_eco1.png PICTURE_WIDTH=360 \
	  PICTURE_NOTES="$$(awk -F '\t' 'NR > 1 { printf "%s %s + ", $$2, $$3 }' $(ECO_TOP_DIR)/spare_map.tsv)" \
	  openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(ECO_TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/picture.log; exit 1; }

# Spare cells of the top against the same bars
eco1-spares-$(TOP): $(ECO_TOP_DIR)/final.def checks/spare_cells.py
	@$(PYTHON) checks/spare_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  $(ECO_BLOCK_VIEWS)/$(PARTITION).lef --map $(ECO_TOP_DIR)/spare_map.tsv --share $(ECO_SPARE_SHARE) \
	  --reach $(ECO_SPARE_REACH) --dont-use $(foreach pattern,$(DONT_USE_PNR),'$(pattern)') \
	  --report $(ECO_TOP_DIR)/spare_check.txt

# ---------------------------------------------------------------------------
# The project's own checks on the ECO layouts: the released targets, with
# their inputs pointed at the ECO's folders
ECO_CHECK_VARS = CONSTRAINTS=$(ECO_CONSTRAINTS) CHECKS=$(ECO_DIR)/checks BLOCK_VIEWS=$(ECO_BLOCK_VIEWS) \
  FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/final.spef FLAT_DIR=$(ECO_TOP_DIR)/flat \
  FLAT_PARTITION_NETLIST=$(ECO_BLOCK_VIEWS)/$(PARTITION).v FLAT_PARTITION_SPEF=$(ECO_BLOCK_VIEWS)/$(PARTITION).spef \
  CHECK_TOP_DEF=$(ECO_TOP_DIR)/final.def CHECK_PARTITION_DEF=$(ECO_PART_DIR)/final.def \
  'power_file=$(ECO_DIR)/$$(1)/final.$$(2)' POWER_BLOCK_LIB=$(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib \
  ARRIVAL_TOP_DIR=$(ECO_TOP_DIR) ARRIVAL_DIR=$(ECO_DIR)/arrival \
  BUDGETS_TOP_DIR=$(ECO_TOP_DIR) BUDGETS_DIR=$(ECO_DIR)/budgets \
  PROOF_DIR_$(PARTITION)=$(ECO_PART_DIR) PROOF_DIR_$(TOP)=$(ECO_TOP_DIR) \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_TOP_DIR=$(ECO_TOP_DIR) VIEWS_PARTITION_DIR=$(ECO_PART_DIR) \
  SCAN_BLOCKS_$(TOP)=$(ECO_PART_DIR)/final.v XCHECK_FILES=$(ECO_SOURCES)/reset_xcheck.f
eco_check = $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(1)

# The reset check's file list, for the patched RTL
$(ECO_SOURCES)/reset_xcheck.f: $(ECO_SOURCES)/applied
	@sed -e 's#^-Irtl#-I$(ECO_SOURCES)/rtl#' -e 's#^-y rtl#-y $(ECO_SOURCES)/rtl#' -e 's#^tb/#$(ECO_SOURCES)/tb/#' \
	  $(ECO_SOURCES)/tb/reset_xcheck.f > $@

ECO_OWN_CHECKS := flat-timing check-levels scan-shift power reset-xcheck floorplan-checks spares clock-arrival \
  lef-compare views-check partition-budgets scan-setup-proof
.PHONY: eco1-checks $(addprefix eco1-check-,$(ECO_OWN_CHECKS))
eco1-check-flat-timing eco1-check-check-levels eco1-check-power eco1-check-clock-arrival \
eco1-check-partition-budgets eco1-check-scan-setup-proof: eco1-check-%:
	@$(call eco_check,$*)
eco1-check-reset-xcheck: $(ECO_SOURCES)/reset_xcheck.f
	@$(call eco_check,reset-xcheck)
eco1-check-scan-shift:
	@$(call eco_check,scan-shift-$(PARTITION) SCAN_NETLIST=$(ECO_PART_DIR)/final.v)
	@$(call eco_check,scan-shift-$(TOP) SCAN_NETLIST=$(ECO_TOP_DIR)/final.v)
# The floorplan check runs straight on the ECO databases: its make target
# would first bring the released layouts up to date with the ECO's constraints
eco1-check-floorplan-checks:
	@status=0; for level in $(LEVELS); do \
	  case $$level in $(PARTITION)) db=$(ECO_PART_DIR)/final.odb;; *) db=$(ECO_TOP_DIR)/final.odb;; esac; \
	  LEVEL=$$level BUILD_DIR=$(ECO_DIR)/$$level NETLIST=$(BUILD)/synth/$$level/synth.v TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$(case $$level in $(PARTITION)) echo $(call macro_lefs,$(PARTITION));; \
	    *) echo $(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef;; esac)" \
	  CELL_LIBS="$(CELL_LIBS_SS)" MACRO_LIBS="$$(case $$level in $(PARTITION)) echo $(call macro_libs,$(PARTITION));; \
	    *) echo $(call macro_libs,$(TOP));; esac)" DONT_USE="$(DONT_USE_PNR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  CONSTRAINTS_DIR=$(ECO_CONSTRAINTS) GRADE=$(GRADE) CHECK_DB=$$db \
	  $(PNR_RUN) -log $(ECO_DIR)/$$level/check.log flow/check_floorplan.tcl > /dev/null || status=1; \
	  grep -h "^check" $(ECO_DIR)/$$level/check.log; \
	done; exit $$status
eco1-check-spares: eco1-spares-$(PARTITION) eco1-spares-$(TOP)
eco1-check-views-check:
	@$(call eco_check,views-check)
# Release 1.0's views are built first, as lef-compare builds them, since a
# checkout may hold only the starts' layouts
eco1-check-lef-compare:
	@$(call eco_check,views)
	@$(MAKE) --no-print-directory GRADE=1000 BUILD=$(RELEASE_BUILD) $(PARTITION) final-$(TOP) $(RELEASE_BUILD)/$(TOP)/final.gds views \
	  > $(ECO_DIR)/lef_compare_release_views.log 2>&1 || { tail -5 $(ECO_DIR)/lef_compare_release_views.log; exit 1; }
	@$(PYTHON) checks/lef_compare.py \
	  $(foreach level,$(LEVELS),--pair $(level) $(RELEASE_BUILD)/views/$(level)/$(level).lef $(ECO_DIR)/views/$(level)/$(level).lef)

eco1-checks:
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory eco1-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "eco1 checks: $$failed failed"; test $$failed -eq 0

# The start cells that the top's ECO removed, into its configuration's
# frozen exceptions
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO_TOP_DIR)/final.odb flow/eco1_frozen.py
	@$(PYTHON) flow/eco1_frozen.py --changes $(ECO_TOP_DIR)/eco1_changes.txt --config signoff/$(TOP)$(GRADE_SUFFIX)_eco1.toml

# ---------------------------------------------------------------------------
# Sign-off of the ECO: the partition's run first, whose report and views the
# top's configuration reads, then the top's, then the own checks. Every step
# runs; the target fails if any of them failed.
eco_config = signoff/$(1)$(GRADE_SUFFIX)_eco1.toml
.PHONY: eco1-signoff eco1-signoff-$(PARTITION) eco1-signoff-$(TOP)
eco1-signoff-$(PARTITION): $(ECO_PART_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/signoff-part
	@signoff run $(call eco_config,$(PARTITION)) -j 6 $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff-part > $(ECO_DIR)/signoff-part.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^SIGNOFF" $(ECO_DIR)/signoff-part.log; exit $$status
eco1-signoff-$(TOP): $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/signoff-top
	@signoff run $(call eco_config,$(TOP)) -j 6 $(SIGNOFF_ARGS) --out $(ECO_DIR)/signoff-top > $(ECO_DIR)/signoff-top.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^ERROR\|^SIGNOFF" $(ECO_DIR)/signoff-top.log; exit $$status
eco1-signoff: $(ECO_PART_VIEWS) $(ECO_TOP_DIR)/final.gds
	@failed=0; \
	for step in eco1-signoff-$(PARTITION) eco1-signoff-$(TOP) eco1-checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "eco1 signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The integration notes' spare map, from both grades' ECO layouts
.PHONY: eco1-spare-table
eco1-spare-table: flow/eco1_spare_table.py
	@$(PYTHON) flow/eco1_spare_table.py --out doc/integration_spares.rst \
	  --map "Partition, 1.0 GHz grade" $(RELEASE_BUILD)/eco1/$(PARTITION)/spare_map.tsv \
	  --map "Top level, 1.0 GHz grade" $(RELEASE_BUILD)/eco1/$(TOP)/spare_map.tsv \
	  --map "Partition, 1.1 GHz grade" $(RELEASE_BUILD)/grade1100/eco1/$(PARTITION)/spare_map.tsv \
	  --map "Top level, 1.1 GHz grade" $(RELEASE_BUILD)/grade1100/eco1/$(TOP)/spare_map.tsv
