# the project's own checks and the hand-off views of the 1.3 top: ECO 1's targets on the ECO 3
# folder, run name and patched constraints, with the 1.0 LEF as the reference
ECO3_CHECK_VARS = ECO1_RESULTS=$(ECO3_DIR) ECO1_RUN=eco-3 ECO1_SDC_DIR=$(ECO3_SRC)/constraints
ECO3_FLAT_DIR = build/flat_timing_eco3
ECO3_HANDOFF_DIR = build/handoff/pls_top_eco3

.PHONY: eco3-checks

eco3-checks: eco3-src
	@$(MAKE) --no-print-directory eco1-checks $(ECO3_CHECK_VARS)

# the reset pins' paths to the ports that they gate, as a table beside the stage's reports
ECO3_DIR ?= build/pnr/pls_top_eco3

.PHONY: eco3-reset-paths

eco3-reset-paths: $(ECO3_DIR)/final.odb
	$(call layout_stage,LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO3_DIR) PARTITION_VIEWS=$(PART_VIEWS),scripts/reset_paths.tcl,$(ECO3_DIR)/logs/reset_paths.log)
	@cat $(ECO3_DIR)/reports/reset_paths.txt
