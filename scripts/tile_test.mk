VERILATOR ?= verilator
TILE_TEST_BUILD ?= build/tile
TILE_TEST_SEEDS ?= 1 2
TILE_TEST_JOBS ?= 4

TILE_TEST_RTL := $(shell python3 scripts/rtl_files.py pls_tile_engine 2>/dev/null)
TILE_TEST_PART := $(filter-out $(TILE_TEST_RTL),$(shell python3 scripts/rtl_files.py pls_part 2>/dev/null))
TILE_TEST_MODELS := macros/fakeregfile_128x64.v macros/fakeram_256x64.v macros/asap7_cells.v
TILE_TEST_SOURCES := $(TILE_TEST_RTL) $(TILE_TEST_PART) $(TILE_TEST_MODELS) tb/pls_tile_tb.sv

# the bench's loops over whole tiles stay loops; unrolled and inlined they grow
# the C++ beyond what the compiler can take
TILE_TEST_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  --x-assign unique --x-initial unique -j $(TILE_TEST_JOBS) --top-module pls_tile_tb

.PHONY: tile-test tile-lint

# warnings in the package, the cell models and the converters are not the engine's
# own; rlast and the low response bit are read by no one, since beats are counted
$(TILE_TEST_BUILD)/waivers.vlt: scripts/tile_test.mk
	@mkdir -p $(TILE_TEST_BUILD)
	@printf '%s\n' '`verilator_config' 'lint_off -file "*macros/*"' 'lint_off -file "*pls_pkg.sv"' \
	  'lint_off -file "*_channel.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*pls_axi_master.sv" -match "*m_axi_rlast*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*pls_axi_master.sv" -match "*m_axi_?resp*"' > $@

# the bench is built twice: with its own partition models, and with four pls_part
$(TILE_TEST_BUILD)/models/Vpls_tile_tb: $(TILE_TEST_SOURCES)
	@mkdir -p $(TILE_TEST_BUILD)
	$(VERILATOR) $(TILE_TEST_FLAGS) -Mdir $(@D) $(TILE_TEST_SOURCES) > $(TILE_TEST_BUILD)/models.log 2>&1 \
	  || (tail -n 30 $(TILE_TEST_BUILD)/models.log; exit 1)

$(TILE_TEST_BUILD)/partitions/Vpls_tile_tb: $(TILE_TEST_SOURCES)
	@mkdir -p $(TILE_TEST_BUILD)
	$(VERILATOR) $(TILE_TEST_FLAGS) -GREAL_PARTITIONS=1 -Mdir $(@D) $(TILE_TEST_SOURCES) \
	  > $(TILE_TEST_BUILD)/partitions.log 2>&1 || (tail -n 30 $(TILE_TEST_BUILD)/partitions.log; exit 1)

# every run must exit 0 and end on the pass line; flops start at random values
tile-test: $(TILE_TEST_BUILD)/models/Vpls_tile_tb $(TILE_TEST_BUILD)/partitions/Vpls_tile_tb
	@passed=0; failed=0; \
	for variant in models partitions; do \
	  for seed in $(TILE_TEST_SEEDS); do \
	    log=$(TILE_TEST_BUILD)/$$variant-$$seed.log; \
	    $(TILE_TEST_BUILD)/$$variant/Vpls_tile_tb +seed=$$seed +verilator+seed+$$seed \
	      +verilator+rand+reset+2 +verilator+quiet > $$log 2>&1; \
	    code=$$?; \
	    grep '^RATE' $$log | sed "s/^/$$variant: /"; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "pass $$variant seed $$seed"; \
	      passed=$$((passed + 1)); \
	    else \
	      echo "FAIL $$variant seed $$seed (exit $$code, see $$log)"; \
	      grep -m 5 -E "ERROR|Assertion|%Error|BENCH" $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "tile-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

tile-lint: $(TILE_TEST_BUILD)/waivers.vlt
	$(VERILATOR) --lint-only -Wall --top-module pls_tile_engine $(TILE_TEST_BUILD)/waivers.vlt \
	  $(TILE_TEST_RTL) $(TILE_TEST_MODELS)
