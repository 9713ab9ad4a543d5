# ECO 2 on the routed 1.1 top: the same stage as ECO 1's, from the ECO 1 database, with the
# patched constraints; the ends that the change reaches include its whole fan-out
ECO2_DIR ?= build/pnr/pls_top_eco2
ECO2_ENV = LEVEL=top ECO=eco2 ECO_FANOUT_ENDS=1 SDC=$(ECO2_SDC) RESULTS=$(ECO2_DIR) RELEASE=$(ECO1_DIR) \
  PARTITION_VIEWS=$(PART_VIEWS)

.PHONY: eco2-top picture-eco2 picture-eco2-cells

$(ECO2_DIR)/final.sha: $(ECO1_DIR)/final.odb $(ECO2_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO2_ENV)' $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.spef \
	  $(TOP_REPAIR_FLOW) $(ECO2_SDC) $(ECO2_SRC)/constraints/pls_top_shift.sdc \
	  $(ECO2_SRC)/constraints/pls_top_capture.sdc eco/eco_procs.tcl eco/eco2_netlist.tcl flow/top_eco.tcl

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.sha
	rm -rf $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	$(call layout_stage,$(ECO2_ENV),flow/top_eco.tcl,$(ECO2_DIR)/logs/eco2.log)

$(ECO2_DIR)/final.gds.sha: $(ECO2_DIR)/final.odb $(PART_PLACE_DIR)/final.gds FORCE
	@scripts/stamp.sh $@ -s "$(TOP_LEFS)" $(ECO2_DIR)/final.def $(PART_PLACE_DIR)/final.gds flow/gds_merge.py

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.gds.sha
	klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO2_DIR)/final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(abspath $(TOP_LEFS))" -rd macro_gds="$(abspath $(PART_PLACE_DIR)/final.gds)" \
	  > $(ECO2_DIR)/logs/gds_merge.log 2>&1 || { cat $(ECO2_DIR)/logs/gds_merge.log; exit 1; }

eco2-top: $(ECO2_DIR)/final.gds

picture-eco2: $(ECO2_DIR)/final.odb
	$(call picture,$(TOP_LEFS),$(ECO2_DIR)/final.def,$(ECO2_DIR)/final_small.png,600)

# the ECO's cells marked in a window around them
picture-eco2-cells: $(ECO2_DIR)/final.odb
	PICTURE_AREA="0 0 70 132" PICTURE_CELLS=$(abspath $(ECO2_DIR)/reports/eco2_cells.txt) \
	  $(call picture,$(TOP_LEFS),$(ECO2_DIR)/final.def,$(ECO2_DIR)/eco2_cells.png,800)
