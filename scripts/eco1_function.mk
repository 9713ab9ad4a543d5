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
# past the time limit. The unmutated copy passes the same runs first, and a mutant that does
# not apply or build stops the target, so that neither counts as caught. ECO 2 uses the same
# recipe on its own copy.
# $(call eco_mutants,SRC,BUILD,RTL,TB,MUTANTS,RUNS,SECONDS)
eco_bench = $(MAKE) --no-print-directory BENCH_RTL="$(2)" BENCH_TB="$(3)" BENCH_BUILD=$(1) BENCH_JOBS=$(ECO1_BENCH_JOBS)
eco_mutants = test -n "$(5)" || { echo "$@: no mutant"; exit 1; }; \
	$(call eco_bench,$(2)/bench,$(3),$(4)) bench BENCH_RUNS="$(6)" > /dev/null \
	  || { echo "$@: the patched RTL fails $(6) without a mutant"; exit 1; }; \
	survivors=0; \
	for patch in $(5); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(2)/mutants/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/src; \
	  cp -r $(1)/rtl $$dir/src/; \
	  patch -d $$dir/src -p1 --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$name: does not apply"; exit 1; }; \
	  if diff -rq $(1)/rtl $$dir/src/rtl > /dev/null; then echo "$$name: changes nothing"; exit 1; fi; \
	  $(call eco_bench,$$dir,$(patsubst $(1)/%,$$dir/src/%,$(3)),$(4)) bench-build > $$dir/make.log 2>&1 \
	    || { tail -n 20 $$dir/make.log; echo "$$name: the bench does not build"; exit 1; }; \
	  timeout $(7) $(call eco_bench,$$dir,$(patsubst $(1)/%,$$dir/src/%,$(3)),$(4)) \
	    bench BENCH_RUNS="$(6)" >> $$dir/make.log 2>&1; code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: caught, the runs hang"; \
	  elif [ $$code -ne 0 ]; then \
	    echo "$$name: caught, $$(grep -m 1 -h 'BENCH FAIL' $$dir/logs/*.log || grep -m 1 FAIL $$dir/make.log)"; \
	  else \
	    echo "$$name: SURVIVES $(6)"; survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "mutants of the changed lines: $(words $(5)), $$survivors surviving"; \
	[ $$survivors -eq 0 ]

eco1-mutants-changed: eco1-src
	@$(call eco_mutants,$(ECO1_SRC),$(ECO1_BUILD),$(ECO1_RTL),$(ECO1_TB),$(ECO1_MUTANTS),$(ECO1_MUTANT_RUNS),$(ECO1_MUTANT_SECONDS))

# the smoke bench as patched, on the patched RTL
eco1-top-smoke: eco1-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO1_BUILD)/smoke TOP_SMOKE_RTL=$(ECO1_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO1_SRC)/tb/pls_top_smoke_tb.sv
