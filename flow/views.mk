# Hand-off views of both levels, written from the signed-off databases. A
# make of their own first has the layout's rules make any database that is
# missing; writing the views runs no layout stage.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_TOP_DIR ?= $(TOP_DIR)
VIEWS_PARTITION_DIR ?= $(SPARE_PART_DIR)
# The partition's views: BLOCK_VIEWS, or those beside another partition folder
VIEWS_BLOCK_VIEWS ?= $(if $(filter $(SPARE_PART_DIR),$(VIEWS_PARTITION_DIR)),$(BLOCK_VIEWS),$(VIEWS_PARTITION_DIR)/views)
VIEWS_THREADS ?= 3
VIEWS_MODES := func shift
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_PART_OUT := $(VIEWS_DIR)/$(PARTITION)
VIEWS_TOP_OUT := $(VIEWS_DIR)/$(TOP)

# Inputs go by their real paths, so that make compares their times but never
# matches them to the layout's own rules, which would remake them. The
# layout's files that the views read are made first, under their own names,
# by a make of their own.
views_input = $(or $(realpath $(1)),$(abspath $(1)))
views_block = $(call views_input,$(VIEWS_BLOCK_VIEWS)/$(PARTITION)$(1))
VIEWS_TOP_DB := $(call views_input,$(VIEWS_TOP_DIR)/final.odb) $(call views_input,$(VIEWS_TOP_DIR)/final.spef)
VIEWS_PART_DB := $(call views_input,$(VIEWS_PARTITION_DIR)/final.odb) $(call views_input,$(VIEWS_PARTITION_DIR)/final.spef)
VIEWS_BLOCK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(call views_block,_$(corner).lib))

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.lef .gds .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),.$(mode).sdc))
VIEWS_PART_FILES := $(call views_files,$(PARTITION))
VIEWS_TOP_FILES := $(call views_files,$(TOP))

VIEWS_LAYOUT_INPUTS := $(addprefix $(VIEWS_TOP_DIR)/final,.odb .spef .def .v .gds) \
  $(addprefix $(VIEWS_PARTITION_DIR)/final,.odb .spef .def) \
  $(addprefix $(VIEWS_BLOCK_VIEWS)/$(PARTITION),.lef .gds .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

.PHONY: views views-files views-check
views:
	@$(MAKE) --no-print-directory -s $(VIEWS_LAYOUT_INPUTS)
	@$(MAKE) --no-print-directory views-files
views-files: $(VIEWS_PART_OUT)/README.md $(VIEWS_TOP_OUT)/README.md
views views-files views-check $(VIEWS_DIR)/%: THREADS = $(VIEWS_THREADS)

views_run = $(PNR_RUN) -log $(VIEWS_WORK)/$(1).log $(2) > /dev/null || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }; \
  grep -h "^views:" $(VIEWS_WORK)/$(1).log

# Partition: the views that the top was built and signed off with
$(filter-out %.sdc,$(VIEWS_PART_FILES)): $(VIEWS_PART_OUT)/$(PARTITION)%: $(call views_block,%)
	@mkdir -p $(@D)
	@cp $< $@

# Top: a session for each corner, the abstract with the slow one
$(VIEWS_TOP_OUT)/$(TOP)_%.lib: $(VIEWS_TOP_DB) $(call views_block,_%.lib) flow/views_top.tcl $(CONSTRAINTS)/$(TOP).func.sdc
	@mkdir -p $(@D) $(VIEWS_WORK)
	@$(call pnr_env,$(TOP)) VIEW_CORNER=$* VIEW_CELL_LIBS="$(call cell_libs,$*)" VIEW_BLOCK_LIB=$(call views_block,_$*.lib) \
	  VIEWS_DB=$(word 1,$(VIEWS_TOP_DB)) VIEWS_SPEF=$(word 2,$(VIEWS_TOP_DB)) VIEWS_OUT=$(@D) VIEWS_WORK=$(VIEWS_WORK) \
	  $(call views_run,$(TOP)_$*,flow/views_top.tcl)
$(VIEWS_TOP_OUT)/$(TOP).lef: $(VIEWS_TOP_OUT)/$(TOP)_SS.lib ;
$(VIEWS_TOP_OUT)/$(TOP).gds $(VIEWS_TOP_OUT)/$(TOP).v $(VIEWS_TOP_OUT)/$(TOP).spef: \
$(VIEWS_TOP_OUT)/$(TOP).%: $(call views_input,$(VIEWS_TOP_DIR)/final.%)
	@mkdir -p $(@D)
	@cp $< $@

# Constraints by mode, from a session with all three corners, out of the
# grade's constraints, which both levels are signed off with
views_sdc_env = VIEW_MODE=$(2) VIEWS_DB=$(word 1,$(3)) VIEWS_SPEF=$(word 2,$(3)) \
  $(foreach corner,$(VIEW_CORNERS),VIEW_CELL_LIBS_$(corner)="$(call cell_libs,$(corner))" \
    VIEW_BLOCK_LIBS_$(corner)="$(if $(filter $(TOP),$(1)),$(call views_block,_$(corner).lib))") \
  VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_WORK=$(VIEWS_WORK)
$(filter %.sdc,$(VIEWS_PART_FILES)): $(VIEWS_PART_OUT)/$(PARTITION).%.sdc: $(VIEWS_PART_DB) flow/views_sdc.tcl \
  $(CONSTRAINTS)/$(PARTITION).%.sdc
	@mkdir -p $(@D) $(VIEWS_WORK)
	@$(call pnr_env,$(PARTITION)) CONSTRAINTS_DIR=$(CONSTRAINTS) $(call views_sdc_env,$(PARTITION),$*,$(VIEWS_PART_DB)) \
	  $(call views_run,$(PARTITION).$*,flow/views_sdc.tcl)
$(filter %.sdc,$(VIEWS_TOP_FILES)): $(VIEWS_TOP_OUT)/$(TOP).%.sdc: $(VIEWS_TOP_DB) $(VIEWS_BLOCK_LIBS) flow/views_sdc.tcl \
  $(CONSTRAINTS)/$(TOP).%.sdc
	@mkdir -p $(@D) $(VIEWS_WORK)
	@$(call pnr_env,$(TOP)) $(call views_sdc_env,$(TOP),$*,$(VIEWS_TOP_DB)) $(call views_run,$(TOP).$*,flow/views_sdc.tcl)

# What each folder holds
views_readme = LEVEL=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEWS_MODES)" \
  $(call views_run,$(1).readme,flow/views_readme.tcl)
$(VIEWS_PART_OUT)/README.md: $(VIEWS_PART_FILES) flow/views_readme.tcl
	@$(call views_readme,$(PARTITION))
$(VIEWS_TOP_OUT)/README.md: $(VIEWS_TOP_FILES) flow/views_readme.tcl
	@$(call views_readme,$(TOP))

# Each view read back by the tool that takes it, and the top's timing model
# held to the top's own timing at its ports
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
views-check: views checks/views_check.py checks/views_lef.tcl checks/views_readback.tcl checks/views_ports.tcl
	@$(PYTHON) checks/views_check.py --views $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR) --timer "$(PNR_RUN)" \
	  --platform $(PLATFORM_DIR) --constraints $(CONSTRAINTS) --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
	  $(foreach corner,$(VIEW_CORNERS),--cell-libs-$(corner) $(call cell_libs,$(corner))) \
	  $(foreach level,$(LEVELS),--macro-libs-$(level) $(call macro_libs,$(level)) --macro-lefs-$(level) $(call macro_lefs,$(level))) \
	  --def-$(TOP) $(call views_input,$(VIEWS_TOP_DIR)/final.def) \
	  --def-$(PARTITION) $(call views_input,$(VIEWS_PARTITION_DIR)/final.def)
