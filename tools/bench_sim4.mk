# the top bench's short run in the four-state simulator; sources and run names come from
# scripts/bench.mk
BENCH_SIM4_SEED ?= 1

.PHONY: bench-four-state

bench-four-state: $(BENCH_SOURCES) $(BENCH_VECTORS)
	@mkdir -p $(BENCH_BUILD)/sim4
	@$(SIM4) $(BENCH_SOURCES) --top pls_tb --seed $(BENCH_SIM4_SEED) --timescale 1ns/1ps \
	  +$(subst $(comma), +,$(BENCH_SHORT_RUN)) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim4/run.log 2>&1; code=$$?; \
	grep -v '^- ' $(BENCH_BUILD)/sim4/run.log | tail -n 8; \
	[ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_BUILD)/sim4/run.log | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/sim4/run.log
