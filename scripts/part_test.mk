VERILATOR ?= verilator
PART_TEST_BUILD ?= build/part
PART_TEST_RUNS ?= rate random tile reset formats cases
PART_TEST_JOBS ?= 8

PART_TEST_RTL := $(shell python3 scripts/rtl_files.py pls_part 2>/dev/null)
PART_TEST_MODELS := macros/fakeram_256x64.v macros/asap7_cells.v
PART_TEST_SOURCES := $(PART_TEST_RTL) $(PART_TEST_MODELS) tb/pls_part_tb.sv
PART_TEST_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j $(PART_TEST_JOBS) --top-module pls_part_tb

.PHONY: part-test part-lint

# warnings in the package and the cell models are not the partition's own
$(PART_TEST_BUILD)/waivers.vlt: scripts/part_test.mk
	@mkdir -p $(PART_TEST_BUILD)
	@printf '%s\n' '`verilator_config' 'lint_off -file "*macros/*"' 'lint_off -file "*pls_pkg.sv"' > $@

# the bench is built twice, the second time with two converters a stage
$(PART_TEST_BUILD)/conv4/Vpls_part_tb: $(PART_TEST_SOURCES)
	@mkdir -p $(PART_TEST_BUILD)
	$(VERILATOR) $(PART_TEST_FLAGS) -Mdir $(@D) $(PART_TEST_SOURCES) > $(PART_TEST_BUILD)/conv4.log 2>&1 \
	  || (tail -n 30 $(PART_TEST_BUILD)/conv4.log; exit 1)

# The bench keeps the design's parameters, so the second build takes a copy of the top with
# its default changed. The copy is refused unless exactly that one line changed.
PART_TEST_TOP ?= rtl/pls_part.sv
PART_TEST_CONV2 := $(PART_TEST_BUILD)/conv2/pls_part.sv

$(PART_TEST_CONV2): $(PART_TEST_TOP)
	@mkdir -p $(@D)
	sed 's/^\( *parameter int CONV_CH = \)4$$/\12/' $< > $@.new
	@if [ "$$(diff $< $@.new | grep -c '^>')" != 1 ] || ! grep -q '^ *parameter int CONV_CH = 2$$' $@.new; then \
	  echo "part-test: $< has no CONV_CH default of 4 to change"; exit 1; \
	fi
	mv $@.new $@

$(PART_TEST_BUILD)/conv2/Vpls_part_tb: $(PART_TEST_CONV2) $(PART_TEST_SOURCES)
	$(VERILATOR) $(PART_TEST_FLAGS) -Mdir $(@D) $(filter-out %/pls_part.sv,$(PART_TEST_SOURCES)) $(PART_TEST_CONV2) \
	  > $(PART_TEST_BUILD)/conv2.log 2>&1 || (tail -n 30 $(PART_TEST_BUILD)/conv2.log; exit 1)

# every run must exit 0 and end on the pass line; flops start at random values
part-test: $(PART_TEST_BUILD)/conv4/Vpls_part_tb $(PART_TEST_BUILD)/conv2/Vpls_part_tb
	@passed=0; failed=0; seed=11; \
	for conv in 4 2; do \
	  width=conv$$conv; \
	  for run in $(PART_TEST_RUNS); do \
	    seed=$$((seed + 1)); \
	    log=$(PART_TEST_BUILD)/$$width-$$run.log; \
	    $(PART_TEST_BUILD)/$$width/Vpls_part_tb +run=$$run +conv_ch=$$conv +seed=$$seed +verilator+seed+$$seed \
	      +verilator+rand+reset+2 +verilator+quiet > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "pass $$width $$run"; \
	      passed=$$((passed + 1)); \
	    else \
	      echo "FAIL $$width $$run (exit $$code, see $$log)"; \
	      grep -m 5 -E "ERROR|Assertion|%Error" $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "part-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

part-lint: $(PART_TEST_BUILD)/waivers.vlt
	$(VERILATOR) --lint-only -Wall --top-module pls_part $(PART_TEST_BUILD)/waivers.vlt $(PART_TEST_RTL) $(PART_TEST_MODELS)
	$(VERILATOR) --lint-only -Wall --top-module pls_part -GCONV_CH=2 $(PART_TEST_BUILD)/waivers.vlt $(PART_TEST_RTL) $(PART_TEST_MODELS)
