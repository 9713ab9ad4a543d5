# the project's own checks and the hand-off views of the 1.2 top: ECO 1's targets on the ECO 2
# folder, run name and patched constraints, with the 1.0 LEF as the reference
ECO2_CHECK_VARS = ECO1_RESULTS=$(ECO2_DIR) ECO1_RUN=eco-2 ECO1_SDC_DIR=$(ECO2_SRC)/constraints
ECO2_FLAT_DIR = build/flat_timing_eco2
ECO2_HANDOFF_DIR = build/handoff/pls_top_eco2

.PHONY: eco2-checks

eco2-checks: eco2-src
	@$(MAKE) --no-print-directory eco1-checks $(ECO2_CHECK_VARS)
