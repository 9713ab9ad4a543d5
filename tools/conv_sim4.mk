# the converter bench in the four-state simulator; the sources and vectors come from
# scripts/conv_test.mk
CONV_SIM4_SEED ?= 1

.PHONY: conv-test-4state

conv-test-4state: $(CONV_SOURCES) $(CONV_VECTORS)
	@mkdir -p $(CONV_BUILD)/sim4
	@$(SIM4) $(CONV_SOURCES) --top pls_conv_tb --seed $(CONV_SIM4_SEED) > $(CONV_BUILD)/sim4/run.log 2>&1; code=$$?; \
	tail -n 8 $(CONV_BUILD)/sim4/run.log; \
	[ $$code -eq 0 ] && [ "$$(tail -n 1 $(CONV_BUILD)/sim4/run.log)" = "BENCH PASS" ]
