# layout stages of both levels, through placement and the partition's views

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

PART_FLOW = flow/common.tcl flow/settings_part.tcl
TOP_FLOW = flow/common.tcl flow/settings_top.tcl
PART_ENV = LEVEL=part NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) RESULTS=$(PART_PLACE_DIR)
TOP_ENV = LEVEL=top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_PLACE_DIR) PARTITION_VIEWS=$(PART_VIEWS)

# $(call layout_stage,ENV,SCRIPT,LOG)
layout_stage = mkdir -p $(dir $(3)) && $(1) $(call run_layout,$(2),$(3)) || { tail -20 $(3); exit 1; }

# partition
$(PART_PLACE_DIR)/floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(PART_FLOW) flow/part_floorplan.tcl flow/scan_swap.tcl
	$(call layout_stage,$(PART_ENV),flow/part_floorplan.tcl,$(@D)/logs/floorplan.log)

$(PART_PLACE_DIR)/pdn.odb: $(PART_PLACE_DIR)/floorplan.odb flow/part_pdn.tcl
	$(call layout_stage,$(PART_ENV),flow/part_pdn.tcl,$(@D)/logs/pdn.log)

$(PART_PLACE_DIR)/place_global.odb: $(PART_PLACE_DIR)/pdn.odb flow/place_global.tcl
	$(call layout_stage,$(PART_ENV),flow/place_global.tcl,$(@D)/logs/place_global.log)

$(PART_PLACE_DIR)/place_detail.odb: $(PART_PLACE_DIR)/place_global.odb flow/place_detail.tcl
	$(call layout_stage,$(PART_ENV),flow/place_detail.tcl,$(@D)/logs/place_detail.log)

# one session a corner, so that each view has its own corner's delays
$(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib: $(PART_PLACE_DIR)/place_detail.odb flow/part_abstract.tcl
	$(call layout_stage,CORNER=SS $(PART_ENV),flow/part_abstract.tcl,$(PART_PLACE_DIR)/logs/abstract_SS.log)

$(PART_VIEWS)/pls_part_%.lib: $(PART_PLACE_DIR)/place_detail.odb flow/part_abstract.tcl
	$(call layout_stage,CORNER=$* $(PART_ENV),flow/part_abstract.tcl,$(PART_PLACE_DIR)/logs/abstract_$*.log)

# top
$(TOP_PLACE_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW) flow/top_floorplan.tcl flow/scan_swap.tcl \
  $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib
	$(call layout_stage,$(TOP_ENV),flow/top_floorplan.tcl,$(@D)/logs/floorplan.log)

$(TOP_PLACE_DIR)/pdn.odb: $(TOP_PLACE_DIR)/floorplan.odb flow/top_pdn.tcl
	$(call layout_stage,$(TOP_ENV),flow/top_pdn.tcl,$(@D)/logs/pdn.log)

$(TOP_PLACE_DIR)/place_global.odb: $(TOP_PLACE_DIR)/pdn.odb flow/place_global.tcl
	$(call layout_stage,$(TOP_ENV),flow/place_global.tcl,$(@D)/logs/place_global.log)

$(TOP_PLACE_DIR)/place_detail.odb: $(TOP_PLACE_DIR)/place_global.odb flow/place_detail.tcl
	$(call layout_stage,$(TOP_ENV),flow/place_detail.tcl,$(@D)/logs/place_detail.log)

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

# static drop on the placed grid, from the placement's own power
.PHONY: ir-estimate
ir-estimate: place-part place-top
	$(call layout_stage,$(PART_ENV),flow/ir_estimate.tcl,$(PART_PLACE_DIR)/logs/ir_estimate.log)
	$(call layout_stage,$(TOP_ENV),flow/ir_estimate.tcl,$(TOP_PLACE_DIR)/logs/ir_estimate.log)
	@grep -H "Percentage drop" $(PART_PLACE_DIR)/logs/ir_estimate.log $(TOP_PLACE_DIR)/logs/ir_estimate.log
