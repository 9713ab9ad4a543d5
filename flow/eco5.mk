# ECO 5 on release 1.4: power recovery on the routed databases of both levels (specification,
# section "ECO 5: power recovery"). The partition's run is part-eco-5 on part-eco-4, and the
# top's eco-5 on eco-4 with the partition of part-eco-5. Each reads its release's hold-buffer
# trace.
ECO5_PART_DIR ?= build/pnr/pls_part_eco5
ECO5_DIR ?= build/pnr/pls_top_eco5
ECO5_WORK ?= build/eco5_work
ECO5_PART_VIEWS = $(ECO5_PART_DIR)/abstract
ECO5_STAGE = flow/eco5_power.tcl
ECO5_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(ECO5_PART_VIEWS)/pls_part.lef

# the traces of release 1.4: the partition's by its own target, the top's here
ECO5_PART_TRACE = $(foreach corner,SS FF,$(ECO4_PART_DIR)/reports/hold_buffers_$(corner).tsv)
ECO5_TOP_TRACE_DIR = $(ECO5_WORK)/trace_eco4
ECO5_TOP_TRACE = $(foreach corner,SS FF,$(ECO5_TOP_TRACE_DIR)/hold_buffers_$(corner).tsv)
ECO5_TOP_TRACE_ENV = LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO4_DIR) PARTITION_VIEWS=$(ECO4_PART_VIEWS)

# the top's slack at each partition pin in 1.4, which bounds what the partition's port paths may lose
ECO5_PORT_SLACKS = $(ECO5_WORK)/partition_port_slacks.tsv

ECO5_PART_ENV = LEVEL=part CORNERS=SS SDC=$(PART_SDC) RESULTS=$(ECO5_PART_DIR) RELEASE=$(ECO4_PART_DIR) \
  HOLD_TABLES="$(ECO5_PART_TRACE)" PORT_SLACKS=$(ECO5_PORT_SLACKS)
ECO5_ENV = LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO5_DIR) RELEASE=$(ECO4_DIR) PARTITION_VIEWS=$(ECO5_PART_VIEWS) \
  HOLD_TABLES="$(ECO5_TOP_TRACE)"

.PHONY: part-eco5 abstract-part-eco5 eco5-top picture-part-eco5 picture-eco5

$(ECO5_TOP_TRACE_DIR)/hold_inputs.sha: FORCE | eco3-src
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_TOP_TRACE_ENV)' $(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef \
	  $(ECO4_PART_VIEWS)/pls_part_SS.lib $(ECO4_PART_VIEWS)/pls_part_FF.lib $(ECO3_SDC) scripts/hold_buffers.tcl

$(ECO5_TOP_TRACE_DIR)/hold_buffers_%.tsv: $(ECO5_TOP_TRACE_DIR)/hold_inputs.sha
	$(call layout_stage,CORNER=$* HOLD_TABLE=$@.partial $(ECO5_TOP_TRACE_ENV),scripts/hold_buffers.tcl,$(ECO5_TOP_TRACE_DIR)/hold_buffers_$*.log)
	mv $@.partial $@

$(ECO5_WORK)/ports_inputs.sha: FORCE | eco3-src
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_TOP_TRACE_ENV)' $(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef \
	  $(ECO4_PART_VIEWS)/pls_part_SS.lib $(ECO4_PART_VIEWS)/pls_part_FF.lib $(TOP_FLOW) $(ECO3_SDC) \
	  $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc \
	  flow/eco5_load.tcl flow/power_top.tcl flow/eco5_part_ports.tcl

$(ECO5_PORT_SLACKS): $(ECO5_WORK)/ports_inputs.sha
	$(call layout_stage,RELEASE=$(ECO4_DIR) PORT_SLACKS=$@ $(ECO5_TOP_TRACE_ENV),flow/eco5_part_ports.tcl,$(ECO5_WORK)/partition_port_slacks.log)

# partition
$(ECO5_PART_DIR)/final.sha: $(ECO4_PART_DIR)/final.odb $(ECO5_PART_TRACE) $(ECO5_PORT_SLACKS) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_PART_ENV)' $(ECO4_PART_DIR)/final.odb \
	  $(ECO4_PART_DIR)/final.spef $(ECO5_PART_TRACE) $(ECO5_PORT_SLACKS) $(PART_FLOW) $(ECO5_STAGE) \
	  flow/eco5_load.tcl flow/power_part.tcl \
	  $(foreach mode,shift capture,$(subst _func,_$(mode),$(PART_SDC)))

$(ECO5_PART_DIR)/final.odb: $(ECO5_PART_DIR)/final.sha
	rm -rf $(ECO5_PART_DIR)/reports $(ECO5_PART_DIR)/logs $(ECO5_PART_VIEWS)
	mkdir -p $(ECO5_PART_DIR)/reports $(ECO5_PART_DIR)/logs
	$(call layout_stage,$(ECO5_PART_ENV),$(ECO5_STAGE),$(ECO5_PART_DIR)/logs/power.log)

$(ECO5_PART_DIR)/final.gds.sha: $(ECO5_PART_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ -s "$(PART_MACRO_LEFS)" $(ECO5_PART_DIR)/final.def flow/gds_merge.py

$(ECO5_PART_DIR)/final.gds: $(ECO5_PART_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO5_PART_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(PART_MACRO_LEFS)" > $(ECO5_PART_DIR)/logs/gds_merge.log 2>&1 \
	  || { cat $(ECO5_PART_DIR)/logs/gds_merge.log; exit 1; }

# the partition's views, one session a corner, from the released abstract stage
ECO5_PART_VIEW_ENV = VIEW_STAGE=final LEVEL=part SDC=$(PART_SDC) RESULTS=$(ECO5_PART_DIR)

$(ECO5_PART_VIEWS)/views_%.sha: $(ECO5_PART_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_PART_VIEW_ENV)' $< $(PART_FLOW) flow/part_abstract.tcl

$(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_SS.lib $(ECO5_PART_VIEWS)/pls_part_SS.latency &: \
  $(ECO5_PART_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(ECO5_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO5_PART_DIR)/logs/abstract_SS.log)

$(ECO5_PART_VIEWS)/pls_part_TT.lib: $(ECO5_PART_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(ECO5_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO5_PART_DIR)/logs/abstract_TT.log)

$(ECO5_PART_VIEWS)/pls_part_FF.lib: $(ECO5_PART_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(ECO5_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO5_PART_DIR)/logs/abstract_FF.log)

part-eco5: $(ECO5_PART_DIR)/final.gds
abstract-part-eco5: $(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_SS.lib \
  $(ECO5_PART_VIEWS)/pls_part_TT.lib $(ECO5_PART_VIEWS)/pls_part_FF.lib

# top
ECO5_TOP_INPUTS = $(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef $(TOP_FLOW) $(ECO3_SDC) \
  $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc \
  $(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_SS.lib $(ECO5_PART_VIEWS)/pls_part_FF.lib \
  $(ECO5_TOP_TRACE) $(ECO5_STAGE) flow/eco5_load.tcl flow/power_top.tcl

$(ECO5_DIR)/final.sha: $(ECO4_DIR)/final.odb $(ECO5_TOP_TRACE) abstract-part-eco5 FORCE | eco3-src
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_ENV)' $(ECO5_TOP_INPUTS)

$(ECO5_DIR)/final.odb: $(ECO5_DIR)/final.sha
	rm -rf $(ECO5_DIR)/reports $(ECO5_DIR)/logs
	mkdir -p $(ECO5_DIR)/reports $(ECO5_DIR)/logs
	$(call layout_stage,$(ECO5_ENV),$(ECO5_STAGE),$(ECO5_DIR)/logs/power.log)

$(ECO5_DIR)/final.gds.sha: $(ECO5_DIR)/final.odb $(ECO5_PART_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(ECO5_TOP_LEFS)" $(ECO5_DIR)/final.def $(ECO5_PART_DIR)/final.gds flow/gds_merge.py

$(ECO5_DIR)/final.gds: $(ECO5_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO5_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(ECO5_TOP_LEFS))" -rd macro_gds="$(abspath $(ECO5_PART_DIR)/final.gds)" \
	  > $(ECO5_DIR)/logs/gds_merge.log 2>&1 || { cat $(ECO5_DIR)/logs/gds_merge.log; exit 1; }

eco5-top: $(ECO5_DIR)/final.gds

# pictures with the changed cells marked
picture-part-eco5: $(ECO5_PART_DIR)/final.odb
	PICTURE_CELLS=$(abspath $(ECO5_PART_DIR)/reports/power_cells.tsv) \
	  $(call picture,$(PART_LEFS),$(ECO5_PART_DIR)/final.def,$(ECO5_PART_DIR)/power.png,800)

picture-eco5: $(ECO5_DIR)/final.odb
	PICTURE_CELLS=$(abspath $(ECO5_DIR)/reports/power_cells.tsv) \
	  $(call picture,$(ECO5_TOP_LEFS),$(ECO5_DIR)/final.def,$(ECO5_DIR)/power.png,1200)
