VERILATOR ?= verilator
BENCH_BUILD ?= build/bench
BENCH_PERIOD ?= 0.943
BENCH_JOBS ?= 8

PYTHON ?= python3

# pls_top and what it instantiates, the package first
BENCH_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py pls_top 2>/dev/null)
BENCH_MODELS := macros/fakeram_256x64.v macros/fakeregfile_128x64.v macros/asap7_cells.v
BENCH_TB := tb/pls_tb_ref.sv tb/pls_tb_shader.sv tb/pls_tb_lite.sv tb/pls_tb_l2.sv tb/pls_tb.sv
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_VECTORS := tests/cases/conv_pack.hex tests/cases/conv_unpack.hex

# runs as the sign-off names them: the plusargs joined by commas
BENCH_RUNS ?= test=workload test=random,seed=1 test=random,seed=2 test=formats test=swap test=core_reset \
  test=lite_reset test=errors test=mapping test=order
BENCH_SHORT_RUN ?= test=order

BENCH_BIN = $(BENCH_BUILD)/obj/pls_tb

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	@test -n "$(BENCH_RTL)" || { echo "bench: rtl/pls_top.sv is not there yet"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pls_tb -j $(BENCH_JOBS) \
	  -Mdir $(BENCH_BUILD)/obj -o pls_tb $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1)

# every run from the repository root; a run passes on exit 0 with BENCH PASS as its last
# line and no failure printed
bench: $(BENCH_BIN) $(BENCH_VECTORS)
	@mkdir -p $(BENCH_BUILD)/logs; failed=0; started=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/$$run.log; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BIN) +$$(echo $$run | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-24s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-24s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$started" | bc); \
	exit $$failed

# one run, by name: make bench-run RUN=test=random,seed=3
bench-run: $(BENCH_BIN)
	@mkdir -p $(BENCH_BUILD)/logs
	@$(BENCH_BIN) +$(subst $(comma), +,$(RUN)) +period_ns=$(BENCH_PERIOD) | grep -v '^- '

comma := ,

ifndef SIM4
include tools/tools.mk
endif
include tools/bench_sim4.mk
