# function checks of the 1.12 GHz grade on its sources under build/grade/src, and the scan
# shift of its routed netlists

# flow/grade.mk is read after this file, so its names are used in recipes and recursive
# variables only
GRADE_TB = $(patsubst tb/%,$(GRADE_SRC)/tb/%,$(BENCH_TB))
GRADE_BENCH_PERIOD ?= 0.892
GRADE_BENCH_RUNS ?= $(ECO3_BENCH_RUNS)
GRADE_SIM4_RUNS ?= $(ECO3_SIM4_RUNS)
GRADE_SIGNOFF_JOBS ?= 4
GRADE_FUNCTION_OUT ?= build/signoff/grade_function
GRADE_FUNCTION_PART_OUT ?= build/signoff/grade_function_part

GRADE_MUTANTS ?= $(sort $(wildcard grade/mutants/*.patch))
GRADE_MUTANT_RUNS ?= test=reset_ports test=reset_entry test=lite_reset test=core_reset test=errors
GRADE_MUTANT_SECONDS ?= 300

GRADE_FUNCTION_CHECKS = grade-function grade-function-part grade-bench grade-bench-four-state grade-mutants-changed \
  grade-top-smoke grade-scan-sim-part grade-scan-sim-top grade-scan-sim-fault

.PHONY: grade-function-checks $(GRADE_FUNCTION_CHECKS)

.NOTPARALLEL: grade-function-checks
grade-function-checks: $(GRADE_FUNCTION_CHECKS)
	@echo "grade-function-checks: every check passed and every fault case failed on $(GRADE_SRC), \
	$(GRADE_PART_DIR) and $(GRADE_TOP_DIR)"

# sign-off's source checks of both levels
grade-function: grade-src
	$(SIGNOFF) run signoff/pls_top_1120mhz.toml --only lock,design,bench,mutants,coverage -j $(GRADE_SIGNOFF_JOBS) \
	  --out $(GRADE_FUNCTION_OUT)

grade-function-part: grade-src
	$(SIGNOFF) run signoff/pls_part_1120mhz.toml --only lock,design,bench,mutants,coverage -j $(GRADE_SIGNOFF_JOBS) \
	  --out $(GRADE_FUNCTION_PART_OUT)

# the runs of 1.5 at the grade's clock period, as sign-off runs them
grade-bench: grade-src
	$(call eco_bench,$(GRADE_BUILD)/bench,$(GRADE_TOP_RTL),$(GRADE_TB)) bench BENCH_RUNS="$(GRADE_BENCH_RUNS)" \
	  BENCH_PERIOD=$(GRADE_BENCH_PERIOD)

# each run in a folder of its own, since the recipe keeps one log a folder
grade-bench-four-state: grade-src
	@for run in $(GRADE_SIM4_RUNS); do \
	  echo "four-state $$run"; \
	  $(call eco_bench,$(GRADE_BUILD)/bench4/$${run#test=},$(GRADE_TOP_RTL),$(GRADE_TB)) bench-four-state \
	    BENCH_SHORT_RUN=$$run BENCH_PERIOD=$(GRADE_BENCH_PERIOD) || exit 1; \
	done

# mutants of the lines that the grade's RTL patch changes, by the recipe of ECO 1. That recipe
# passes no period to its benches, so the grade's period reaches them through the environment.
grade-mutants-changed: export BENCH_PERIOD = $(GRADE_BENCH_PERIOD)
grade-mutants-changed: grade-src
	@$(call eco_mutants,$(GRADE_SRC),$(GRADE_BUILD),$(GRADE_TOP_RTL),$(GRADE_TB),$(GRADE_MUTANTS),$(GRADE_MUTANT_RUNS),$(GRADE_MUTANT_SECONDS))

grade-top-smoke: grade-src
	$(MAKE) --no-print-directory top-smoke TOP_SMOKE_DIR=$(GRADE_BUILD)/smoke TOP_SMOKE_RTL=$(GRADE_SRC)/rtl \
	  TOP_SMOKE_TB=$(GRADE_SRC)/tb/pls_top_smoke_tb.sv

# Scan shift. The layouts are read as files and are never prerequisites, so that no layout
# stage is redone from here, and a missing input fails the target (eco1_inputs).
GRADE_WORK ?= build/grade_work
GRADE_SCAN = $(GRADE_WORK)/scan
GRADE_SCAN_FAULT = $(GRADE_WORK)/scan_fault
GRADE_PART_CHAINS = $(GRADE_PART_DIR)/reports/scan_chains.txt
GRADE_TOP_CHAINS = $(GRADE_TOP_DIR)/reports/scan_chains.txt

# the released runs with the grade's netlists, and the chain lengths that the spare stage walked
grade-scan-sim-part grade-scan-sim-top: SCAN_BUILD = $(GRADE_SCAN)
grade-scan-sim-part grade-scan-sim-top: TOP_SCAN_BUILD = $(GRADE_SCAN)
grade-scan-sim-top: TOP_SCAN_PARTITION = $(GRADE_PART_DIR)/final.v
grade-scan-sim-top: TOP_SCAN_CHAINS = $(GRADE_TOP_CHAINS)
grade-scan-sim-part: scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(GRADE_PART_CHAINS) | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}')
grade-scan-sim-top: top_scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(GRADE_TOP_CHAINS) | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}') \
	$$(grep -o 'chain [0-9]*: [0-9]* flops' $(GRADE_PART_CHAINS) | \
	  awk '{sub(":", "", $$2); for (p = 0; p < 4; p++) printf "+length%d=%s ", 2 * p + $$2, $$3}')

# $(call grade_scan_shift,RUN,FOLDER,NETLIST): the shift must pass, and a cut chain must fail on a chain
define grade_scan_shift
@$(MAKE) --no-print-directory -s $(GRADE_SCAN)/cells.v SCAN_BUILD=$(GRADE_SCAN)
@$(call $(1),$(3),$(2)/run.log); code=$$?; tail -n 3 $(2)/run.log; \
	[ $$code -eq 0 ] && grep -q '^SCAN PASS' $(2)/run.log
@$(call eco4_scan_cut,$(3),$(2)/cut.v) || { echo "$@: no chain flop to cut in $(3)"; exit 1; }
@if $(call $(1),$(2)/cut.v,$(2)/cut.log) && grep -q '^SCAN PASS' $(2)/cut.log; then \
	  echo "$@: a chain with a cut passed"; exit 1; \
	elif ! grep -q 'chain [0-9]*, shift' $(2)/cut.log; then \
	  echo "$@: the cut run failed, but not on a chain: $$(tail -1 $(2)/cut.log)"; exit 1; \
	else \
	  echo "$@: the chain with a cut fails, as it must: $$(grep -m1 -o 'chain [0-9]*, shift.*' $(2)/cut.log)"; \
	fi
endef

grade-scan-sim-part:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.v $(GRADE_PART_CHAINS))
	@$(call eco5_part_chains_check,$(GRADE_PART_CHAINS))
	@rm -rf $(GRADE_SCAN)/part
	@mkdir -p $(GRADE_SCAN)/part
	@$(call eco4_scan_count,$(GRADE_PART_DIR)/final.v,$(GRADE_PART_CHAINS),$(GRADE_SCAN)/part/spare_flops.txt)
	$(call grade_scan_shift,scan_run,$(GRADE_SCAN)/part,$(GRADE_PART_DIR)/final.v)

grade-scan-sim-top:
	@$(call eco1_inputs,$(GRADE_TOP_DIR)/final.v $(GRADE_TOP_CHAINS) $(GRADE_PART_DIR)/final.v $(GRADE_PART_CHAINS))
	@$(call eco1_chains_check,$(GRADE_TOP_CHAINS))
	@$(call eco5_part_chains_check,$(GRADE_PART_CHAINS))
	@rm -rf $(GRADE_SCAN)/top
	@mkdir -p $(GRADE_SCAN)/top
	@$(call eco4_scan_count,$(GRADE_TOP_DIR)/final.v,$(GRADE_TOP_CHAINS),$(GRADE_SCAN)/top/spare_flops.txt)
	$(call grade_scan_shift,top_scan_run,$(GRADE_SCAN)/top,$(GRADE_TOP_DIR)/final.v)

# A flop added under a name of no spare, and a spare flop renamed out of the list, must each
# fail the count, on both levels, and so must a chain report of either level with an unread line.
# $(call grade_scan_count_fault,LEVEL,NETLIST,CHAIN_REPORT)
define grade_scan_count_fault
@mkdir -p $(GRADE_SCAN_FAULT)/$(1)
@$(call eco4_scan_count,$(2),$(3),$(GRADE_SCAN_FAULT)/$(1)/spare_flops.txt)
@awk '!done && /^ *SDF[HL]x[0-9]*_ASAP7/ && $$2 !~ /^spare_g/ {copy = 1; text = ""} {print} \
	  copy {line = $$0; if (text == "") sub(/ [^ ]+ +\(/, " grade_unlisted_flop (", line); text = text line "\n"} \
	  copy && /\);$$/ {printf "%s", text; copy = 0; done = 1}' $(2) > $(GRADE_SCAN_FAULT)/$(1)/extra.v
@spare=$$(grep -m 1 -v '^#' $(GRADE_SCAN_FAULT)/$(1)/spare_flops.txt); \
	[ -n "$$spare" ] || { echo "$@: $(2) has no spare flop to rename"; exit 1; }; \
	sed "s/ $$spare / grade_renamed_flop /" $(2) > $(GRADE_SCAN_FAULT)/$(1)/renamed.v; \
	for fault in extra renamed; do \
	  if ( $(call eco4_scan_count,$(GRADE_SCAN_FAULT)/$(1)/$$fault.v,$(3),$(GRADE_SCAN_FAULT)/$(1)/$$fault.txt) ) \
	    > $(GRADE_SCAN_FAULT)/$(1)/$$fault.log 2>&1; then \
	    echo "$@: the $(1) netlist with the $$fault flop passed the count"; exit 1; \
	  elif ! grep -q 'flops in the chains' $(GRADE_SCAN_FAULT)/$(1)/$$fault.log; then \
	    echo "$@: the $$fault flop failed, but not on the count: $$(tail -1 $(GRADE_SCAN_FAULT)/$(1)/$$fault.log)"; exit 1; \
	  fi; \
	  echo "$@: the $(1) netlist with the $$fault flop fails, as it must: $$(tail -1 $(GRADE_SCAN_FAULT)/$(1)/$$fault.log)"; \
	done
endef

# $(call grade_unread_chains,LEVEL,CHECK,CHAIN_REPORT)
define grade_unread_chains
@sed '$$ s/ flops$$/ flop/' $(3) > $(GRADE_SCAN_FAULT)/$(1)/unread.txt
@if ( $(call $(2),$(GRADE_SCAN_FAULT)/$(1)/unread.txt) ) > $(GRADE_SCAN_FAULT)/$(1)/unread.log 2>&1; then \
	  echo "$@: a $(1) chain report with an unread line passed"; exit 1; \
	elif ! grep -q 'unparsed line' $(GRADE_SCAN_FAULT)/$(1)/unread.log; then \
	  echo "$@: the $(1) chain report failed, but not on the unread line"; exit 1; \
	fi; \
	echo "$@: the unread line of $(1) fails, as it must: $$(head -1 $(GRADE_SCAN_FAULT)/$(1)/unread.log)"
endef

grade-scan-sim-fault:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.v $(GRADE_PART_CHAINS) $(GRADE_TOP_DIR)/final.v $(GRADE_TOP_CHAINS))
	@rm -rf $(GRADE_SCAN_FAULT)
	$(call grade_scan_count_fault,part,$(GRADE_PART_DIR)/final.v,$(GRADE_PART_CHAINS))
	$(call grade_scan_count_fault,top,$(GRADE_TOP_DIR)/final.v,$(GRADE_TOP_CHAINS))
	$(call grade_unread_chains,part,eco5_part_chains_check,$(GRADE_PART_CHAINS))
	$(call grade_unread_chains,top,eco1_chains_check,$(GRADE_TOP_CHAINS))
