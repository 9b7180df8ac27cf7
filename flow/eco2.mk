# ECO 2 (release 1.3): a change of the metal layers alone on each grade's
# release 1.2 top. The partitions stay as release 1.2 left them, and release
# 1.2's files (ECO 1's patches, scripts and constraints) are read, never
# written.

ECO2_NAME := eco2
ECO2_DIR := $(BUILD)/$(ECO2_NAME)
ECO2_SOURCES ?= $(RELEASE_BUILD)/$(ECO2_NAME)/src
ECO2_PATCHES := eco/rtl_eco2.patch $(wildcard eco/tb_eco2.patch)
ECO2_TOP_DIR := $(ECO2_DIR)/$(TOP)

# Release 1.2's final netlists and DEFs of this grade, byte for byte
RELEASE_12_SUMS := runs/release_1.2.sha256
RELEASE_12_PREFIX := $(if $(GRADE_FOLDER),$(GRADE_FOLDER)/)$(ECO_NAME)/
# Files are built where missing, and never remade for their dates alone
RELEASE_12_FILES := $(ECO_PART_DIR)/final.v $(ECO_PART_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.def
.PHONY: release-compare-1.2
release-compare-1.2: $(filter-out $(wildcard $(RELEASE_12_FILES)),$(RELEASE_12_FILES))
	@mkdir -p $(ECO2_DIR)
	@grep "  $(RELEASE_12_PREFIX)" $(RELEASE_12_SUMS) > $(ECO2_DIR)/release_1.2.sha256
	@test $$(wc -l < $(ECO2_DIR)/release_1.2.sha256) -eq 4 || { echo "release 1.2: no four lines for $(RELEASE_12_PREFIX)"; exit 1; }
	@cd $(RELEASE_BUILD) && sha256sum --check --strict $(CURDIR)/$(ECO2_DIR)/release_1.2.sha256

# Patched copies of the RTL and the testbench: release 1.2's patches, then
# this change's
.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)/applied
$(ECO2_SOURCES)/applied: $(ECO_PATCHES) $(ECO2_PATCHES) $(RTL_FILES) $(wildcard tb/*)
	@rm -rf $(ECO2_SOURCES)
	@mkdir -p $(ECO2_SOURCES)
	@cp -r rtl tb $(ECO2_SOURCES)/
	@for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SOURCES) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO2_SOURCES) && find rtl tb -type f | sort | xargs sha256sum > applied
	@echo "eco2: sources patched in $(ECO2_SOURCES)"

# ---------------------------------------------------------------------------
# Start: release 1.2's final top, read into ECO 2's folder once this grade's
# release 1.2 files equal their checksums. The partition is release 1.2's.
ECO2_START_FILES := final.odb final.def final.v final.spef
$(ECO2_DIR)/start.checked: release-compare-1.2
	@mkdir -p $(@D)
	@cp $(ECO2_DIR)/release_1.2.sha256 $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_TOP_DIR)/start.odb: | $(ECO2_DIR)/start.checked
	@mkdir -p $(@D)
	@for file in $(ECO2_START_FILES); do \
	  cmp -s $(ECO_TOP_DIR)/$$file $(@D)/start.$${file#final.} || cp $(ECO_TOP_DIR)/$$file $(@D)/start.$${file#final.}; \
	done

# Layers that the change may use, decided from where the spare pins, ties
# and joined nets lie. Pins are on M1 and reached by V1. On the 1.0 GHz grade
# every joined net runs within M2 to M4. On the 1.1 GHz grade the descriptor
# check's present tap (net19920) runs on M5, and the router draws a changed
# net anew, so that grade's change takes V1 to M5.
ECO2_LAYERS_1000 := M2-M4
ECO2_LAYERS_1100 := M2-M5
ECO2_LAYERS := $(ECO2_LAYERS_$(GRADE))
ECO2_ALLOWED_1000 := V1 M2 V2 M3 V3 M4
ECO2_ALLOWED_1100 := V1 M2 V2 M3 V3 M4 V4 M5
ECO2_PLAN ?= flow/eco2_plan_$(GRADE).tcl
ECO2_DESC_TAP_1100 := port
eco2_top_env = $(top_env) CONSTRAINTS_DIR=$(ECO_CONSTRAINTS) ECO2_PLAN=$(ECO2_PLAN) ECO2_LAYERS=$(ECO2_LAYERS) \
  BLOCK_LIB_SLOW=$(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib BLOCK_LIB_FAST=$(ECO_BLOCK_VIEWS)/$(PARTITION)_FF.lib \
  MACRO_LEFS="$(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef"
ECO2_SCRIPTS := flow/$(TOP).eco2.tcl flow/$(TOP).eco2_final.tcl flow/eco2_route.tcl flow/eco2_edit.tcl flow/eco1_edit.tcl \
  flow/eco2_scratch.py

# One ECO run in a folder that holds the start: the edits, the changed nets
# routed alone in a scratch session, their wires spliced into the edited
# DEF, and the final database with its extraction and timing
define eco2_run
	@$(eco2_top_env) BUILD_DIR=$(1) ECO2_DESC_TAP=$(2) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit \
	  -log $(1)/eco2.log flow/$(TOP).eco2.tcl > /dev/null || { tail -20 $(1)/eco2.log; exit 1; }
	@grep -h "^eco2" $(1)/eco2.log
	@$(PYTHON) flow/eco2_scratch.py hold --edited $(1)/edited.def --changes $(1)/eco2_changes.txt --tech $(TECH_LEF) \
	  --out $(1)/scratch.def
	@$(eco2_top_env) BUILD_DIR=$(1) ECO2_SCRATCH_DEF=$(1)/scratch.def ECO2_ROUTED_DEF=$(1)/scratch_routed.def \
	  $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit -log $(1)/eco2_route.log flow/eco2_route.tcl > /dev/null \
	  || { tail -20 $(1)/eco2_route.log; exit 1; }
	@grep -h "^eco2 route" $(1)/eco2_route.log
	@$(PYTHON) flow/eco2_scratch.py splice --edited $(1)/edited.def --routed $(1)/scratch_routed.def --out $(1)/spliced.def
	@$(eco2_top_env) BUILD_DIR=$(1) $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit \
	  -log $(1)/eco2_final.log flow/$(TOP).eco2_final.tcl > /dev/null || { tail -20 $(1)/eco2_final.log; exit 1; }
	@grep -h "^eco2\|^final" $(1)/eco2_final.log
endef

.PHONY: eco2-$(TOP)
eco2-$(TOP): $(ECO2_TOP_DIR)/final.odb
$(ECO2_TOP_DIR)/final.odb: $(ECO2_TOP_DIR)/start.odb $(ECO2_PLAN) $(ECO2_SCRIPTS) $(TOP_BACKEND) \
  | $(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib $(ECO_BLOCK_VIEWS)/$(PARTITION)_FF.lib
	@echo "eco2 $(TOP)"
	$(call eco2_run,$(ECO2_TOP_DIR),$(ECO2_DESC_TAP_$(GRADE)))
$(ECO2_TOP_DIR)/final.def $(ECO2_TOP_DIR)/final.v $(ECO2_TOP_DIR)/final.spef: $(ECO2_TOP_DIR)/final.odb ;

# Candidate taps of the descriptor check on desc_valid's hold chain, each the
# whole ECO in a folder of its own, timed as the ECO times itself
ECO2_TAPS := none hold_cell port port_edge port2
.PHONY: eco2-candidates $(addprefix eco2-candidate-,$(ECO2_TAPS))
$(addprefix eco2-candidate-,$(ECO2_TAPS)): eco2-candidate-%: | $(ECO2_TOP_DIR)/start.odb
	@mkdir -p $(ECO2_DIR)/candidate_$*
	@for file in $(ECO2_START_FILES); do cp $(ECO2_TOP_DIR)/start.$${file#final.} $(ECO2_DIR)/candidate_$*/; done
	$(call eco2_run,$(ECO2_DIR)/candidate_$*,$*)
eco2-candidates: $(addprefix eco2-candidate-,$(ECO2_TAPS))

# ---------------------------------------------------------------------------
# The patched RTL synthesized as the release's synthesis does it, for the
# equivalence of the ECO's netlist
ECO2_RTL_FILES = $(sort $(wildcard $(ECO2_SOURCES)/rtl/*.v))
ECO2_SYNTH := $(ECO2_DIR)/synth/$(TOP)/synth.v
ECO2_RTL_SUM := $(RELEASE_BUILD)/$(ECO2_NAME)/rtl.sum
.PRECIOUS: $(ECO2_SYNTH)
$(ECO2_RTL_SUM): $(ECO2_SOURCES)/applied
	@cd $(ECO2_SOURCES) && sha256sum rtl/* > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_SYNTH): $(ECO2_RTL_SUM) $(ECO_CONSTRAINTS)/$(TOP).func.sdc $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis $(TOP), patched for $(ECO2_NAME)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP))" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(TOP))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_INCLUDES="$(ECO2_SOURCES)/rtl" SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_FILES="$(ECO2_RTL_FILES)" \
	SYNTH_SDC=$(ECO_CONSTRAINTS)/$(TOP).func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(PYTHON) flow/cell_counts.py $@ --top $(TOP) > $(@D)/counts.txt
	@tail -2 $(@D)/counts.txt

# The top's GDS with the partition's release 1.2 layout, and its picture
# with the used spares
$(ECO2_TOP_DIR)/final.gds: $(ECO2_TOP_DIR)/final.def flow/gds_merge.py | $(ECO_BLOCK_VIEWS)/$(PARTITION).gds
	@$(PYTHON) flow/gds_merge.py --def $< --out $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef \
	  --gds $(CELL_GDS) $(ECO_BLOCK_VIEWS)/$(PARTITION).gds --allow-empty 'fakeram.*'
.PHONY: eco2-picture eco2-nets eco2-spares
eco2-picture: $(ECO2_TOP_DIR)/final.def flow/picture.tcl
	@$(call pnr_env,$(TOP)) MACRO_LEFS="$(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef" \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=runs/$(TOP)$(GRADE_SUFFIX)_eco2.png PICTURE_WIDTH=360 \
	  PICTURE_NOTES="$$(awk '/^used / { printf "%s %s {+} %.1f %.1f {%s} ", $$(NF - 1), $$NF, \
	    $$(NF - 1) + 4 + length($$2) * 1.9, $$NF + 8, $$2 }' $(ECO2_TOP_DIR)/eco2_changes.txt)" \
	  openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(ECO2_TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_TOP_DIR)/picture.log; exit 1; }

# Nets whose wires differ from the start's beyond those that the ECO changed,
# and the layers whose wires or vias changed
ECO2_NET_TARGET ?= 0.1
eco2-nets: $(ECO2_TOP_DIR)/final.def flow/eco2_nets.py
	@$(PYTHON) flow/eco2_nets.py --start $(ECO2_TOP_DIR)/start.def --final $< \
	  --changes $(ECO2_TOP_DIR)/eco2_changes.txt --target $(ECO2_NET_TARGET) --allowed $(ECO2_ALLOWED_$(GRADE))

# Spares of the top, the used ones read from the ECO's changes
eco2-spares: $(ECO2_TOP_DIR)/final.def checks/spare_cells.py
	@$(PYTHON) checks/spare_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  $(ECO_BLOCK_VIEWS)/$(PARTITION).lef --map $(ECO_TOP_DIR)/spare_map.tsv --share $(ECO_SPARE_SHARE) \
	  --reach $(ECO_SPARE_REACH) --dont-use $(foreach pattern,$(DONT_USE_PNR),'$(pattern)') \
	  --used $(ECO2_TOP_DIR)/eco2_changes.txt --report $(ECO2_TOP_DIR)/spare_check.txt

# ---------------------------------------------------------------------------
# The project's own checks on the ECO 2 top, with release 1.2's partition
ECO2_CHECK_VARS = CONSTRAINTS=$(ECO_CONSTRAINTS) CHECKS=$(ECO2_DIR)/checks BLOCK_VIEWS=$(ECO_BLOCK_VIEWS) \
  FLAT_TOP_NETLIST=$(ECO2_TOP_DIR)/final.v FLAT_TOP_SPEF=$(ECO2_TOP_DIR)/final.spef FLAT_DIR=$(ECO2_TOP_DIR)/flat \
  FLAT_PARTITION_NETLIST=$(ECO_BLOCK_VIEWS)/$(PARTITION).v FLAT_PARTITION_SPEF=$(ECO_BLOCK_VIEWS)/$(PARTITION).spef \
  CHECK_TOP_DEF=$(ECO2_TOP_DIR)/final.def CHECK_PARTITION_DEF=$(ECO_PART_DIR)/final.def \
  'power_file=$$(if $$(filter $(TOP),$$(1)),$(ECO2_DIR),$(ECO_DIR))/$$(1)/final.$$(2)' POWER_BLOCK_LIB=$(ECO_BLOCK_VIEWS)/$(PARTITION)_SS.lib \
  ARRIVAL_TOP_DIR=$(ECO2_TOP_DIR) ARRIVAL_DIR=$(ECO2_DIR)/arrival \
  BUDGETS_TOP_DIR=$(ECO2_TOP_DIR) BUDGETS_DIR=$(ECO2_DIR)/budgets \
  PROOF_DIR_$(PARTITION)=$(ECO_PART_DIR) PROOF_DIR_$(TOP)=$(ECO2_TOP_DIR) \
  VIEWS_DIR=$(ECO2_DIR)/views VIEWS_TOP_DIR=$(ECO2_TOP_DIR) VIEWS_PARTITION_DIR=$(ECO_PART_DIR) \
  SCAN_BLOCKS_$(TOP)=$(ECO_PART_DIR)/final.v XCHECK_FILES=$(ECO2_SOURCES)/reset_xcheck.f
eco2_check = $(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $(1)

$(ECO2_SOURCES)/reset_xcheck.f: $(ECO2_SOURCES)/applied
	@sed -e 's#^-Irtl#-I$(ECO2_SOURCES)/rtl#' -e 's#^-y rtl#-y $(ECO2_SOURCES)/rtl#' -e 's#^tb/#$(ECO2_SOURCES)/tb/#' \
	  $(ECO2_SOURCES)/tb/reset_xcheck.f > $@

ECO2_OWN_CHECKS := flat-timing check-levels scan-shift power reset-xcheck floorplan-checks spares clock-arrival \
  lef-compare views-check partition-budgets scan-setup-proof nets park-check
.PHONY: eco2-checks $(addprefix eco2-check-,$(ECO2_OWN_CHECKS))
eco2-check-flat-timing eco2-check-check-levels eco2-check-power eco2-check-clock-arrival \
eco2-check-partition-budgets eco2-check-scan-setup-proof: eco2-check-%:
	@$(call eco2_check,$*)
eco2-check-reset-xcheck: $(ECO2_SOURCES)/reset_xcheck.f
	@$(call eco2_check,reset-xcheck)
eco2-check-scan-shift:
	@$(call eco2_check,scan-shift-$(PARTITION) SCAN_NETLIST=$(ECO_PART_DIR)/final.v)
	@$(call eco2_check,scan-shift-$(TOP) SCAN_NETLIST=$(ECO2_TOP_DIR)/final.v)
eco2-check-floorplan-checks:
	@status=0; for level in $(LEVELS); do \
	  case $$level in $(PARTITION)) db=$(ECO_PART_DIR)/final.odb; dir=$(ECO2_DIR)/$(PARTITION);; *) db=$(ECO2_TOP_DIR)/final.odb; dir=$(ECO2_TOP_DIR);; esac; \
	  mkdir -p $$dir; \
	  LEVEL=$$level BUILD_DIR=$$dir NETLIST=$(BUILD)/synth/$$level/synth.v TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$(case $$level in $(PARTITION)) echo $(call macro_lefs,$(PARTITION));; \
	    *) echo $(call macro_lefs,$(TOP)) $(ECO_BLOCK_VIEWS)/$(PARTITION).lef;; esac)" \
	  CELL_LIBS="$(CELL_LIBS_SS)" MACRO_LIBS="$$(case $$level in $(PARTITION)) echo $(call macro_libs,$(PARTITION));; \
	    *) echo $(call macro_libs,$(TOP));; esac)" DONT_USE="$(DONT_USE_PNR)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  CONSTRAINTS_DIR=$(ECO_CONSTRAINTS) GRADE=$(GRADE) CHECK_DB=$$db \
	  $(PNR_RUN) -log $$dir/check.log flow/check_floorplan.tcl > /dev/null || status=1; \
	  grep -h "^check" $$dir/check.log; \
	done; exit $$status
eco2-check-spares: eco1-spares-$(PARTITION) eco2-spares eco2-spares-unlisted
eco2-check-nets: eco2-nets
eco2-check-park-check: eco2-park-check eco2-park-mutant
eco2-check-views-check:
	@$(call eco2_check,views-check)
eco2-check-lef-compare:
	@$(call eco2_check,views)
	@$(MAKE) --no-print-directory GRADE=1000 BUILD=$(RELEASE_BUILD) $(PARTITION) final-$(TOP) $(RELEASE_BUILD)/$(TOP)/final.gds views \
	  > $(ECO2_DIR)/lef_compare_release_views.log 2>&1 || { tail -5 $(ECO2_DIR)/lef_compare_release_views.log; exit 1; }
	@$(PYTHON) checks/lef_compare.py \
	  $(foreach level,$(LEVELS),--pair $(level) $(RELEASE_BUILD)/views/$(level)/$(level).lef $(ECO2_DIR)/views/$(level)/$(level).lef)

eco2-checks:
	@failed=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory eco2-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "eco2 checks: $$failed failed"; test $$failed -eq 0

# Views of both levels for hand-off: release 1.2's partition, ECO 2's top
.PHONY: eco2-views eco2-views-check
eco2-views:
	@$(call eco2_check,views)
eco2-views-check:
	@$(call eco2_check,views-check)

# ---------------------------------------------------------------------------
# Sign-off: release 1.2's partition run, whose report and views the top's
# configuration reads, then the ECO 2 top's, then the own checks
.PHONY: eco2-signoff eco2-signoff-$(TOP)
eco2-signoff-$(TOP): $(ECO2_TOP_DIR)/final.gds $(ECO2_SYNTH)
	@mkdir -p $(ECO2_DIR)/signoff-top
	@signoff run signoff/$(TOP)$(GRADE_SUFFIX)_eco2.toml -j 6 $(SIGNOFF_ARGS) --out $(ECO2_DIR)/signoff-top > $(ECO2_DIR)/signoff-top.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|^ERROR\|^SIGNOFF" $(ECO2_DIR)/signoff-top.log; exit $$status
eco2-signoff: $(ECO2_TOP_DIR)/final.gds $(ECO2_SYNTH) | $(ECO_PART_VIEWS)
	@failed=0; \
	for step in eco1-signoff-$(PARTITION) eco2-signoff-$(TOP) eco2-checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "eco2 signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The named ends and paths of the record, on the start and on the ECO's top
.PHONY: eco2-paths
eco2-paths: $(ECO2_TOP_DIR)/final.odb flow/eco2_report.tcl
	@for stage in start final; do \
	  $(eco2_top_env) BUILD_DIR=$(ECO2_TOP_DIR) ECO2_DB=$(ECO2_TOP_DIR)/$$stage.odb ECO2_SPEF=$(ECO2_TOP_DIR)/$$stage.spef \
	    ECO2_NAME=$$stage ECO2_REPORT=$(ECO2_TOP_DIR)/$${stage}_paths.rpt $(PNR) -no_splash -no_init -threads $(TOP_THREADS) -exit \
	    -log $(ECO2_TOP_DIR)/$${stage}_paths.log flow/eco2_report.tcl > /dev/null || { tail -5 $(ECO2_TOP_DIR)/$${stage}_paths.log; exit 1; }; \
	  grep -h "^$$stage" $(ECO2_TOP_DIR)/$${stage}_paths.log; \
	done

# The integration notes' page of used spares, from both grades' ECO 2 tops
.PHONY: eco2-spare-table
eco2-spare-table: flow/eco2_spare_table.py
	@$(PYTHON) flow/eco2_spare_table.py --out doc/integration_spares_eco2.rst \
	  --grade "1.0 GHz grade" $(RELEASE_BUILD)/eco2/$(TOP)/eco2_changes.txt $(RELEASE_BUILD)/eco2/$(TOP)/spare_check.txt \
	  --grade "1.1 GHz grade" $(RELEASE_BUILD)/grade1100/eco2/$(TOP)/eco2_changes.txt $(RELEASE_BUILD)/grade1100/eco2/$(TOP)/spare_check.txt

# The spare check must fail on the ECO's layout when a used spare is missing
# from the list of changes
.PHONY: eco2-spares-unlisted
eco2-spares-unlisted: $(ECO2_TOP_DIR)/final.def checks/spare_cells.py
	@awk '/^used / && !dropped { dropped = 1; print "spare check, unlisted: " $$2 > "/dev/stderr"; next } { print }' \
	  $(ECO2_TOP_DIR)/eco2_changes.txt > $(ECO2_TOP_DIR)/eco2_changes_unlisted.txt
	@if $(PYTHON) checks/spare_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP)) \
	  $(ECO_BLOCK_VIEWS)/$(PARTITION).lef --map $(ECO_TOP_DIR)/spare_map.tsv --share $(ECO_SPARE_SHARE) \
	  --reach $(ECO_SPARE_REACH) --dont-use $(foreach pattern,$(DONT_USE_PNR),'$(pattern)') \
	  --used $(ECO2_TOP_DIR)/eco2_changes_unlisted.txt > $(ECO2_TOP_DIR)/spare_check_unlisted.log 2>&1; then \
	  echo "spare check, unlisted: FAIL, the check passed with a used spare missing from the list"; exit 1; \
	else grep -h "FAIL" $(ECO2_TOP_DIR)/spare_check_unlisted.log | head -3; echo "spare check, unlisted: fails as it must"; fi

# Both grades' ECO 2 top configurations, from their ECO 1 configurations and
# the layers that each grade's change may use
.PHONY: eco2-configs
eco2-configs: flow/eco2_config.py signoff/$(TOP)_eco1.toml signoff/$(TOP)_1100_eco1.toml
	@$(PYTHON) flow/eco2_config.py --eco1 signoff/$(TOP)_eco1.toml --out signoff/$(TOP)_eco2.toml --build build \
	  --design designs/$(TOP)_eco2.json --grade "1.0 GHz grade" --layers "V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9" \
	  --allowed "V1 to M4 and the M1 pads of V1 vias"
	@$(PYTHON) flow/eco2_config.py --eco1 signoff/$(TOP)_1100_eco1.toml --out signoff/$(TOP)_1100_eco2.toml --build build/grade1100 \
	  --design designs/$(TOP)_1100_eco2.json --grade "1.1 GHz grade" --layers "V5 M6 V6 M7 V7 M8 V8 M9 V9" \
	  --allowed "V1 to M5 and the M1 pads of V1 vias"

# The bench's parking check, which watches the partitions' clock pins and is
# therefore built only from the simulator's file list (sign-off's bench may
# not reach inside the design): the runs that hold it, at the grade's period
ECO2_PARK_RUNS := ring reset_ring reset_both
ECO2_PARK_DIR := $(ECO2_DIR)/park
.PHONY: eco2-park-check
eco2-park-check: $(ECO2_SOURCES)/applied
	@mkdir -p $(ECO2_PARK_DIR)
	@ln -sfn $(CURDIR)/models $(ECO2_SOURCES)/models
	@failed=0; for run in $(ECO2_PARK_RUNS); do \
	  log=$(CURDIR)/$(ECO2_PARK_DIR)/$$run.log; \
	  ( cd $(ECO2_SOURCES) && $(subst {files},tb/duranta_tle_tb.f,$(subst {top},duranta_tle_tb,$(SIM_FOUR_STATE))) \
	    +test=$$run +period_ns=$(PERIOD_NS) ) > $$log 2>&1; \
	  checked=$$(grep -h "INFO parking checked" $$log); \
	  if grep -q "^BENCH PASS" $$log && test -n "$$checked"; then echo "parking $$run: pass, $${checked#INFO }"; \
	  else echo "parking $$run: FAIL ($$(grep -h '^BENCH\|parking' $$log | tail -2 | tr '\n' ' '))"; failed=1; fi; \
	done; exit $$failed

# The parking check must fail on mutant 15 of the mutation draw (group 1's
# ring_idle stuck at 0): a copy of the patched RTL in which u_gate1 has a
# module of its own, with the mutant's patch on it
ECO2_MUTANT_DIR := $(ECO2_PARK_DIR)/mutant15
.PHONY: eco2-park-mutant
eco2-park-mutant: $(ECO2_SOURCES)/applied tests/mutants/mutant15_ring_idle.patch
	@rm -rf $(ECO2_MUTANT_DIR) && mkdir -p $(ECO2_MUTANT_DIR)
	@cp -r $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/tb $(ECO2_MUTANT_DIR)/ && ln -sfn $(CURDIR)/models $(ECO2_MUTANT_DIR)/models
	@sed 's/^module tle_group_gate\b/module tle_group_gate_gate1/' $(ECO2_SOURCES)/rtl/tle_group_gate.v > $(ECO2_MUTANT_DIR)/rtl/tle_group_gate_gate1.v
	@sed -i 's/^\(\s*\)tle_group_gate u_gate1 (/\1tle_group_gate_gate1 u_gate1 (/' $(ECO2_MUTANT_DIR)/rtl/duranta_tle.v
	@grep -q "tle_group_gate_gate1 u_gate1" $(ECO2_MUTANT_DIR)/rtl/duranta_tle.v || { echo "parking mutant: u_gate1 not found"; exit 1; }
	@patch --quiet -p1 -d $(ECO2_MUTANT_DIR)/rtl < tests/mutants/mutant15_ring_idle.patch || { echo "parking mutant: patch does not apply"; exit 1; }
	@log=$(CURDIR)/$(ECO2_MUTANT_DIR)/ring.log; \
	( cd $(ECO2_MUTANT_DIR) && $(subst {files},tb/duranta_tle_tb.f,$(subst {top},duranta_tle_tb,$(SIM_FOUR_STATE))) \
	  +test=ring +period_ns=$(PERIOD_NS) ) > $$log 2>&1; \
	if grep -q "not parked" $$log && ! grep -q "^BENCH PASS" $$log; then \
	  echo "parking with mutant 15: fails as it must ($$(grep -h -m1 'not parked' $$log | sed 's/^.*ERROR *//'))"; \
	else echo "parking with mutant 15: FAIL, the check did not catch the mutant"; exit 1; fi
