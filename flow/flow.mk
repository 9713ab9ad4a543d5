# layout stages of both levels, and the partition's views

PART_PLACE_DIR ?= build/pnr/pls_part
TOP_PLACE_DIR ?= build/pnr/pls_top
PART_NETLIST ?= build/pls_part/synth/pls_part.v
TOP_NETLIST ?= build/pls_top/synth/pls_top.v
PART_SDC ?= constraints/pls_part_func.sdc
TOP_SDC ?= constraints/pls_top_func.sdc
PART_VIEWS = $(PART_PLACE_DIR)/abstract
OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: place-part place-top abstract-part check-floorplan check-floorplan-part check-floorplan-top \
  check-floorplan-fault layout-pictures

place-part: $(PART_PLACE_DIR)/place_detail.odb
place-top: $(TOP_PLACE_DIR)/place_detail.odb
abstract-part: $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib $(PART_VIEWS)/pls_part_TT.lib \
  $(PART_VIEWS)/pls_part_FF.lib

PART_FLOW = flow/common.tcl flow/settings_part.tcl $(PART_SDC)
TOP_FLOW = flow/common.tcl flow/settings_top.tcl $(TOP_SDC)
PART_ENV = LEVEL=part NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) RESULTS=$(PART_PLACE_DIR)
TOP_ENV = LEVEL=top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_PLACE_DIR) PARTITION_VIEWS=$(PART_VIEWS)

# $(call layout_stage,ENV,SCRIPT,LOG)
layout_stage = mkdir -p $(dir $(3)) && $(1) $(call run_layout,$(2),$(3)) || { tail -20 $(3); exit 1; }

# Each stage is redone when the content of its inputs, its settings or the router's version
# changes: a stamp holds their hash and is rewritten only when it differs.
# $(call stage_rules,FOLDER,STAGE,INPUTS,ENV,SCRIPT)
define stage_rules
$(1)/$(2).sha: $(3) FORCE
	@scripts/stamp.sh $$@ -s "$$(PNR_VERSION)" -s '$(4)' $(3) $(5)

$(1)/$(2).odb: $(1)/$(2).sha
	$$(call layout_stage,$(4),$(5),$(1)/logs/$(2).log)
endef

# partition
PART_REPAIR_ENV = CORNERS="SS FF" $(PART_ENV)
$(eval $(call stage_rules,$(PART_PLACE_DIR),floorplan,$(PART_NETLIST) $(PART_FLOW) flow/scan_swap.tcl,$(PART_ENV),flow/part_floorplan.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),pdn,$(PART_PLACE_DIR)/floorplan.odb $(PART_FLOW),$(PART_ENV),flow/part_pdn.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),place_global,$(PART_PLACE_DIR)/pdn.odb $(PART_FLOW),$(PART_ENV),flow/place_global.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),place_detail,$(PART_PLACE_DIR)/place_global.odb $(PART_FLOW),$(PART_ENV),flow/place_detail.tcl))
PART_STEPS = flow/steps.tcl $(LAYOUT_HOOKS)
$(eval $(call stage_rules,$(PART_PLACE_DIR),cts,$(PART_PLACE_DIR)/place_detail.odb $(PART_FLOW) $(PART_STEPS) flow/scan_stitch.tcl,$(PART_REPAIR_ENV),flow/part_cts.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),grt,$(PART_PLACE_DIR)/cts.odb $(PART_FLOW),$(PART_REPAIR_ENV),flow/part_groute.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),drt,$(PART_PLACE_DIR)/grt.odb $(PART_FLOW) $(PART_STEPS),$(PART_REPAIR_ENV),flow/part_droute.tcl))
$(eval $(call stage_rules,$(PART_PLACE_DIR),final,$(PART_PLACE_DIR)/drt.odb $(PART_FLOW),$(PART_REPAIR_ENV),flow/part_final.tcl))

.PHONY: cts-part route-part final-part
cts-part: $(PART_PLACE_DIR)/cts.odb
route-part: $(PART_PLACE_DIR)/drt.odb
final-part: $(PART_PLACE_DIR)/final.gds

# the merged layout, with the platform's cell layouts and layer map
PART_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
$(PART_PLACE_DIR)/final.gds.sha: $(PART_PLACE_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ -s "$(PART_MACRO_LEFS)" $(PART_PLACE_DIR)/final.def flow/gds_merge.py

$(PART_PLACE_DIR)/final.gds: $(PART_PLACE_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(PART_PLACE_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(PART_MACRO_LEFS)" > $(PART_PLACE_DIR)/logs/gds_merge.log 2>&1 || { cat $(PART_PLACE_DIR)/logs/gds_merge.log; exit 1; }

# The views come from the routed partition, one session a corner, so that each view has its
# own corner's delays. The stage is named outright: a test of whether final.odb exists is
# made when make reads this file, and in a clean build it named the placement.
PART_VIEW_STAGE ?= final
PART_VIEW_ENV = VIEW_STAGE=$(PART_VIEW_STAGE) $(PART_ENV)

$(PART_VIEWS)/views_%.sha: $(PART_PLACE_DIR)/$(PART_VIEW_STAGE).odb FORCE
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(PART_VIEW_ENV)' $< $(PART_FLOW) flow/part_abstract.tcl

$(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib $(PART_VIEWS)/pls_part_SS.latency &: $(PART_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(PART_VIEW_ENV),flow/part_abstract.tcl,$(PART_PLACE_DIR)/logs/abstract_SS.log)

$(PART_VIEWS)/pls_part_TT.lib: $(PART_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(PART_VIEW_ENV),flow/part_abstract.tcl,$(PART_PLACE_DIR)/logs/abstract_TT.log)

$(PART_VIEWS)/pls_part_FF.lib: $(PART_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(PART_VIEW_ENV),flow/part_abstract.tcl,$(PART_PLACE_DIR)/logs/abstract_FF.log)

# top
$(eval $(call stage_rules,$(TOP_PLACE_DIR),floorplan,$(TOP_NETLIST) $(TOP_FLOW) flow/scan_swap.tcl $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib,$(TOP_ENV),flow/top_floorplan.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),pdn,$(TOP_PLACE_DIR)/floorplan.odb $(TOP_FLOW),$(TOP_ENV),flow/top_pdn.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),place_global,$(TOP_PLACE_DIR)/pdn.odb $(TOP_FLOW),$(TOP_ENV),flow/place_global.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),place_detail,$(TOP_PLACE_DIR)/place_global.odb $(TOP_FLOW),$(TOP_ENV),flow/place_detail.tcl))

# floorplan and scan targets, on the floorplan and the placed design of each level
PART_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PART_VIEWS)/pls_part.lef

# $(call check_floorplan,LEVEL,LEFS,FOLDER,SETTINGS)
check_floorplan = for stage in floorplan place_detail; do \
	  LEVEL=$(1) CHECK_LEFS="$(2)" CHECK_DEF=$(3)/$$stage.def CHECK_SETTINGS=$(4) \
	    $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: place-part
	$(call check_floorplan,part,$(PART_LEFS),$(PART_PLACE_DIR),flow/settings_part.tcl)

check-floorplan-top: place-top
	$(call check_floorplan,top,$(TOP_LEFS),$(TOP_PLACE_DIR),flow/settings_top.tcl)

# the check must fail on settings that break the targets
check-floorplan-fault: place-part
	@if ( $(call check_floorplan,part,$(PART_LEFS),$(PART_PLACE_DIR),tests/cases/floorplan_bad_settings.tcl) ); then \
	  echo "check-floorplan-fault: the check passed wrong settings"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed on wrong settings, as it must"; \
	fi

# pictures of both placed levels
# $(call picture,LEFS,DEF,PNG,WIDTH)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE=$(abspath $(3)) PICTURE_WIDTH=$(4) \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(basename $(3)).log 2>&1

layout-pictures: place-part place-top
	$(call picture,$(PART_LEFS),$(PART_PLACE_DIR)/place_detail.def,$(PART_PLACE_DIR)/place_detail.png,1600)
	$(call picture,$(TOP_LEFS),$(TOP_PLACE_DIR)/place_detail.def,$(TOP_PLACE_DIR)/place_detail.png,2400)
	$(call picture,$(PART_LEFS),$(PART_PLACE_DIR)/place_detail.def,$(PART_PLACE_DIR)/place_detail_small.png,400)
	$(call picture,$(TOP_LEFS),$(TOP_PLACE_DIR)/place_detail.def,$(TOP_PLACE_DIR)/place_detail_small.png,600)

# picture of the routed partition
.PHONY: picture-part-routed
picture-part-routed: $(PART_PLACE_DIR)/final.odb
	$(call picture,$(PART_LEFS),$(PART_PLACE_DIR)/final.def,$(PART_PLACE_DIR)/final_small.png,400)

# static drop on the placed grid, from the placement's own power
.PHONY: ir-estimate
ir-estimate: place-part place-top
	$(call layout_stage,$(PART_ENV),flow/ir_estimate.tcl,$(PART_PLACE_DIR)/logs/ir_estimate.log)
	$(call layout_stage,$(TOP_ENV),flow/ir_estimate.tcl,$(TOP_PLACE_DIR)/logs/ir_estimate.log)
	@grep -H "Percentage drop" $(PART_PLACE_DIR)/logs/ir_estimate.log $(TOP_PLACE_DIR)/logs/ir_estimate.log

# top back end, repaired in every mode at SS and FF
TOP_REPAIR_FLOW = $(TOP_FLOW) flow/top_scenes.tcl flow/steps.tcl $(LAYOUT_HOOKS) constraints/pls_top_shift.sdc \
  constraints/pls_top_capture.sdc $(PART_VIEWS)/pls_part_FF.lib $(PART_VIEWS)/pls_part_SS.latency
$(eval $(call stage_rules,$(TOP_PLACE_DIR),cts,$(TOP_PLACE_DIR)/place_detail.odb $(TOP_REPAIR_FLOW) flow/top_scan.tcl flow/scan_stitch.tcl,$(TOP_ENV),flow/top_cts.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),grt,$(TOP_PLACE_DIR)/cts.odb $(TOP_REPAIR_FLOW),$(TOP_ENV),flow/top_groute.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),drt,$(TOP_PLACE_DIR)/grt.odb $(TOP_REPAIR_FLOW),$(TOP_ENV),flow/top_droute.tcl))
$(eval $(call stage_rules,$(TOP_PLACE_DIR),final,$(TOP_PLACE_DIR)/drt.odb $(TOP_REPAIR_FLOW),$(TOP_ENV),flow/top_final.tcl))

.PHONY: cts-top route-top final-top picture-top-routed
cts-top: $(TOP_PLACE_DIR)/cts.odb
route-top: $(TOP_PLACE_DIR)/drt.odb
final-top: $(TOP_PLACE_DIR)/final.gds

# the top's layout with the routed partition's own
$(TOP_PLACE_DIR)/final.gds.sha: $(TOP_PLACE_DIR)/final.odb $(PART_PLACE_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(TOP_LEFS)" $(TOP_PLACE_DIR)/final.def $(PART_PLACE_DIR)/final.gds flow/gds_merge.py

$(TOP_PLACE_DIR)/final.gds: $(TOP_PLACE_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(TOP_PLACE_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(TOP_LEFS))" -rd macro_gds="$(abspath $(PART_PLACE_DIR)/final.gds)" \
	  > $(TOP_PLACE_DIR)/logs/gds_merge.log 2>&1 || { cat $(TOP_PLACE_DIR)/logs/gds_merge.log; exit 1; }

picture-top-routed: $(TOP_PLACE_DIR)/final.odb
	$(call picture,$(TOP_LEFS),$(TOP_PLACE_DIR)/final.def,$(TOP_PLACE_DIR)/final_small.png,600)

# the top's views from the routed top, one session a corner as for the partition; RUN names
# the run in their headers, and TOP_VIEW_RESULTS another routed top, such as the ECO's
TOP_VIEW_RESULTS ?= $(TOP_PLACE_DIR)
TOP_VIEWS = $(TOP_VIEW_RESULTS)/abstract
TOP_VIEW_SDC ?= $(TOP_SDC)
TOP_VIEW_ENV = RUN=$(or $(RUN),unnamed) $(patsubst SDC=%,SDC=$(TOP_VIEW_SDC),$(patsubst RESULTS=%,RESULTS=$(TOP_VIEW_RESULTS),$(TOP_ENV)))

.PHONY: abstract-top
abstract-top: $(TOP_VIEWS)/pls_top.lef $(TOP_VIEWS)/pls_top_SS.lib $(TOP_VIEWS)/pls_top_TT.lib \
  $(TOP_VIEWS)/pls_top_FF.lib

$(TOP_VIEWS)/views_%.sha: $(TOP_VIEW_RESULTS)/final.odb FORCE
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(TOP_VIEW_ENV)' $< $(TOP_FLOW) flow/top_abstract.tcl \
	  $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_$*.lib $(filter-out $(TOP_SDC),$(TOP_VIEW_SDC))

$(TOP_VIEWS)/pls_top.lef $(TOP_VIEWS)/pls_top_SS.lib &: $(TOP_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(TOP_VIEW_ENV),flow/top_abstract.tcl,$(TOP_VIEW_RESULTS)/logs/abstract_SS.log)

$(TOP_VIEWS)/pls_top_TT.lib: $(TOP_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(TOP_VIEW_ENV),flow/top_abstract.tcl,$(TOP_VIEW_RESULTS)/logs/abstract_TT.log)

$(TOP_VIEWS)/pls_top_FF.lib: $(TOP_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(TOP_VIEW_ENV),flow/top_abstract.tcl,$(TOP_VIEW_RESULTS)/logs/abstract_FF.log)
