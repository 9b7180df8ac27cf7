# Partition ECO of release 1.2: spare clusters on each grade's released
# final layout

ECO_THREADS := 4
ECO_PART_FLOW := flow/$(PARTITION).eco1.tcl flow/spare_cells.tcl flow/common.tcl flow/backend.tcl \
  flow/$(PARTITION).tcl flow/$(PARTITION).backend.tcl $(PNR_HOOKS) $(call grade_flow,$(PARTITION)) \
  $(ECO_CONSTRAINTS)/$(PARTITION).func.sdc $(ECO_CONSTRAINTS)/$(PARTITION).shift.sdc
eco_part_env = $(part_env) BUILD_DIR=$(ECO_PART_DIR) CONSTRAINTS_DIR=$(ECO_CONSTRAINTS)
eco_part_run = $(PNR) -no_splash -no_init -threads $(ECO_THREADS) -exit -log $(ECO_PART_DIR)/$(1).log $(2) > /dev/null \
  || { tail -20 $(ECO_PART_DIR)/$(1).log; exit 1; }
ECO_PART_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_PART_DIR)/views/$(PARTITION)_$(corner).lib) \
  $(addprefix $(ECO_PART_DIR)/views/$(PARTITION),.lef .v .spef .gds)

.PHONY: $(addsuffix -$(PARTITION),eco1 eco1-gds eco1-views eco1-spares eco1-picture)
eco1-$(PARTITION): $(ECO_PART_DIR)/final.odb
eco1-gds-$(PARTITION): $(ECO_PART_DIR)/final.gds
eco1-views-$(PARTITION): $(ECO_PART_VIEWS)

# As in the released back end, a step runs again only when the checksum of
# its inputs changes
$(ECO_PART_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PART_DIR)/final.sum: $(ECO_PART_DIR)/start.odb $(ECO_PART_FLOW)
$(ECO_PART_DIR)/final_gds.sum: $(ECO_PART_DIR)/final.def flow/gds_merge.py
$(ECO_PART_DIR)/views.sum: $(ECO_PART_DIR)/final.odb $(ECO_PART_DIR)/final.spef flow/$(PARTITION).views.tcl $(ECO_PART_FLOW)

# Spare clusters, the route of their nets, fill and the final database
$(ECO_PART_DIR)/final.odb: $(ECO_PART_DIR)/final.sum
	@echo "eco1 $(PARTITION)"
	@$(eco_part_env) $(call eco_part_run,eco1,flow/$(PARTITION).eco1.tcl)
	@grep -ah "^eco1\|^spare:\|^route:" $(ECO_PART_DIR)/eco1.log
$(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/final.spef $(ECO_PART_DIR)/final.v $(ECO_PART_DIR)/spare_map.tsv: \
  $(ECO_PART_DIR)/final.odb ;

$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/final_gds.sum
	@$(call gds_merge,$(ECO_PART_DIR)/final.def,$@)

# Views: a session for each corner, the abstract with the slow one
$(ECO_PART_DIR)/views/$(PARTITION)_%.lib: $(ECO_PART_DIR)/views.sum
	@mkdir -p $(@D)
	@$(eco_part_env) VIEW_CORNER=$* VIEW_CELL_LIBS="$(call cell_libs,$*)" \
	  $(call eco_part_run,views_$*,flow/$(PARTITION).views.tcl)
$(ECO_PART_DIR)/views/$(PARTITION).lef: $(ECO_PART_DIR)/views/$(PARTITION)_SS.lib ;
$(ECO_PART_DIR)/views/$(PARTITION).v $(ECO_PART_DIR)/views/$(PARTITION).spef $(ECO_PART_DIR)/views/$(PARTITION).gds: \
  $(ECO_PART_DIR)/views/$(PARTITION).%: $(ECO_PART_DIR)/final.%
	@mkdir -p $(@D)
	@cp $< $@

# The spare cells against their bars, from the final DEF
ECO_SPARE_SHARE := 1.0
ECO_SPARE_REACH := 25
eco1-spares-$(PARTITION): $(ECO_PART_DIR)/final.def checks/spare_cells.py
	@$(PYTHON) checks/spare_cells.py $< --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PARTITION)) \
	  --map $(ECO_PART_DIR)/spare_map.tsv --share $(ECO_SPARE_SHARE) --reach $(ECO_SPARE_REACH) \
	  --dont-use $(foreach pattern,$(DONT_USE_PNR),'$(pattern)') \
	  --report $(ECO_PART_DIR)/spare_check.txt

# Picture of the ECO layout, each spare cluster marked by a cross at its
# centre and named above it
eco1-picture-$(PARTITION): $(ECO_PART_DIR)/final.def $(ECO_PART_DIR)/spare_map.tsv flow/picture.tcl
	@$(call pnr_env,$(PARTITION)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=runs/$(PARTITION)$(GRADE_SUFFIX)_eco1.png \
	  PICTURE_WIDTH=480 PICTURE_NOTES="$$(awk -F '\t' 'NR > 1 { printf "%s %s + %s %s {spare %s} ", $$2, $$3, $$2, $$3 + 3.5, $$1 }' \
	    $(ECO_PART_DIR)/spare_map.tsv)" \
	  openroad -no_splash -no_init -gui -exit flow/picture.tcl > $(ECO_PART_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PART_DIR)/picture.log; exit 1; }
