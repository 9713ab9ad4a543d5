# ECO 1 on the routed 1.0 top: one stage from the 1.0 database, then the GDS
ECO1_DIR ?= build/pnr/pls_top_eco1
ECO1_ENV = LEVEL=top ECO=eco1 SDC=$(TOP_SDC) RESULTS=$(ECO1_DIR) RELEASE=$(TOP_PLACE_DIR) PARTITION_VIEWS=$(PART_VIEWS)

.PHONY: eco1-top picture-eco1 picture-eco1-cells

$(ECO1_DIR)/final.sha: $(TOP_PLACE_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO1_ENV)' $(TOP_PLACE_DIR)/final.odb $(TOP_PLACE_DIR)/final.spef \
	  $(TOP_REPAIR_FLOW) eco/eco_procs.tcl eco/eco1_netlist.tcl flow/top_eco.tcl

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.sha
	rm -rf $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	mkdir -p $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	$(call layout_stage,$(ECO1_ENV),flow/top_eco.tcl,$(ECO1_DIR)/logs/eco1.log)

$(ECO1_DIR)/final.gds.sha: $(ECO1_DIR)/final.odb $(PART_PLACE_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(TOP_LEFS)" $(ECO1_DIR)/final.def $(PART_PLACE_DIR)/final.gds flow/gds_merge.py

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO1_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(TOP_LEFS))" -rd macro_gds="$(abspath $(PART_PLACE_DIR)/final.gds)" \
	  > $(ECO1_DIR)/logs/gds_merge.log 2>&1 || { cat $(ECO1_DIR)/logs/gds_merge.log; exit 1; }

eco1-top: $(ECO1_DIR)/final.gds

picture-eco1: $(ECO1_DIR)/final.odb
	$(call picture,$(TOP_LEFS),$(ECO1_DIR)/final.def,$(ECO1_DIR)/final_small.png,600)

# the ECO's cells marked in a window around them
picture-eco1-cells: $(ECO1_DIR)/final.odb
	PICTURE_AREA="30 0 70 45" PICTURE_CELLS=$(abspath $(ECO1_DIR)/reports/eco1_cells.txt) \
	  $(call picture,$(TOP_LEFS),$(ECO1_DIR)/final.def,$(ECO1_DIR)/eco1_cells.png,800)
