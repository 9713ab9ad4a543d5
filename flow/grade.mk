# The 1.12 GHz grade of release 1.5 (specification, section "1.12 GHz grade"): the function of
# 1.5 built anew at both levels at a core period of 892 ps, with 1.5's outline, pins and pin
# order. The released sources stay as they are: the grade's patches in grade/ are applied to
# a copy of the 1.5 sources under build/grade/src, and the 1.0 stages run on it with the
# grade's settings of each level (grade/settings_part.tcl, grade/settings_top.tcl) sourced
# after the release's. The routed databases of the 1.0 stages go through the spare stage of
# ECO 4 and, at the top, a scripted ECO behind it, whose result is the grade's layout.

GRADE_BUILD = build/grade
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_PART_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(PART_RTL))
GRADE_TOP_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(TOP_RTL))
GRADE_PART_SDC = $(GRADE_SRC)/constraints/pls_part_func.sdc
GRADE_TOP_SDC = $(GRADE_SRC)/constraints/pls_top_func.sdc
GRADE_PART_SYNTH = $(GRADE_BUILD)/pls_part/synth/pls_part.v
GRADE_TOP_SYNTH = $(GRADE_BUILD)/pls_top/synth/pls_top.v
GRADE_PART_ROUTE = build/pnr/pls_part_1120mhz_route
GRADE_PART_DIR = build/pnr/pls_part_1120mhz
GRADE_PART_VIEWS = $(GRADE_PART_DIR)/abstract
GRADE_TOP_ROUTE = build/pnr/pls_top_1120mhz_route
GRADE_TOP_DIR = build/pnr/pls_top_1120mhz

.PHONY: grade-src synth-part-grade synth-top-grade place-part-grade route-part-grade part-grade \
  abstract-part-grade place-top-grade route-top-grade top-grade grade

grade: part-grade abstract-part-grade top-grade

# a fresh copy of the 1.5 sources (the released ones with the patches of ECO 1 to ECO 3, and
# the partition's constraints) with the grade's patches applied in name order; a patch that
# does not apply exactly stops the build
grade-src: $(GRADE_SRC)/applied

$(GRADE_BUILD)/src.sha: $(ECO3_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO3_COPIED) $(ECO3_PATCHES) constraints/pls_part_func.sdc constraints/pls_part_shift.sdc \
	  constraints/pls_part_capture.sdc $(GRADE_PATCHES)

$(GRADE_SRC)/applied: $(GRADE_BUILD)/src.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/constraints $(GRADE_SRC)/
	cp constraints/pls_part_*.sdc $(GRADE_SRC)/constraints/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	find $(GRADE_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

$(sort $(GRADE_PART_RTL) $(GRADE_TOP_RTL)) $(GRADE_SRC)/constraints/pls_part_shift.sdc $(GRADE_SRC)/constraints/pls_part_capture.sdc \
  $(GRADE_SRC)/constraints/pls_top_shift.sdc $(GRADE_SRC)/constraints/pls_top_capture.sdc $(GRADE_PART_SDC) $(GRADE_TOP_SDC): \
  $(GRADE_SRC)/applied ;

# synthesis of both levels with the released script and the grade's constraints
synth-part-grade: $(GRADE_PART_SYNTH)
synth-top-grade: $(GRADE_TOP_SYNTH)

$(GRADE_BUILD)/pls_part/synth/inputs.sha: $(GRADE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(GRADE_PART_RTL) $(GRADE_PART_SDC) tools/synth.tcl tools/tools.mk

$(GRADE_PART_SYNTH): $(GRADE_BUILD)/pls_part/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_part,$(@D),$(GRADE_PART_SDC),$(GRADE_PART_RTL))

$(GRADE_BUILD)/pls_top/synth/inputs.sha: $(GRADE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(GRADE_TOP_RTL) $(GRADE_TOP_SDC) tools/synth.tcl tools/tools.mk

$(GRADE_TOP_SYNTH): $(GRADE_BUILD)/pls_top/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(GRADE_TOP_SDC),$(GRADE_TOP_RTL),pls_part)

# partition: the 1.0 stages with the grade's settings
GRADE_PART_SETTINGS = grade/settings_part.tcl
GRADE_PART_FLOW = flow/common.tcl flow/settings_part.tcl $(GRADE_PART_SETTINGS) $(GRADE_PART_SDC)
GRADE_PART_ENV = LEVEL=part NETLIST=$(GRADE_PART_SYNTH) SDC=$(GRADE_PART_SDC) RESULTS=$(GRADE_PART_ROUTE) \
  GRADE_SETTINGS=$(GRADE_PART_SETTINGS)
GRADE_PART_REPAIR_ENV = CORNERS="SS FF" $(GRADE_PART_ENV)
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),floorplan,$(GRADE_PART_SYNTH) $(GRADE_PART_FLOW) flow/part_floorplan.tcl flow/scan_swap.tcl,$(GRADE_PART_ENV),flow/part_floorplan.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),pdn,$(GRADE_PART_ROUTE)/floorplan.odb $(GRADE_PART_FLOW),$(GRADE_PART_ENV),flow/part_pdn.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),place_global,$(GRADE_PART_ROUTE)/pdn.odb $(GRADE_PART_FLOW),$(GRADE_PART_ENV),flow/place_global.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),place_detail,$(GRADE_PART_ROUTE)/place_global.odb $(GRADE_PART_FLOW),$(GRADE_PART_ENV),flow/place_detail.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),cts,$(GRADE_PART_ROUTE)/place_detail.odb $(GRADE_PART_FLOW) $(PART_STEPS) flow/scan_stitch.tcl,$(GRADE_PART_REPAIR_ENV),flow/part_cts.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),grt,$(GRADE_PART_ROUTE)/cts.odb $(GRADE_PART_FLOW),$(GRADE_PART_REPAIR_ENV),flow/part_groute.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),drt,$(GRADE_PART_ROUTE)/grt.odb $(GRADE_PART_FLOW) $(PART_STEPS),$(GRADE_PART_REPAIR_ENV),flow/part_droute.tcl))
$(eval $(call stage_rules,$(GRADE_PART_ROUTE),final,$(GRADE_PART_ROUTE)/drt.odb $(GRADE_PART_FLOW),$(GRADE_PART_REPAIR_ENV),flow/part_final.tcl))

place-part-grade: $(GRADE_PART_ROUTE)/place_detail.odb
route-part-grade: $(GRADE_PART_ROUTE)/final.odb

# the partition's spare groups, by the spare stage of ECO 4 on the routed database
GRADE_SPARE_STAGE = flow/eco4_spares.tcl
GRADE_PART_SPARE_ENV = LEVEL=part CORNERS="SS FF" SDC=$(GRADE_PART_SDC) RESULTS=$(GRADE_PART_DIR) \
  RELEASE=$(GRADE_PART_ROUTE) GRADE_SETTINGS=$(GRADE_PART_SETTINGS)

$(GRADE_PART_DIR)/final.sha: $(GRADE_PART_ROUTE)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_PART_SPARE_ENV)' $(GRADE_PART_ROUTE)/final.odb \
	  $(GRADE_PART_FLOW) $(GRADE_SPARE_STAGE) flow/spares_part.tcl

$(GRADE_PART_DIR)/final.odb: $(GRADE_PART_DIR)/final.sha
	rm -rf $(GRADE_PART_DIR)/reports $(GRADE_PART_DIR)/logs $(GRADE_PART_VIEWS)
	mkdir -p $(GRADE_PART_DIR)/reports $(GRADE_PART_DIR)/logs
	$(call layout_stage,$(GRADE_PART_SPARE_ENV),$(GRADE_SPARE_STAGE),$(GRADE_PART_DIR)/logs/spares.log)

$(GRADE_PART_DIR)/final.gds.sha: $(GRADE_PART_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ -s "$(PART_MACRO_LEFS)" $(GRADE_PART_DIR)/final.def flow/gds_merge.py

$(GRADE_PART_DIR)/final.gds: $(GRADE_PART_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(GRADE_PART_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(PART_MACRO_LEFS)" > $(GRADE_PART_DIR)/logs/gds_merge.log 2>&1 \
	  || { cat $(GRADE_PART_DIR)/logs/gds_merge.log; exit 1; }

part-grade: $(GRADE_PART_DIR)/final.gds

# the partition's views, one session a corner, by the released abstract stage
GRADE_PART_VIEW_ENV = VIEW_STAGE=final LEVEL=part SDC=$(GRADE_PART_SDC) RESULTS=$(GRADE_PART_DIR) \
  GRADE_SETTINGS=$(GRADE_PART_SETTINGS)

$(GRADE_PART_VIEWS)/views_%.sha: $(GRADE_PART_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_PART_VIEW_ENV)' $< $(GRADE_PART_FLOW) flow/part_abstract.tcl

$(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_VIEWS)/pls_part_SS.lib $(GRADE_PART_VIEWS)/pls_part_SS.latency &: \
  $(GRADE_PART_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(GRADE_PART_VIEW_ENV),flow/part_abstract.tcl,$(GRADE_PART_DIR)/logs/abstract_SS.log)

$(GRADE_PART_VIEWS)/pls_part_TT.lib: $(GRADE_PART_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(GRADE_PART_VIEW_ENV),flow/part_abstract.tcl,$(GRADE_PART_DIR)/logs/abstract_TT.log)

$(GRADE_PART_VIEWS)/pls_part_FF.lib: $(GRADE_PART_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(GRADE_PART_VIEW_ENV),flow/part_abstract.tcl,$(GRADE_PART_DIR)/logs/abstract_FF.log)

abstract-part-grade: $(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_VIEWS)/pls_part_SS.lib \
  $(GRADE_PART_VIEWS)/pls_part_TT.lib $(GRADE_PART_VIEWS)/pls_part_FF.lib

# top: the 1.0 stages with the grade's partition views and settings
GRADE_TOP_SETTINGS = grade/settings_top.tcl
GRADE_TOP_FLOW = flow/common.tcl flow/settings_top.tcl $(GRADE_TOP_SETTINGS) $(GRADE_TOP_SDC)
GRADE_TOP_ENV = LEVEL=top NETLIST=$(GRADE_TOP_SYNTH) SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_ROUTE) \
  PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)
GRADE_TOP_REPAIR_FLOW = $(GRADE_TOP_FLOW) flow/top_scenes.tcl flow/steps.tcl $(LAYOUT_HOOKS) \
  $(GRADE_SRC)/constraints/pls_top_shift.sdc $(GRADE_SRC)/constraints/pls_top_capture.sdc \
  $(GRADE_PART_VIEWS)/pls_part_FF.lib $(GRADE_PART_VIEWS)/pls_part_SS.latency
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),floorplan,$(GRADE_TOP_SYNTH) $(GRADE_TOP_FLOW) flow/top_floorplan.tcl flow/scan_swap.tcl $(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_VIEWS)/pls_part_SS.lib,$(GRADE_TOP_ENV),flow/top_floorplan.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),pdn,$(GRADE_TOP_ROUTE)/floorplan.odb $(GRADE_TOP_FLOW),$(GRADE_TOP_ENV),flow/top_pdn.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),place_global,$(GRADE_TOP_ROUTE)/pdn.odb $(GRADE_TOP_FLOW),$(GRADE_TOP_ENV),flow/place_global.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),place_detail,$(GRADE_TOP_ROUTE)/place_global.odb $(GRADE_TOP_FLOW),$(GRADE_TOP_ENV),flow/place_detail.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),cts,$(GRADE_TOP_ROUTE)/place_detail.odb $(GRADE_TOP_REPAIR_FLOW) flow/top_scan.tcl flow/scan_stitch.tcl,$(GRADE_TOP_ENV),flow/top_cts.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),grt,$(GRADE_TOP_ROUTE)/cts.odb $(GRADE_TOP_REPAIR_FLOW),$(GRADE_TOP_ENV),flow/top_groute.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),drt,$(GRADE_TOP_ROUTE)/grt.odb $(GRADE_TOP_REPAIR_FLOW),$(GRADE_TOP_ENV),flow/top_droute.tcl))
$(eval $(call stage_rules,$(GRADE_TOP_ROUTE),final,$(GRADE_TOP_ROUTE)/drt.odb $(GRADE_TOP_REPAIR_FLOW),$(GRADE_TOP_ENV),flow/top_final.tcl))

place-top-grade: $(GRADE_TOP_ROUTE)/place_detail.odb
route-top-grade: $(GRADE_TOP_ROUTE)/final.odb

# the top's spare groups, by the spare stage of ECO 4 on the routed database, and the scripted
# ECO behind it, which repairs the slew of the trees that are constant in every mode; the
# ECO's folder takes the spare stage's reports, so that the grade's layout has them beside it
GRADE_TOP_SPARES = build/pnr/pls_top_1120mhz_spares
GRADE_TOP_SPARE_ENV = LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_SPARES) RELEASE=$(GRADE_TOP_ROUTE) \
  PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)
GRADE_TOP_ECO_ENV = LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_DIR) RELEASE=$(GRADE_TOP_SPARES) \
  PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)
GRADE_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(GRADE_PART_VIEWS)/pls_part.lef

$(GRADE_TOP_SPARES)/final.sha: $(GRADE_TOP_ROUTE)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_TOP_SPARE_ENV)' $(GRADE_TOP_ROUTE)/final.odb \
	  $(GRADE_TOP_ROUTE)/final.spef $(GRADE_TOP_REPAIR_FLOW) $(GRADE_PART_VIEWS)/pls_part.lef \
	  $(GRADE_PART_VIEWS)/pls_part_SS.lib $(GRADE_SPARE_STAGE) flow/spares_top.tcl

$(GRADE_TOP_SPARES)/final.odb: $(GRADE_TOP_SPARES)/final.sha
	rm -rf $(GRADE_TOP_SPARES)/reports $(GRADE_TOP_SPARES)/logs
	mkdir -p $(GRADE_TOP_SPARES)/reports $(GRADE_TOP_SPARES)/logs
	$(call layout_stage,$(GRADE_TOP_SPARE_ENV),$(GRADE_SPARE_STAGE),$(GRADE_TOP_SPARES)/logs/spares.log)

$(GRADE_TOP_DIR)/final.sha: $(GRADE_TOP_SPARES)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_TOP_ECO_ENV)' $(GRADE_TOP_SPARES)/final.odb \
	  $(GRADE_TOP_REPAIR_FLOW) flow/grade_eco.tcl

$(GRADE_TOP_DIR)/final.odb: $(GRADE_TOP_DIR)/final.sha
	rm -rf $(GRADE_TOP_DIR)/reports $(GRADE_TOP_DIR)/logs
	mkdir -p $(GRADE_TOP_DIR)/reports $(GRADE_TOP_DIR)/logs
	cp -p $(GRADE_TOP_SPARES)/reports/* $(GRADE_TOP_DIR)/reports/
	$(call layout_stage,$(GRADE_TOP_ECO_ENV),flow/grade_eco.tcl,$(GRADE_TOP_DIR)/logs/eco.log)

$(GRADE_TOP_DIR)/final.gds.sha: $(GRADE_TOP_DIR)/final.odb $(GRADE_PART_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(GRADE_TOP_LEFS)" $(GRADE_TOP_DIR)/final.def $(GRADE_PART_DIR)/final.gds flow/gds_merge.py

$(GRADE_TOP_DIR)/final.gds: $(GRADE_TOP_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(GRADE_TOP_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(GRADE_TOP_LEFS))" -rd macro_gds="$(abspath $(GRADE_PART_DIR)/final.gds)" \
	  > $(GRADE_TOP_DIR)/logs/gds_merge.log 2>&1 || { cat $(GRADE_TOP_DIR)/logs/gds_merge.log; exit 1; }

top-grade: $(GRADE_TOP_DIR)/final.gds

# the grade's partition through global placement: its constraints and supplies in every mode,
# and its equivalence to the grade's RTL with scan held off; the constraints of both levels
# before routing, the top as synthesized with the grade partition's views
.PHONY: check-placed-part-grade eq-part-grade early-part-grade early-top-grade early-grade
GRADE_PART_PLACED = $(GRADE_PART_ROUTE)/place_global.odb

check-placed-part-grade: $(GRADE_PART_PLACED)
	mkdir -p $(GRADE_BUILD)/pls_part/check
	for mode in func shift capture; do \
	  DB=$(GRADE_PART_PLACED) SDC=$(GRADE_SRC)/constraints/pls_part_$$mode.sdc \
	    $(call run_layout,scripts/check_placed.tcl,$(GRADE_BUILD)/pls_part/check/$$mode.log) || exit 1; \
	done
	scripts/placed_faults.sh $(GRADE_BUILD)/pls_part/check/func.log $(GRADE_BUILD)/pls_part/check/shift.log \
	  $(GRADE_BUILD)/pls_part/check/capture.log

eq-part-grade: $(GRADE_BUILD)/pls_part/eq/equivalent

$(GRADE_BUILD)/pls_part/eq.sha: $(GRADE_PART_PLACED) FORCE
	@scripts/stamp.sh $@ -s "$(EQUIV_VERSION) $(SYNTH_VERSION)" $(GRADE_PART_PLACED) $(GRADE_PART_RTL) \
	  $(PROVE_EQUAL_FILES) tools/tools.mk

$(GRADE_BUILD)/pls_part/eq/equivalent: $(GRADE_BUILD)/pls_part/eq.sha $(GRADE_PART_SYNTH)
	mkdir -p $(GRADE_BUILD)/pls_part/placed
	DB=$(GRADE_PART_PLACED) NETLIST=$(GRADE_BUILD)/pls_part/placed/pls_part.v \
	  $(call run_layout,scripts/write_netlist.tcl,$(GRADE_BUILD)/pls_part/placed/write_netlist.log)
	$(call prove_equal,pls_part,$(GRADE_BUILD)/pls_part/eq,$(GRADE_BUILD)/pls_part/placed/pls_part.v,$(GRADE_BUILD)/pls_part/synth/stages,$(GRADE_PART_RTL))

early-grade: early-part-grade early-top-grade

early-part-grade: $(GRADE_PART_PLACED)
	$(SIGNOFF) run signoff/pls_part_1120mhz.toml --early $(GRADE_PART_ROUTE)/place_global.def \
	  --out build/signoff/early_pls_part_1120mhz

early-top-grade: $(GRADE_TOP_SYNTH) abstract-part-grade
	$(SIGNOFF) run signoff/pls_top_1120mhz.toml --early $(GRADE_TOP_SYNTH) --out build/signoff/early_pls_top_1120mhz

# the grade partition's RTL against the synthesized 1.5 partition, scan held off: the SLVT
# clock gates leave the function as it was. At the top the same proof, either way round (1.5's
# netlist against the grade's RTL, the grade's netlist against 1.5's RTL), ends undecided:
# eqcheck finds no relation between the registers of the two clock domains, so it is not run
# here (README, "Closed and open").
.PHONY: grade-equal-1.5
grade-equal-1.5: $(GRADE_SRC)/applied build/pls_part/synth/pls_part.v
	$(call prove_equal,pls_part,$(GRADE_BUILD)/equal_1.5/pls_part,build/pls_part/synth/pls_part.v,build/pls_part/synth/stages,$(GRADE_PART_RTL))

# pictures of both routed levels of the grade, for the README and the run record
.PHONY: picture-grade
picture-grade: $(GRADE_PART_DIR)/final.odb $(GRADE_TOP_DIR)/final.odb
	$(call picture,$(PART_LEFS),$(GRADE_PART_DIR)/final.def,$(GRADE_PART_DIR)/final_small.png,400)
	$(call picture,$(GRADE_TOP_LEFS),$(GRADE_TOP_DIR)/final.def,$(GRADE_TOP_DIR)/final_small.png,600)

# the grade partition's latency views must hold finite figures (the top balances its tree on
# them); a view that reads -inf, as the 1.4 and 1.5 views do, must fail
.PHONY: grade-latency-check grade-latency-check-fault
grade_latency_check = awk 'NF != 1 || $$1 !~ /^-?[0-9]+(\.[0-9]+)?$$/ {print FILENAME ": not a finite latency: " $$0; bad = 1} \
	  END {exit bad}' $(1)

grade-latency-check: abstract-part-grade
	@$(call grade_latency_check,$(GRADE_PART_VIEWS)/pls_part_SS.latency)
	@echo "$@: $$(cat $(GRADE_PART_VIEWS)/pls_part_SS.latency) ps, the mean clock latency of the grade partition's registers at SS"

grade-latency-check-fault:
	@mkdir -p $(GRADE_BUILD)/latency_fault && echo "-inf" > $(GRADE_BUILD)/latency_fault/pls_part_SS.latency
	@if $(call grade_latency_check,$(GRADE_BUILD)/latency_fault/pls_part_SS.latency) > $(GRADE_BUILD)/latency_fault/check.log; then \
	  echo "$@: a latency of -inf passed"; exit 1; \
	fi
	@echo "$@: a latency of -inf fails, as it must: $$(cat $(GRADE_BUILD)/latency_fault/check.log)"
