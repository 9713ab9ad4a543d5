# function checks of ECO 3 on the patched copy under build/eco3/src

ECO3_TB = $(patsubst tb/%,$(ECO3_SRC)/tb/%,$(BENCH_TB))
ECO3_BENCH_RUNS ?= $(ECO2_BENCH_RUNS) test=reset_ports
ECO3_SIM4_RUNS ?= test=order test=pitch_hold test=reset_entry test=reset_ports

ECO3_MUTANTS ?= $(sort $(wildcard eco/mutants3/*.patch))
ECO3_MUTANT_RUNS ?= test=reset_ports test=reset_entry test=lite_reset test=errors
ECO3_MUTANT_SECONDS ?= 300

.PHONY: eco3-function eco3-bench eco3-bench-four-state eco3-mutants-changed eco3-top-smoke

eco3-function: eco3-src
	$(SIGNOFF) run signoff/pls_top_eco3.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco3_function

eco3-bench: eco3-src
	$(call eco_bench,$(ECO3_BUILD)/bench,$(ECO3_RTL),$(ECO3_TB)) bench BENCH_RUNS="$(ECO3_BENCH_RUNS)"

# each run in a folder of its own, since the recipe keeps one log a folder
eco3-bench-four-state: eco3-src
	@for run in $(ECO3_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO3_BUILD)/bench4/$${run#test=},$(ECO3_RTL),$(ECO3_TB)) bench-four-state \
	    BENCH_SHORT_RUN=$$run || exit 1; \
	done

eco3-mutants-changed: eco3-src
	@$(call eco_mutants,$(ECO3_SRC),$(ECO3_BUILD),$(ECO3_RTL),$(ECO3_TB),$(ECO3_MUTANTS),$(ECO3_MUTANT_RUNS),$(ECO3_MUTANT_SECONDS))

# the smoke bench as patched, on the patched RTL
eco3-top-smoke: eco3-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO3_BUILD)/smoke TOP_SMOKE_RTL=$(ECO3_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO3_SRC)/tb/pls_top_smoke_tb.sv
