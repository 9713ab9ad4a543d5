# hand-off views of both levels, collected from the routed layouts

HANDOFF_DIR ?= build/handoff

.PHONY: handoff

$(HANDOFF_DIR)/pls_top.spef: build/pnr/pls_top/final.odb scripts/extract_spef.tcl
	mkdir -p $(HANDOFF_DIR)
	LEVEL=top RESULTS=build/pnr/pls_top DB=$< SPEF=$@ \
	  $(call run_layout,scripts/extract_spef.tcl,$(HANDOFF_DIR)/extract_top.log)

handoff: final-part abstract-part final-top abstract-top check-pin-order $(FLAT_DIR)/pls_part.spef \
  $(HANDOFF_DIR)/pls_top.spef
	rm -rf $(HANDOFF_DIR)/pls_part $(HANDOFF_DIR)/pls_top
	mkdir -p $(HANDOFF_DIR)/pls_part $(HANDOFF_DIR)/pls_top
	cp build/pnr/pls_part/final.gds $(HANDOFF_DIR)/pls_part/pls_part.gds
	cp build/pnr/pls_part/final.v $(HANDOFF_DIR)/pls_part/pls_part.v
	cp $(FLAT_DIR)/pls_part.spef $(HANDOFF_DIR)/pls_part/pls_part.spef
	cp $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib $(PART_VIEWS)/pls_part_TT.lib \
	  $(PART_VIEWS)/pls_part_FF.lib $(HANDOFF_DIR)/pls_part/
	cp constraints/pls_part_func.sdc constraints/pls_part_shift.sdc constraints/pls_part_capture.sdc \
	  $(HANDOFF_DIR)/pls_part/
	cp build/pnr/pls_top/final.gds $(HANDOFF_DIR)/pls_top/pls_top.gds
	cp build/pnr/pls_top/final.v $(HANDOFF_DIR)/pls_top/pls_top.v
	cp $(HANDOFF_DIR)/pls_top.spef $(HANDOFF_DIR)/pls_top/pls_top.spef
	cp constraints/pls_top_func.sdc constraints/pls_top_shift.sdc constraints/pls_top_capture.sdc \
	  $(HANDOFF_DIR)/pls_top/
	cp $(TOP_VIEWS)/pls_top.lef $(TOP_VIEWS)/pls_top_SS.lib $(TOP_VIEWS)/pls_top_TT.lib \
	  $(TOP_VIEWS)/pls_top_FF.lib $(HANDOFF_DIR)/pls_top/
	cp $(TOP_PIN_ORDER) $(HANDOFF_DIR)/pls_top/shader_pin_order.txt
	@echo "handoff: views of both levels in $(HANDOFF_DIR)"
