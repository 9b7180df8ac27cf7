# Integration tables and pictures of the top, from its final layout. The
# layout's folders can be set on the command line, for a frozen copy.

INTEGRATION_TOP_DIR ?= $(TOP_DIR)
INTEGRATION_VIEWS ?= $(BLOCK_VIEWS)
INTEGRATION_BUMPS ?= $(TOP_DIR)/bumps/bumps.csv
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_TABLES ?= doc/integration_tables$(GRADE_SUFFIX).rst
INTEGRATION_THREADS ?= 2
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_CORNERS := SS FF
comma := ,
INTEGRATION_TITLE ?= Duranta-TLE integration tables$(if $(GRADE_SUFFIX),$(comma) $(GRADE_TITLE_$(GRADE)))
INTEGRATION_MODES := func shift

.PHONY: integration-tables pictures-$(TOP)

# Port timing: one session for each corner and mode
integration_run = CONSTRAINTS_DIR=$(CONSTRAINTS) INTEGRATION_TOP=$(TOP) INTEGRATION_PARTITION=$(PARTITION) INTEGRATION_MODE=$(2) \
  INTEGRATION_CORNER=$(1) INTEGRATION_NETLIST=$(INTEGRATION_TOP_DIR)/final.v \
  INTEGRATION_SPEF=$(INTEGRATION_TOP_DIR)/final.spef INTEGRATION_OUT=$(INTEGRATION_DIR)/$(2)_$(1).tsv \
  INTEGRATION_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP)) $(INTEGRATION_VIEWS)/$(PARTITION)_$(1).lib" \
  $(PNR) -no_splash -no_init -threads $(INTEGRATION_THREADS) -exit -log $(INTEGRATION_DIR)/$(2)_$(1).log \
  flow/integration_timing.tcl > /dev/null || { tail -5 $(INTEGRATION_DIR)/$(2)_$(1).log; exit 1; }; \
  grep -h "^integration:" $(INTEGRATION_DIR)/$(2)_$(1).log

integration-tables: $(INTEGRATION_TOP_DIR)/final.def $(INTEGRATION_TOP_DIR)/final.v $(INTEGRATION_TOP_DIR)/final.spef \
                    $(INTEGRATION_BUMPS) flow/integration_timing.tcl checks/integration_tables.py
	@mkdir -p $(INTEGRATION_DIR)
	@$(foreach corner,$(INTEGRATION_CORNERS),$(foreach mode,$(INTEGRATION_MODES),$(call integration_run,$(corner),$(mode));))
	@$(PYTHON) checks/integration_tables.py --def $(INTEGRATION_TOP_DIR)/final.def --bumps $(INTEGRATION_BUMPS) \
	  --config $(call config,$(TOP)) --commit $(LAYOUT_COMMIT) --title "$(INTEGRATION_TITLE)" --run "make integration-tables" --out $(INTEGRATION_TABLES) \
	  --timing $(foreach corner,$(INTEGRATION_CORNERS),$(foreach mode,$(INTEGRATION_MODES),\
	    $(mode):$(corner):$(INTEGRATION_DIR)/$(mode)_$(corner).tsv))

# Pictures of the routed top for the README and the run records. The gui's
# settings need openroad -gui, which runs offscreen here.
PICTURE_LEFS ?= $(call macro_lefs,$(TOP)) $(INTEGRATION_VIEWS)/$(PARTITION).lef
PICTURE_NOTES_$(TOP) := 171.5 200 spine
picture_run = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen \
  PICTURE_DEF=$(INTEGRATION_TOP_DIR)/final.def PICTURE=$(abspath $(INTEGRATION_DIR)/picture_$(1).png) \
  PICTURE_WIDTH=$(1) PICTURE_NOTES="$(PICTURE_NOTES_$(TOP))" \
  openroad -no_splash -no_init -gui -threads $(INTEGRATION_THREADS) -exit flow/picture.tcl \
  > $(INTEGRATION_DIR)/picture_$(1).log 2>&1 || { tail -20 $(INTEGRATION_DIR)/picture_$(1).log; exit 1; }; \
  test -s $(INTEGRATION_DIR)/picture_$(1).png || { echo "picture: the $(1) px picture was not written"; exit 1; }; \
  cp $(INTEGRATION_DIR)/picture_$(1).png $(2)

pictures-$(TOP): $(INTEGRATION_TOP_DIR)/final.def flow/picture.tcl
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/picture_*.png
	@$(call picture_run,360,runs/$(TOP)$(GRADE_SUFFIX).png)
	@$(call picture_run,1200,runs/$(TOP)$(GRADE_SUFFIX)_large.png)
