# ECO 3 on the routed 1.2 top: the shared ECO stage from the ECO 2 database, with the
# patched constraints; the ends that the change reaches include its whole fan-out
ECO3_DIR ?= build/pnr/pls_top_eco3
ECO3_ENV = LEVEL=top ECO=eco3 ECO_FANOUT_ENDS=1 SDC=$(ECO3_SDC) RESULTS=$(ECO3_DIR) RELEASE=$(ECO2_DIR) \
  PARTITION_VIEWS=$(PART_VIEWS)

.PHONY: eco3-top picture-eco3 picture-eco3-cells

$(ECO3_DIR)/final.sha: $(ECO2_DIR)/final.odb $(ECO3_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO3_ENV)' $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef \
	  $(TOP_REPAIR_FLOW) $(ECO3_SDC) $(ECO3_SRC)/constraints/pls_top_shift.sdc \
	  $(ECO3_SRC)/constraints/pls_top_capture.sdc eco/eco_procs.tcl eco/eco3_netlist.tcl flow/top_eco.tcl

$(ECO3_DIR)/final.odb: $(ECO3_DIR)/final.sha
	rm -rf $(ECO3_DIR)/reports $(ECO3_DIR)/logs
	mkdir -p $(ECO3_DIR)/reports $(ECO3_DIR)/logs
	$(call layout_stage,$(ECO3_ENV),flow/top_eco.tcl,$(ECO3_DIR)/logs/eco3.log)

$(ECO3_DIR)/final.gds.sha: $(ECO3_DIR)/final.odb $(PART_PLACE_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(TOP_LEFS)" $(ECO3_DIR)/final.def $(PART_PLACE_DIR)/final.gds flow/gds_merge.py

$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO3_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(TOP_LEFS))" -rd macro_gds="$(abspath $(PART_PLACE_DIR)/final.gds)" \
	  > $(ECO3_DIR)/logs/gds_merge.log 2>&1 || { cat $(ECO3_DIR)/logs/gds_merge.log; exit 1; }

eco3-top: $(ECO3_DIR)/final.gds

picture-eco3: $(ECO3_DIR)/final.odb
	$(call picture,$(TOP_LEFS),$(ECO3_DIR)/final.def,$(ECO3_DIR)/final_small.png,600)

# the ECO's cells marked in a window around them
picture-eco3-cells: $(ECO3_DIR)/final.odb
	PICTURE_AREA="0 0 70 140" PICTURE_CELLS=$(abspath $(ECO3_DIR)/reports/eco3_cells.txt) \
	  $(call picture,$(TOP_LEFS),$(ECO3_DIR)/final.def,$(ECO3_DIR)/eco3_cells.png,800)
