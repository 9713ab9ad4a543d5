# ECO 6 on releases 1.5 and 2.0: a write to ID or STATUS is answered SLVERR, and ID reads
# 0x504C5305. The patches in eco/eco6_*.patch go onto a copy of the 1.5 sources under
# build/eco6/src and onto a copy of the 1.12 GHz grade's under build/eco6_grade/src.
# flow/grade.mk is read after this file, so its names are used in recipes and recursive
# variables only, and the grade's copy is reached through the grade-src target.

ECO6_BUILD = build/eco6
ECO6_SRC = $(ECO6_BUILD)/src
ECO6_PATCHES = $(sort $(wildcard eco/eco6_*.patch))
ECO6_RTL = $(patsubst rtl/%,$(ECO6_SRC)/rtl/%,$(TOP_RTL))
ECO6_TB = $(patsubst tb/%,$(ECO6_SRC)/tb/%,$(BENCH_TB))
ECO6_SDC = $(ECO6_SRC)/constraints/pls_top_func.sdc
ECO6_SYNTH = $(ECO6_BUILD)/synth/pls_top.v

ECO6_GRADE_BUILD = build/eco6_grade
ECO6_GRADE_SRC = $(ECO6_GRADE_BUILD)/src
ECO6_GRADE_RTL = $(patsubst rtl/%,$(ECO6_GRADE_SRC)/rtl/%,$(TOP_RTL))
ECO6_GRADE_TB = $(patsubst tb/%,$(ECO6_GRADE_SRC)/tb/%,$(BENCH_TB))
ECO6_GRADE_SDC = $(ECO6_GRADE_SRC)/constraints/pls_top_func.sdc
ECO6_GRADE_SYNTH = $(ECO6_GRADE_BUILD)/synth/pls_top.v

ECO6_BENCH_RUNS ?= $(ECO3_BENCH_RUNS)
ECO6_SIM4_RUNS ?= $(ECO3_SIM4_RUNS) test=errors
ECO6_GRADE_BENCH_RUNS ?= $(GRADE_BENCH_RUNS)
ECO6_GRADE_SIM4_RUNS ?= $(GRADE_SIM4_RUNS) test=errors
ECO6_GRADE_BENCH_PERIOD ?= $(GRADE_BENCH_PERIOD)

ECO6_MUTANTS ?= $(sort $(wildcard eco/mutants6/*.patch))
ECO6_MUTANT_RUNS ?= test=errors test=lite_reset
ECO6_MUTANT_SECONDS ?= 300

.PHONY: eco6-src eco6-grade-src synth-eco6 synth-eco6-grade eco6-bench eco6-grade-bench eco6-bench-four-state \
  eco6-grade-bench-four-state eco6-top-smoke eco6-grade-top-smoke eco6-mutants-changed

# source copies
eco6_tree = $$(find $(1)/rtl $(1)/tb $(1)/model $(1)/constraints -type f | sort)

# $(call eco6_apply,FROM,TO): a fresh copy with the ECO's patches applied in name order; a
# patch that does not apply exactly stops the build
define eco6_apply
rm -rf $(2)
mkdir -p $(2)
cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/constraints $(2)/
for patch in $(ECO6_PATCHES); do \
  patch -d $(2) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
done
find $(2) -name '*.orig' -o -name '*.rej' | { ! grep .; }
touch $(2)/applied
endef

eco6-src: $(ECO6_SRC)/applied
eco6-grade-src: $(ECO6_GRADE_SRC)/applied

$(ECO6_BUILD)/src.sha: $(ECO3_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(call eco6_tree,$(ECO3_SRC)) $(ECO6_PATCHES)

$(ECO6_SRC)/applied: $(ECO6_BUILD)/src.sha
	$(call eco6_apply,$(ECO3_SRC),$(ECO6_SRC))

$(ECO6_GRADE_BUILD)/src.sha: grade-src FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(call eco6_tree,$(GRADE_SRC)) $(ECO6_PATCHES)

$(ECO6_GRADE_SRC)/applied: $(ECO6_GRADE_BUILD)/src.sha
	$(call eco6_apply,$(GRADE_SRC),$(ECO6_GRADE_SRC))

# synthesis of the patched tops with the released script, the references of the netlists'
# equivalence
synth-eco6: $(ECO6_SYNTH)
synth-eco6-grade: $(ECO6_GRADE_SYNTH)

$(ECO6_BUILD)/synth/inputs.sha: $(ECO6_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO6_RTL) $(ECO6_SDC) tools/synth.tcl tools/tools.mk

$(ECO6_SYNTH): $(ECO6_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO6_SDC),$(ECO6_RTL),pls_part)

$(ECO6_GRADE_BUILD)/synth/inputs.sha: $(ECO6_GRADE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO6_GRADE_RTL) $(ECO6_GRADE_SDC) tools/synth.tcl tools/tools.mk

$(ECO6_GRADE_SYNTH): $(ECO6_GRADE_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO6_GRADE_SDC),$(ECO6_GRADE_RTL),pls_part)

# every run of the bench, the grade's at its own clock period
eco6-bench: eco6-src
	$(call eco_bench,$(ECO6_BUILD)/bench,$(ECO6_RTL),$(ECO6_TB)) bench BENCH_RUNS="$(ECO6_BENCH_RUNS)"

eco6-grade-bench: eco6-grade-src
	$(call eco_bench,$(ECO6_GRADE_BUILD)/bench,$(ECO6_GRADE_RTL),$(ECO6_GRADE_TB)) bench \
	  BENCH_RUNS="$(ECO6_GRADE_BENCH_RUNS)" BENCH_PERIOD=$(ECO6_GRADE_BENCH_PERIOD)

# each run in a folder of its own, since the recipe keeps one log a folder
eco6-bench-four-state: eco6-src
	@for run in $(ECO6_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO6_BUILD)/bench4/$${run#test=},$(ECO6_RTL),$(ECO6_TB)) bench-four-state \
	    BENCH_SHORT_RUN=$$run || exit 1; \
	done

eco6-grade-bench-four-state: eco6-grade-src
	@for run in $(ECO6_GRADE_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO6_GRADE_BUILD)/bench4/$${run#test=},$(ECO6_GRADE_RTL),$(ECO6_GRADE_TB)) \
	    bench-four-state BENCH_SHORT_RUN=$$run BENCH_PERIOD=$(ECO6_GRADE_BENCH_PERIOD) || exit 1; \
	done

# mutants of the changed lines of pls_regs, on the 1.5 copy
eco6-mutants-changed: eco6-src
	@$(call eco_mutants,$(ECO6_SRC),$(ECO6_BUILD),$(ECO6_RTL),$(ECO6_TB),$(ECO6_MUTANTS),$(ECO6_MUTANT_RUNS),$(ECO6_MUTANT_SECONDS))

# the smoke bench as patched, on the patched RTL
eco6-top-smoke: eco6-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO6_BUILD)/smoke TOP_SMOKE_RTL=$(ECO6_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO6_SRC)/tb/pls_top_smoke_tb.sv

eco6-grade-top-smoke: eco6-grade-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO6_GRADE_BUILD)/smoke TOP_SMOKE_RTL=$(ECO6_GRADE_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO6_GRADE_SRC)/tb/pls_top_smoke_tb.sv
