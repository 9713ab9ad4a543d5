# function checks of ECO 1 on the patched copy under build/eco1/src

ECO1_TB = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(BENCH_TB))
ECO1_BENCH_RUNS ?= $(BENCH_RUNS) test=pitch test=pitch_hold
ECO1_BENCH_JOBS ?= 4
ECO1_SIM4_RUNS ?= test=order test=pitch test=pitch_hold

ECO1_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO1_MUTANT_RUNS ?= test=pitch test=pitch_hold
ECO1_MUTANT_SECONDS ?= 300

eco1_bench = $(MAKE) --no-print-directory BENCH_RTL="$(2)" BENCH_TB="$(ECO1_TB)" BENCH_BUILD=$(1) \
  BENCH_JOBS=$(ECO1_BENCH_JOBS)

.PHONY: eco1-function eco1-bench eco1-bench-four-state eco1-mutants-changed eco1-top-smoke

ECO1_SIGNOFF_JOBS ?= 4

eco1-function: eco1-src
	$(SIGNOFF) run signoff/pls_top_eco1.toml --only lock,design,bench,mutants,coverage -j $(ECO1_SIGNOFF_JOBS) \
	  --out build/signoff/eco1_function

eco1-bench: eco1-src
	$(call eco1_bench,$(ECO1_BUILD)/bench,$(ECO1_RTL)) bench BENCH_RUNS="$(ECO1_BENCH_RUNS)"

# each run in a folder of its own, since the recipe keeps one log a folder
eco1-bench-four-state: eco1-src
	@for run in $(ECO1_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco1_bench,$(ECO1_BUILD)/bench4/$${run#test=},$(ECO1_RTL)) bench-four-state BENCH_SHORT_RUN=$$run \
	    || exit 1; \
	done

# Every mutant is applied to its own copy of the patched RTL and must fail a run, or hang
# past ECO1_MUTANT_SECONDS. The unmutated copy passes the same runs first, and a mutant
# that does not apply or build stops the target, so that neither counts as caught.
eco1-mutants-changed: eco1-src
	@test -n "$(ECO1_MUTANTS)" || { echo "eco1-mutants-changed: no mutant under eco/mutants"; exit 1; }
	@$(call eco1_bench,$(ECO1_BUILD)/bench,$(ECO1_RTL)) bench BENCH_RUNS="$(ECO1_MUTANT_RUNS)" > /dev/null \
	  || { echo "eco1-mutants-changed: the patched RTL fails $(ECO1_MUTANT_RUNS) without a mutant"; exit 1; }
	@survivors=0; \
	for patch in $(ECO1_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(ECO1_BUILD)/mutants/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/src; \
	  cp -r $(ECO1_SRC)/rtl $$dir/src/; \
	  patch -d $$dir/src -p1 --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$name: does not apply"; exit 1; }; \
	  if diff -rq $(ECO1_SRC)/rtl $$dir/src/rtl > /dev/null; then echo "$$name: changes nothing"; exit 1; fi; \
	  $(call eco1_bench,$$dir,$(patsubst $(ECO1_SRC)/%,$$dir/src/%,$(ECO1_RTL))) bench-build > $$dir/make.log 2>&1 \
	    || { tail -n 20 $$dir/make.log; echo "$$name: the bench does not build"; exit 1; }; \
	  timeout $(ECO1_MUTANT_SECONDS) $(call eco1_bench,$$dir,$(patsubst $(ECO1_SRC)/%,$$dir/src/%,$(ECO1_RTL))) \
	    bench BENCH_RUNS="$(ECO1_MUTANT_RUNS)" >> $$dir/make.log 2>&1; code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: caught, the runs hang"; \
	  elif [ $$code -ne 0 ]; then \
	    echo "$$name: caught, $$(grep -m 1 -h 'BENCH FAIL' $$dir/logs/*.log || grep -m 1 FAIL $$dir/make.log)"; \
	  else \
	    echo "$$name: SURVIVES $(ECO1_MUTANT_RUNS)"; survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "mutants of the changed lines: $(words $(ECO1_MUTANTS)), $$survivors surviving"; \
	[ $$survivors -eq 0 ]

# the smoke bench as patched, on the patched RTL
eco1-top-smoke: eco1-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO1_BUILD)/smoke TOP_SMOKE_RTL=$(ECO1_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO1_SRC)/tb/pls_top_smoke_tb.sv
