# ECO 7 on both grades' routed tops (releases 1.6 and 2.1): the shared ECO stage
# flow/top_eco.tcl with eco/eco7_netlist.tcl, each on its grade's constraints and partition
ECO7_DIR ?= build/pnr/pls_top_eco7
ECO7_GRADE_DIR ?= build/pnr/pls_top_1120mhz_eco7
ECO7_STAGE = $(TOP_REPAIR_FLOW) eco/eco_procs.tcl eco/eco7_netlist.tcl flow/top_eco.tcl
ECO7_ENV = LEVEL=top ECO=eco7 ECO_BASE=1.6 ECO_FANOUT_ENDS=1 SDC=$(ECO7_SDC) RESULTS=$(ECO7_DIR) \
  RELEASE=$(ECO6_DIR) PARTITION_VIEWS=$(ECO5_PART_VIEWS)
ECO7_GRADE_ENV = LEVEL=top ECO=eco7 ECO_BASE=2.1 EARLY_RESET=pin ECO_FANOUT_ENDS=1 SDC=$(ECO7_GRADE_SDC) RESULTS=$(ECO7_GRADE_DIR) \
  RELEASE=$(ECO6_GRADE_DIR) PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)

.PHONY: eco7-top eco7-grade-top eco7-tops picture-eco7 picture-eco7-grade

# $(call eco7_rules,FOLDER,RELEASE,ENV,TOP_LEFS,PARTITION_GDS,SOURCES,INPUTS)
define eco7_rules
$(1)/final.sha: $(2)/final.odb $(6)/applied FORCE
	@mkdir -p $(1)
	@scripts/stamp.sh $$@ -s "$$(PNR_VERSION)" -s '$(3)' $(2)/final.odb $(2)/final.spef $(7) \
	  $(6)/constraints/pls_top_func.sdc $(6)/constraints/pls_top_shift.sdc $(6)/constraints/pls_top_capture.sdc \
	  $$(ECO7_STAGE)

$(1)/final.odb: $(1)/final.sha
	rm -rf $(1)/reports $(1)/logs
	mkdir -p $(1)/reports $(1)/logs
	$$(call layout_stage,$(3),flow/top_eco.tcl,$(1)/logs/eco7.log)

$(1)/final.gds.sha: $(1)/final.odb $(5) FORCE
	@scripts/stamp.sh $$@ -s "$(4)" $(1)/final.def $(5) flow/gds_merge.py

$(1)/final.gds: $(1)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(1)/final.def -rd gds_file=$$@ \
	  -rd macro_lefs="$$(abspath $(4))" -rd macro_gds="$$(abspath $(5))" \
	  > $(1)/logs/gds_merge.log 2>&1 || { cat $(1)/logs/gds_merge.log; exit 1; }
endef

$(eval $(call eco7_rules,$(ECO7_DIR),$(ECO6_DIR),$(ECO7_ENV),$(ECO5_TOP_LEFS),$(ECO5_PART_DIR)/final.gds,$(ECO7_SRC),))
$(eval $(call eco7_rules,$(ECO7_GRADE_DIR),$(ECO6_GRADE_DIR),$(ECO7_GRADE_ENV),$(GRADE_TOP_LEFS),$(GRADE_PART_DIR)/final.gds,$(ECO7_GRADE_SRC),$(GRADE_TOP_SETTINGS)))

eco7-top: $(ECO7_DIR)/final.gds
eco7-grade-top: $(ECO7_GRADE_DIR)/final.gds
eco7-tops: eco7-top eco7-grade-top

picture-eco7: $(ECO7_DIR)/final.odb
	$(call picture,$(ECO5_TOP_LEFS),$(ECO7_DIR)/final.def,$(ECO7_DIR)/final_small.png,600)
	PICTURE_AREA="20 0 60 30" PICTURE_CELLS=$(abspath $(ECO7_DIR)/reports/eco7_cells.txt) \
	  $(call picture,$(ECO5_TOP_LEFS),$(ECO7_DIR)/final.def,$(ECO7_DIR)/eco7_cells.png,800)

picture-eco7-grade: $(ECO7_GRADE_DIR)/final.odb
	$(call picture,$(GRADE_TOP_LEFS),$(ECO7_GRADE_DIR)/final.def,$(ECO7_GRADE_DIR)/final_small.png,600)
	PICTURE_AREA="20 0 60 30" PICTURE_CELLS=$(abspath $(ECO7_GRADE_DIR)/reports/eco7_cells.txt) \
	  $(call picture,$(GRADE_TOP_LEFS),$(ECO7_GRADE_DIR)/final.def,$(ECO7_GRADE_DIR)/eco7_cells.png,800)

.PHONY: eco7-function eco7-grade-function eco7-function-ci

# the part that CI runs, on the 1.7 sources: lock, design and the bench
eco7-function-ci: eco7-src
	$(SIGNOFF) run signoff/pls_top_eco7.toml --only lock,design,bench -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco7_function_ci

eco7-function: eco7-src
	$(SIGNOFF) run signoff/pls_top_eco7.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco7_function

eco7-grade-function: eco7-grade-src
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco7.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco7_grade_function
