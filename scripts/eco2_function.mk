# function checks of ECO 2 on the patched copy under build/eco2/src

ECO2_TB = $(patsubst tb/%,$(ECO2_SRC)/tb/%,$(BENCH_TB))
ECO2_BENCH_RUNS ?= $(ECO1_BENCH_RUNS) test=reset_entry
ECO2_SIM4_RUNS ?= test=order test=pitch_hold test=reset_entry

ECO2_MUTANTS ?= $(sort $(wildcard eco/mutants2/*.patch))
ECO2_MUTANT_RUNS ?= test=reset_entry test=lite_reset test=pitch_hold
ECO2_MUTANT_SECONDS ?= 300

.PHONY: eco2-function eco2-bench eco2-bench-four-state eco2-mutants-changed eco2-top-smoke

eco2-function: eco2-src
	$(SIGNOFF) run signoff/pls_top_eco2.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco2_function

eco2-bench: eco2-src
	$(call eco_bench,$(ECO2_BUILD)/bench,$(ECO2_RTL),$(ECO2_TB)) bench BENCH_RUNS="$(ECO2_BENCH_RUNS)"

# each run in a folder of its own, since the recipe keeps one log a folder
eco2-bench-four-state: eco2-src
	@for run in $(ECO2_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO2_BUILD)/bench4/$${run#test=},$(ECO2_RTL),$(ECO2_TB)) bench-four-state \
	    BENCH_SHORT_RUN=$$run || exit 1; \
	done

eco2-mutants-changed: eco2-src
	@$(call eco_mutants,$(ECO2_SRC),$(ECO2_BUILD),$(ECO2_RTL),$(ECO2_TB),$(ECO2_MUTANTS),$(ECO2_MUTANT_RUNS),$(ECO2_MUTANT_SECONDS))

# the smoke bench as patched, on the patched RTL
eco2-top-smoke: eco2-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO2_BUILD)/smoke TOP_SMOKE_RTL=$(ECO2_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO2_SRC)/tb/pls_top_smoke_tb.sv
