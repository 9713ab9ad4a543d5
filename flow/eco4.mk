# ECO 4 on release 1.3: spare groups in free sites of both levels, each a placement ECO on its
# routed database (specification, section "ECO 4: spare cells"). The partition's run is
# part-eco-4 on part-route-3, and the top's eco-4 on eco-3 with the partition of part-eco-4.
ECO4_PART_DIR ?= build/pnr/pls_part_eco4
ECO4_DIR ?= build/pnr/pls_top_eco4
ECO4_PART_VIEWS = $(ECO4_PART_DIR)/abstract
ECO4_STAGE = flow/eco4_spares.tcl flow/spares_part.tcl
ECO4_PART_ENV = LEVEL=part CORNERS="SS FF" SDC=$(PART_SDC) RESULTS=$(ECO4_PART_DIR) RELEASE=$(PART_PLACE_DIR)
ECO4_ENV = LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO4_DIR) RELEASE=$(ECO3_DIR) PARTITION_VIEWS=$(ECO4_PART_VIEWS)
ECO4_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(ECO4_PART_VIEWS)/pls_part.lef

.PHONY: part-eco4 abstract-part-eco4 eco4-top picture-part-eco4 picture-eco4

# partition
$(ECO4_PART_DIR)/final.sha: $(PART_PLACE_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO4_PART_ENV)' $(PART_PLACE_DIR)/final.odb $(PART_FLOW) \
	  $(ECO4_STAGE)

$(ECO4_PART_DIR)/final.odb: $(ECO4_PART_DIR)/final.sha
	rm -rf $(ECO4_PART_DIR)/reports $(ECO4_PART_DIR)/logs $(ECO4_PART_VIEWS)
	mkdir -p $(ECO4_PART_DIR)/reports $(ECO4_PART_DIR)/logs
	$(call layout_stage,$(ECO4_PART_ENV),flow/eco4_spares.tcl,$(ECO4_PART_DIR)/logs/spares.log)

$(ECO4_PART_DIR)/final.gds.sha: $(ECO4_PART_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ -s "$(PART_MACRO_LEFS)" $(ECO4_PART_DIR)/final.def flow/gds_merge.py

$(ECO4_PART_DIR)/final.gds: $(ECO4_PART_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO4_PART_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(PART_MACRO_LEFS)" > $(ECO4_PART_DIR)/logs/gds_merge.log 2>&1 \
	  || { cat $(ECO4_PART_DIR)/logs/gds_merge.log; exit 1; }

# the partition's views, one session a corner, from the released abstract stage
ECO4_PART_VIEW_ENV = VIEW_STAGE=final LEVEL=part SDC=$(PART_SDC) RESULTS=$(ECO4_PART_DIR)

$(ECO4_PART_VIEWS)/views_%.sha: $(ECO4_PART_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO4_PART_VIEW_ENV)' $< $(PART_FLOW) flow/part_abstract.tcl

$(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_SS.lib $(ECO4_PART_VIEWS)/pls_part_SS.latency &: \
  $(ECO4_PART_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(ECO4_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO4_PART_DIR)/logs/abstract_SS.log)

$(ECO4_PART_VIEWS)/pls_part_TT.lib: $(ECO4_PART_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(ECO4_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO4_PART_DIR)/logs/abstract_TT.log)

$(ECO4_PART_VIEWS)/pls_part_FF.lib: $(ECO4_PART_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(ECO4_PART_VIEW_ENV),flow/part_abstract.tcl,$(ECO4_PART_DIR)/logs/abstract_FF.log)

part-eco4: $(ECO4_PART_DIR)/final.gds
abstract-part-eco4: $(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_SS.lib \
  $(ECO4_PART_VIEWS)/pls_part_TT.lib $(ECO4_PART_VIEWS)/pls_part_FF.lib

# top
ECO4_TOP_INPUTS = $(ECO3_DIR)/final.odb $(ECO3_DIR)/final.spef $(TOP_REPAIR_FLOW) $(ECO3_SDC) \
  $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc \
  $(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_SS.lib $(ECO4_PART_VIEWS)/pls_part_FF.lib \
  $(ECO4_STAGE) flow/spares_top.tcl

$(ECO4_DIR)/final.sha: $(ECO3_DIR)/final.odb $(ECO3_SRC)/applied abstract-part-eco4 FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO4_ENV)' $(ECO4_TOP_INPUTS)

$(ECO4_DIR)/final.odb: $(ECO4_DIR)/final.sha
	rm -rf $(ECO4_DIR)/reports $(ECO4_DIR)/logs
	mkdir -p $(ECO4_DIR)/reports $(ECO4_DIR)/logs
	$(call layout_stage,$(ECO4_ENV),flow/eco4_spares.tcl,$(ECO4_DIR)/logs/spares.log)

$(ECO4_DIR)/final.gds.sha: $(ECO4_DIR)/final.odb $(ECO4_PART_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(ECO4_TOP_LEFS)" $(ECO4_DIR)/final.def $(ECO4_PART_DIR)/final.gds flow/gds_merge.py

$(ECO4_DIR)/final.gds: $(ECO4_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO4_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(ECO4_TOP_LEFS))" -rd macro_gds="$(abspath $(ECO4_PART_DIR)/final.gds)" \
	  > $(ECO4_DIR)/logs/gds_merge.log 2>&1 || { cat $(ECO4_DIR)/logs/gds_merge.log; exit 1; }

eco4-top: $(ECO4_DIR)/final.gds

# pictures with the spare groups marked
picture-part-eco4: $(ECO4_PART_DIR)/final.odb
	PICTURE_CELLS=$(abspath $(ECO4_PART_DIR)/reports/spare_cells.tsv) \
	  $(call picture,$(PART_LEFS),$(ECO4_PART_DIR)/final.def,$(ECO4_PART_DIR)/spares.png,800)

picture-eco4: $(ECO4_DIR)/final.odb
	PICTURE_CELLS=$(abspath $(ECO4_DIR)/reports/spare_cells.tsv) \
	  $(call picture,$(ECO4_TOP_LEFS),$(ECO4_DIR)/final.def,$(ECO4_DIR)/spares.png,1200)
