# ECO 7 on releases 1.6 and 2.1: the register file is reset from the first clk_lite edge after
# power-up. The patches in eco/eco7_*.patch go onto copies of the ECO 6 sources of both grades,
# under build/eco7/src and build/eco7_grade/src.

ECO7_BUILD = build/eco7
ECO7_SRC = $(ECO7_BUILD)/src
ECO7_PATCHES = $(filter-out eco/eco7_grade_% %_grade.patch,$(sort $(wildcard eco/eco7_*.patch)))
ECO7_GRADE_PATCHES = $(sort $(wildcard eco/eco7_*.patch))
ECO7_RTL = $(patsubst rtl/%,$(ECO7_SRC)/rtl/%,$(TOP_RTL))
# the project's bench also compiles the power_up run's start state, which reaches inside the
# RTL and so stays out of the sign-off's bench
ECO7_TB = $(patsubst tb/%,$(ECO7_SRC)/tb/%,$(BENCH_TB)) $(ECO7_SRC)/tb/pls_tb_power_up.sv
ECO7_SDC = $(ECO7_SRC)/constraints/pls_top_func.sdc
ECO7_SYNTH = $(ECO7_BUILD)/synth/pls_top.v

ECO7_GRADE_BUILD = build/eco7_grade
ECO7_GRADE_SRC = $(ECO7_GRADE_BUILD)/src
ECO7_GRADE_RTL = $(patsubst rtl/%,$(ECO7_GRADE_SRC)/rtl/%,$(TOP_RTL))
ECO7_GRADE_TB = $(patsubst tb/%,$(ECO7_GRADE_SRC)/tb/%,$(BENCH_TB)) $(ECO7_GRADE_SRC)/tb/pls_tb_power_up.sv
ECO7_GRADE_SDC = $(ECO7_GRADE_SRC)/constraints/pls_top_func.sdc
ECO7_GRADE_SYNTH = $(ECO7_GRADE_BUILD)/synth/pls_top.v

ECO7_BENCH_RUNS ?= $(ECO6_BENCH_RUNS) test=power_up
ECO7_SIM4_RUNS ?= $(ECO6_SIM4_RUNS) test=power_up
ECO7_GRADE_BENCH_RUNS ?= $(ECO6_GRADE_BENCH_RUNS) test=power_up
ECO7_GRADE_SIM4_RUNS ?= $(ECO6_GRADE_SIM4_RUNS) test=power_up

# Two mutants reset the register file one clk_lite edge earlier than 1.7 in the gates, and in
# the RTL only for a fall between two axil_clk edges; that changes only whether a write in
# progress at the reset is taken, which the interface leaves open at 1.7, so no legal port
# behaviour tells them apart. They are listed, and their target fails once a run catches one.
ECO7_MUTANTS_SURVIVING = eco/mutants7/04_early_reset_one_stage.patch eco/mutants7/05_early_reset_unsynchronized.patch
ECO7_MUTANTS ?= $(filter-out $(ECO7_MUTANTS_SURVIVING),$(sort $(wildcard eco/mutants7/*.patch)))
ECO7_MUTANT_RUNS ?= test=power_up test=lite_reset test=core_reset
ECO7_MUTANT_SECONDS ?= 300

.PHONY: eco7-src eco7-grade-src synth-eco7 synth-eco7-grade eco7-bench eco7-grade-bench eco7-bench-four-state \
  eco7-grade-bench-four-state eco7-top-smoke eco7-grade-top-smoke eco7-mutants-changed eco7-mutants-surviving

# $(call eco7_apply,FROM,TO,PATCHES)
define eco7_apply
rm -rf $(2)
mkdir -p $(2)
cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/constraints $(2)/
for patch in $(3); do \
  patch -d $(2) -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
done
find $(2) -name '*.orig' -o -name '*.rej' | { ! grep .; }
touch $(2)/applied
endef

eco7-src: $(ECO7_SRC)/applied
eco7-grade-src: $(ECO7_GRADE_SRC)/applied

$(ECO7_BUILD)/src.sha: $(ECO6_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(call eco6_tree,$(ECO6_SRC)) $(ECO7_PATCHES)

$(ECO7_SRC)/applied: $(ECO7_BUILD)/src.sha
	$(call eco7_apply,$(ECO6_SRC),$(ECO7_SRC),$(ECO7_PATCHES))

$(ECO7_GRADE_BUILD)/src.sha: $(ECO6_GRADE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(call eco6_tree,$(ECO6_GRADE_SRC)) $(ECO7_GRADE_PATCHES)

$(ECO7_GRADE_SRC)/applied: $(ECO7_GRADE_BUILD)/src.sha
	$(call eco7_apply,$(ECO6_GRADE_SRC),$(ECO7_GRADE_SRC),$(ECO7_GRADE_PATCHES))

# references of the ECO netlists' equivalence
synth-eco7: $(ECO7_SYNTH)
synth-eco7-grade: $(ECO7_GRADE_SYNTH)

$(ECO7_BUILD)/synth/inputs.sha: $(ECO7_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO7_RTL) $(ECO7_SDC) tools/synth.tcl tools/tools.mk

$(ECO7_SYNTH): $(ECO7_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO7_SDC),$(ECO7_RTL),pls_part)

$(ECO7_GRADE_BUILD)/synth/inputs.sha: $(ECO7_GRADE_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO7_GRADE_RTL) $(ECO7_GRADE_SDC) tools/synth.tcl tools/tools.mk

$(ECO7_GRADE_SYNTH): $(ECO7_GRADE_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO7_GRADE_SDC),$(ECO7_GRADE_RTL),pls_part)

# every run of the bench, the grade's at its own clock period
eco7-bench: eco7-src
	$(call eco_bench,$(ECO7_BUILD)/bench,$(ECO7_RTL),$(ECO7_TB)) bench BENCH_RUNS="$(ECO7_BENCH_RUNS)"

eco7-grade-bench: eco7-grade-src
	$(call eco_bench,$(ECO7_GRADE_BUILD)/bench,$(ECO7_GRADE_RTL),$(ECO7_GRADE_TB)) bench \
	  BENCH_RUNS="$(ECO7_GRADE_BENCH_RUNS)" BENCH_PERIOD=$(ECO6_GRADE_BENCH_PERIOD)

eco7-bench-four-state: eco7-src
	@for run in $(ECO7_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO7_BUILD)/bench4/$${run#test=},$(ECO7_RTL),$(ECO7_TB)) bench-four-state \
	    BENCH_SHORT_RUN=$$run || exit 1; \
	done

eco7-grade-bench-four-state: eco7-grade-src
	@for run in $(ECO7_GRADE_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(ECO7_GRADE_BUILD)/bench4/$${run#test=},$(ECO7_GRADE_RTL),$(ECO7_GRADE_TB)) \
	    bench-four-state BENCH_SHORT_RUN=$$run BENCH_PERIOD=$(ECO6_GRADE_BENCH_PERIOD) || exit 1; \
	done

# mutants of the changed lines of pls_top, on the 1.6 copy
eco7-mutants-changed: eco7-src
	@$(call eco_mutants,$(ECO7_SRC),$(ECO7_BUILD),$(ECO7_RTL),$(ECO7_TB),$(ECO7_MUTANTS),$(ECO7_MUTANT_RUNS),$(ECO7_MUTANT_SECONDS))

# the listed survivors, each of which must still survive every run
eco7-mutants-surviving: eco7-src
	@mkdir -p $(ECO7_BUILD)/surviving
	@( $(call eco_mutants,$(ECO7_SRC),$(ECO7_BUILD)/surviving,$(ECO7_RTL),$(ECO7_TB),$(ECO7_MUTANTS_SURVIVING),$(ECO7_BENCH_RUNS),$(ECO7_MUTANT_SECONDS)) ) \
	  > $(ECO7_BUILD)/surviving/mutants.log 2>&1; cat $(ECO7_BUILD)/surviving/mutants.log; \
	for patch in $(ECO7_MUTANTS_SURVIVING); do \
	  grep -q "^$$(basename $$patch .patch): SURVIVES" $(ECO7_BUILD)/surviving/mutants.log || \
	    { echo "$@: $$(basename $$patch .patch) no longer survives: take it off the list"; exit 1; }; \
	done; \
	echo "$@: the $(words $(ECO7_MUTANTS_SURVIVING)) listed mutants survive every run of the bench, as listed"

eco7-top-smoke: eco7-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO7_BUILD)/smoke TOP_SMOKE_RTL=$(ECO7_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO7_SRC)/tb/pls_top_smoke_tb.sv

eco7-grade-top-smoke: eco7-grade-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(ECO7_GRADE_BUILD)/smoke TOP_SMOKE_RTL=$(ECO7_GRADE_SRC)/rtl \
	  TOP_SMOKE_TB=$(ECO7_GRADE_SRC)/tb/pls_top_smoke_tb.sv
