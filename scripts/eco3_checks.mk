# the project's own checks and the hand-off views of the 1.3 top: ECO 1's targets on the ECO 3
# folder, run name and patched constraints, with the 1.0 LEF as the reference
ECO3_CHECK_VARS = ECO1_RESULTS=$(ECO3_DIR) ECO1_RUN=eco-3 ECO1_SDC_DIR=$(ECO3_SRC)/constraints
ECO3_FLAT_DIR = build/flat_timing_eco3
ECO3_HANDOFF_DIR = build/handoff/pls_top_eco3

.PHONY: eco3-checks

eco3-checks: eco3-src
	@$(MAKE) --no-print-directory eco1-checks $(ECO3_CHECK_VARS)
