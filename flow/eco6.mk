# ECO 6 on both grades' routed tops: a metal-only change with the spare groups, released as 1.6
# on the 1.5 top and as 2.1 on the 1.12 GHz grade's (specification, section "ECO 6: metal-only
# change"). The partitions of both grades are the released ones. The joins are found by query
# in each released netlist (scripts/eco6_plan.py), made by flow/eco6_netlist.tcl, routed on M2
# to M4 with every other wire held (flow/eco6_route.tcl), spliced into the released DEF
# and put on the released database again with the routed wires (flow/eco6_final.tcl), whose
# DEF must equal the released DEF with the routed nets spliced in (scripts/eco6_splice.py).
# No chain changes, so the released chain report stands for the ECO top.
ECO6_DIR ?= build/pnr/pls_top_eco6
ECO6_GRADE_DIR ?= build/pnr/pls_top_1120mhz_eco6
ECO6_KIT_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO6_STAGE = flow/eco6_netlist.tcl flow/eco6_route.tcl flow/eco6_final.tcl flow/eco6_wires.tcl flow/eco6_procs.tcl scripts/eco6_plan.py \
  scripts/eco6_splice.py scripts/spare_check.py flow/spares_top.tcl flow/gds_merge.py

ECO6_ENV = LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO6_DIR) RELEASE=$(ECO5_DIR) PARTITION_VIEWS=$(ECO5_PART_VIEWS)
ECO6_GRADE_ENV = LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(ECO6_GRADE_DIR) RELEASE=$(GRADE_TOP_DIR) \
  PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)

.PHONY: eco6-top eco6-grade-top eco6-tops picture-eco6 picture-eco6-grade

# $(call eco6_rules,FOLDER,RELEASE,ENV,TOP_LEFS,PARTITION_GDS,INPUTS)
define eco6_rules
$(1)/final.sha: $(2)/final.odb $(6) FORCE
	@mkdir -p $(1)
	@scripts/stamp.sh $$@ -s "$$(PNR_VERSION)" -s '$(3)' $(2)/final.odb $(2)/final.def $(2)/final.v $(6) \
	  $$(ECO6_STAGE)

$(1)/final.def: $(1)/final.sha
	rm -rf $(1)/reports $(1)/logs
	mkdir -p $(1)/reports $(1)/logs
	python3 scripts/eco6_plan.py $(2)/final.v $(2)/final.def $(1)/reports --settings flow/spares_top.tcl \
	  --liberty $$(FLOW_HOME)/platforms/asap7/lib/NLDM --lefs $$(ECO6_KIT_LEFS) $(4) > $(1)/logs/plan.log 2>&1 \
	  || { cat $(1)/logs/plan.log; exit 1; }
	$$(call layout_stage,JOINS=$(1)/reports/eco6_joins.tsv $(3),flow/eco6_netlist.tcl,$(1)/logs/netlist.log)
	$$(call layout_stage,$(3),flow/eco6_route.tcl,$(1)/logs/route.log)
	@test ! -s $(1)/reports/eco6_drt_violations.rpt || { echo "$$@: the router left violations"; \
	  head -20 $(1)/reports/eco6_drt_violations.rpt; exit 1; }
	python3 scripts/eco6_splice.py $(2)/final.def $(1)/eco6_routed.def $(1)/reports/eco6_nets.txt \
	  $(1)/reports/eco6_spliced.def
	$$(call layout_stage,JOINS=$(1)/reports/eco6_joins.tsv $(3),flow/eco6_final.tcl,$(1)/logs/final.log)
	cmp $(1)/reports/eco6_spliced.def $$@ || { echo "$$@: the database's DEF is not the released DEF with the \
	  routed nets spliced in"; exit 1; }
	cp $(2)/reports/scan_chains.txt $(1)/reports/scan_chains.txt

$(1)/final.gds.sha: $(1)/final.def $(5) FORCE
	@scripts/stamp.sh $$@ -s "$(4)" $(1)/final.def $(5) flow/gds_merge.py

$(1)/final.gds: $(1)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(1)/final.def -rd gds_file=$$@ \
	  -rd macro_lefs="$$(abspath $(4))" -rd macro_gds="$$(abspath $(5))" \
	  > $(1)/logs/gds_merge.log 2>&1 || { cat $(1)/logs/gds_merge.log; exit 1; }
endef

$(eval $(call eco6_rules,$(ECO6_DIR),$(ECO5_DIR),$(ECO6_ENV),$(ECO5_TOP_LEFS),$(ECO5_PART_DIR)/final.gds,$(ECO3_SDC)))
$(eval $(call eco6_rules,$(ECO6_GRADE_DIR),$(GRADE_TOP_DIR),$(ECO6_GRADE_ENV),$(GRADE_TOP_LEFS),$(GRADE_PART_DIR)/final.gds,$(GRADE_TOP_SDC) $(GRADE_TOP_SETTINGS)))

eco6-top: $(ECO6_DIR)/final.gds
eco6-grade-top: $(ECO6_GRADE_DIR)/final.gds
eco6-tops: eco6-top eco6-grade-top

# each ECO top whole, and a window round group g03 with the cells that the change joins marked
picture-eco6: $(ECO6_DIR)/final.def
	$(call picture,$(ECO5_TOP_LEFS),$(ECO6_DIR)/final.def,$(ECO6_DIR)/final_small.png,600)
	PICTURE_AREA="25 5 75 55" PICTURE_CELLS=$(abspath $(ECO6_DIR)/reports/eco6_cells.txt) \
	  $(call picture,$(ECO5_TOP_LEFS),$(ECO6_DIR)/final.def,$(ECO6_DIR)/eco6_cells.png,800)

picture-eco6-grade: $(ECO6_GRADE_DIR)/final.def
	$(call picture,$(GRADE_TOP_LEFS),$(ECO6_GRADE_DIR)/final.def,$(ECO6_GRADE_DIR)/final_small.png,600)
	PICTURE_AREA="30 5 80 55" PICTURE_CELLS=$(abspath $(ECO6_GRADE_DIR)/reports/eco6_cells.txt) \
	  $(call picture,$(GRADE_TOP_LEFS),$(ECO6_GRADE_DIR)/final.def,$(ECO6_GRADE_DIR)/eco6_cells.png,800)

# sign-off's source checks of the patched sources of each grade
.PHONY: eco6-function eco6-grade-function eco6-function-ci

# the part that CI runs, on the 1.6 sources: lock, design and the bench
eco6-function-ci: eco6-src
	$(SIGNOFF) run signoff/pls_top_eco6.toml --only lock,design,bench -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco6_function_ci

eco6-function: eco6-src
	$(SIGNOFF) run signoff/pls_top_eco6.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco6_function

eco6-grade-function: eco6-grade-src
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco6.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco6_grade_function
