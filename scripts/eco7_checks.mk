# the project's own checks of both ECO 7 tops (specification, section "ECO 7: register file
# reset at power-up"), release 1.7 on the 1.6 top and release 2.2 on the 2.1 top, each with the
# released partition of its grade

# flow/eco7.mk and flow/grade.mk are read after this file, so their names are used in recipes
# and recursive variables only
ECO7_DIR ?= build/pnr/pls_top_eco7
ECO7_GRADE_DIR ?= build/pnr/pls_top_1120mhz_eco7
ECO7_WORK ?= build/eco7_work
ECO7_GRADE_WORK ?= build/eco7_grade_work
ECO7_FLAT_DIR ?= build/flat_timing_eco7
ECO7_GRADE_FLAT_DIR ?= build/flat_timing_eco7_grade
ECO7_CHECK_DIR = $(ECO7_WORK)/checks
ECO7_GRADE_CHECK_DIR = $(ECO7_GRADE_WORK)/checks
ECO7_TOP_SDCS = $(foreach mode,func shift capture,$(ECO7_SRC)/constraints/pls_top_$(mode).sdc)
ECO7_GRADE_TOP_SDCS = $(foreach mode,func shift capture,$(ECO7_GRADE_SRC)/constraints/pls_top_$(mode).sdc)

ECO7_CHECKS = eco7-flat-timing eco7-reset-paths eco7-scan-sim eco7-pin-order eco7-slvt-share \
  eco7-handoff eco7-handoff-fault
ECO7_GRADE_CHECKS = eco7-grade-flat-timing eco7-grade-reset-paths eco7-grade-scan-sim eco7-grade-pin-order \
  eco7-grade-slvt-share eco7-grade-handoff eco7-grade-handoff-fault

.PHONY: eco7-checks eco7-grade-checks eco7-views eco7-grade-views $(ECO7_CHECKS) $(ECO7_GRADE_CHECKS)

# The layouts are read as files and are never prerequisites here, so that no layout stage is
# redone from these targets. A missing input fails the target that reads it (eco1_inputs).

.NOTPARALLEL: eco7-checks eco7-grade-checks
eco7-checks: $(ECO7_CHECKS)
	@echo "eco7-checks: every check passed and every fault case failed on $(ECO7_DIR)"

eco7-grade-checks: $(ECO7_GRADE_CHECKS)
	@echo "eco7-grade-checks: every check passed and every fault case failed on $(ECO7_GRADE_DIR)"

# The released checks run in a make of their own, which takes the ECO top for the released top
# and writes below the ECO's folders. That make sees flow/eco7.mk's rules for the ECO folder
# beside the release's rules for the same folder and warns of each pair, so the warnings are
# dropped. No check has a layout file as a prerequisite, so neither rule runs.
ECO7_AS_RELEASE = ECO5_DIR=$(ECO7_DIR) ECO5_WORK=$(ECO7_WORK) ECO5_FLAT_DIR=$(ECO7_FLAT_DIR) ECO5_RUN=eco-7

# The grade's flat timing writes its log beside its folder, so the folder is one level down.
ECO7_GRADE_FLAT = $(ECO7_GRADE_FLAT_DIR)/flat
ECO7_GRADE_AS_RELEASE = GRADE_TOP_DIR=$(ECO7_GRADE_DIR) GRADE_WORK=$(ECO7_GRADE_WORK) GRADE_FLAT_DIR=$(ECO7_GRADE_FLAT) \
  GRADE_RUN=grade-1120-eco7 GRADE_SRC=$(ECO7_GRADE_SRC)

# $(call eco7_released,OVERRIDES,TARGETS,LOG)
eco7_released = mkdir -p $(dir $(3)) && set -o pipefail && $(MAKE) --no-print-directory $(1) $(2) 2>&1 | \
	  sed '/warning: \(overriding\|ignoring old\) recipe for target/d' | tee $(3)

# $(call eco7_least_slack,TABLE): rows of a reset path table and the least slack among them
eco7_least_slack = awk -F '\t' 'NR > 1 {rows++} NR > 1 && $$NF != "none" && (least == "" || $$NF + 0 < least + 0) \
	  {least = $$NF; where = $$1 " to " $$2 " in " $$3 " (" $$4 ")"} \
	  END {printf "%d paths, the least slack %s ps from %s", rows, least, where}' $(1)

# flat timing, every mode at SS and FF, each clock alone and the clock balance, against the
# margins of 1.5
# $(call eco7_least_margins,MARGINS)
eco7_least_margins = awk '/^PASS (margin|clock) / {lines++; name = $$3 ($$2 == "clock" ? " " $$4 : ""); \
	  for (i = 4; i < NF; i++) { \
	    if ($$i == "setup" && (setup == "" || $$(i + 1) + 0 < setup + 0)) {setup = $$(i + 1); at_setup = name} \
	    if ($$i == "hold" && (hold == "" || $$(i + 1) + 0 < hold + 0)) {hold = $$(i + 1); at_hold = name}}} \
	  END {printf "%d scenes and clocks, the least setup %s ps (%s) and hold %s ps (%s)", lines, setup, at_setup, \
	  hold, at_hold}' $(1)

eco7-flat-timing:
	@$(call eco7_released,$(ECO7_AS_RELEASE),eco5-flat-timing eco5-flat-timing-fault,$(ECO7_FLAT_DIR)/checks.log)
	@echo "$@: $(ECO7_DIR) keeps +$(ECO5_SETUP_MARGIN) ps of setup and +$(ECO5_HOLD_MARGIN) ps of hold in \
	$$($(call eco7_least_margins,$(ECO7_FLAT_DIR)/margins.rpt)), and every fault case fails"

# The grade's listed flat setup miss stays listed, and may not get worse than at 2.0: every
# FAIL line of the margins keeps at least +18.10 ps of setup.
ECO7_GRADE_MISS = 18.10

# $(call eco7_grade_miss,MARGINS)
eco7_grade_miss = awk -v least=$(ECO7_GRADE_MISS) '/^FAIL/ {fails++; value = ""; \
	  for (i = 3; i < NF; i++) if ($$i == "setup") value = $$(i + 1); \
	  if (value !~ /^-?[0-9]+\.[0-9]+$$/) {print "unread line: " $$0; bad = 1} \
	  else if (value + 0 < least + 0) {print "FAIL listed miss worse than +" least " ps: " $$0; bad = 1}} \
	  END {if (!fails) {print "no listed miss in " FILENAME; bad = 1}; exit bad}' $(1)

eco7-grade-flat-timing:
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),grade-flat-timing-miss grade-flat-timing-miss-fault grade-flat-timing-fault,$(ECO7_GRADE_FLAT_DIR)/checks.log)
	@$(call eco7_grade_miss,$(ECO7_GRADE_FLAT)/margins.rpt)
	@mkdir -p $(ECO7_GRADE_FLAT_DIR)/miss_bound
	@worse=$$(awk 'BEGIN {printf "%.2f", $(ECO7_GRADE_MISS) - 0.01}'); \
	sed "s/^\(FAIL margin func_SS  *setup  *\)[0-9.]*/\1$$worse/" $(ECO7_GRADE_FLAT)/margins.rpt \
	  > $(ECO7_GRADE_FLAT_DIR)/miss_bound/margins.rpt
	@if $(call eco7_grade_miss,$(ECO7_GRADE_FLAT_DIR)/miss_bound/margins.rpt) > $(ECO7_GRADE_FLAT_DIR)/miss_bound/check.log; then \
	  echo "$@: a miss 0.01 ps worse than at 2.0 passed"; exit 1; \
	fi
	@line=$$(grep -m 1 '^FAIL listed miss worse than .* func_SS' $(ECO7_GRADE_FLAT_DIR)/miss_bound/check.log) || \
	  { cat $(ECO7_GRADE_FLAT_DIR)/miss_bound/check.log; echo "$@: the worse miss failed, but not on func_SS"; exit 1; }; \
	echo "$@: the miss 0.01 ps worse than at 2.0 fails, as it must: $$line"
	@echo "$@: $(ECO7_GRADE_DIR) keeps the listed miss at no worse than +$(ECO7_GRADE_MISS) ps \
	($$(grep -m 1 '^FAIL margin func_SS' $(ECO7_GRADE_FLAT)/margins.rpt | awk '{print $$3, $$4, $$5}') ps), \
	and every other scene and clock its margins"

# reset paths against their bounds, on a folder whose database links to the ECO top's
eco7-reset-paths:
	@$(call eco7_released,$(ECO7_AS_RELEASE),eco5-reset-paths eco5-reset-paths-fault,$(ECO7_CHECK_DIR)/logs/reset_paths.log)
	@echo "$@: $$($(call eco7_least_slack,$(ECO7_CHECK_DIR)/top/reports/reset_paths.txt)), and every fault case fails"

eco7-grade-reset-paths:
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),grade-reset-paths grade-reset-paths-fault,$(ECO7_GRADE_CHECK_DIR)/logs/reset_paths.log)
	@echo "$@: $$($(call eco7_least_slack,$(ECO7_GRADE_CHECK_DIR)/reset_paths/reset_paths.txt)), and every fault case fails"

# Scan shift of every chain. The chains are the release's but, at 1.7, for the one through the
# register reset synchronizer, which holds the two new flops (ADDED), and at 2.2 all as released.
# $(call eco7_chains,CHAINS,RELEASED_CHAINS,ADDED)
eco7_chains = $(call eco1_inputs,$(1) $(2)) && \
	  paste -d ' ' $(2) $(1) | awk -v added=$(3) ' \
	  NF != 8 || $$1 != "chain" || $$5 != "chain" || $$2 != $$6 || $$4 != "flops" || $$8 != "flops" \
	    {print "unread line: " $$0; bad = 1; next} \
	  $$7 == $$3 {same++; next} added > 0 && $$7 == $$3 + added {longer++; next} \
	  {print "chain " $$2 " " $$3 " to " $$7 " flops"; bad = 1} \
	  END {if (bad || longer != (added > 0) || !same) {print "not the release'"'"'s chains with " added " flops added"; exit 1}}'

# $(call eco7_chains_checked,ECO_DIR,RELEASE_DIR,FOLDER,ADDED): the chains, and a copy with the
# first chain one flop longer still, which must fail
define eco7_chains_checked
@$(call eco7_chains,$(1)/reports/scan_chains.txt,$(2)/reports/scan_chains.txt,$(4))
@mkdir -p $(3)
@awk 'NR == 1 {$$3 = $$3 + 1} {print}' $(1)/reports/scan_chains.txt > $(3)/chains_fault.txt
@if $(call eco7_chains,$(3)/chains_fault.txt,$(2)/reports/scan_chains.txt,$(4)) > $(3)/chains_fault.log; then \
	  echo "$@: a chain one flop longer passed"; exit 1; \
	fi
@echo "$@: a chain one flop longer fails, as it must: $$(head -1 $(3)/chains_fault.log)"
endef

eco7-scan-sim:
	$(call eco7_chains_checked,$(ECO7_DIR),$(ECO6_DIR),$(ECO7_CHECK_DIR)/chains,2)
	@$(call eco7_released,$(ECO7_AS_RELEASE) ECO4_CHAINS=$(ECO7_DIR)/reports/scan_chains.txt,eco5-scan-sim-top eco5-scan-sim-fault,$(ECO7_CHECK_DIR)/logs/scan.log)
	@echo "$@: $$(grep -m 1 '^SCAN PASS' $(ECO7_CHECK_DIR)/scan/top/run.log) on $(ECO7_DIR)/final.v, the top's \
	$$(grep -c '^chain' $(ECO7_DIR)/reports/scan_chains.txt) chains with one two flops longer than released, and every fault case fails"

eco7-grade-scan-sim:
	$(call eco7_chains_checked,$(ECO7_GRADE_DIR),$(ECO6_GRADE_DIR),$(ECO7_GRADE_CHECK_DIR)/chains,0)
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),grade-scan-sim-top grade-scan-sim-fault,$(ECO7_GRADE_CHECK_DIR)/logs/scan.log)
	@echo "$@: $$(grep -m 1 '^SCAN PASS' $(ECO7_GRADE_WORK)/scan/top/run.log) on $(ECO7_GRADE_DIR)/final.v, the top's \
	$$(grep -c '^chain' $(ECO7_GRADE_DIR)/reports/scan_chains.txt) chains as released, and every fault case fails"

# pin order, written where the sign-off configurations read the built order
eco7-pin-order:
	@$(call eco7_released,$(ECO7_AS_RELEASE),eco5-check-pin-order eco5-check-pin-order-fault,$(ECO7_CHECK_DIR)/logs/pin_order.log)
	@test -s $(ECO7_CHECK_DIR)/pin_order/shader_pin_order.txt
	@echo "$@: the pin order of $(ECO7_DIR)/final.def is the committed one, in $(ECO7_CHECK_DIR)/pin_order"

eco7-grade-pin-order:
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),grade-check-pin-order grade-check-pin-order-fault,$(ECO7_GRADE_CHECK_DIR)/logs/pin_order.log)
	@test -s $(ECO7_GRADE_CHECK_DIR)/pin_order/shader_pin_order.txt
	@echo "$@: the pin order of $(ECO7_GRADE_DIR)/final.def is the committed one, in $(ECO7_GRADE_CHECK_DIR)/pin_order"

# SLVT share of the ECO top's standard cells, the released partition's beside it
eco7-slvt-share:
	@$(call eco7_released,$(ECO7_AS_RELEASE),eco5-slvt-share eco5-slvt-share-fault,$(ECO7_CHECK_DIR)/logs/slvt_share.log)
	@echo "$@: $$(grep -A 1 '^$(ECO7_DIR)/final.def: ' $(ECO7_CHECK_DIR)/logs/slvt_share.log | tail -1) on $(ECO7_DIR), \
	and every fault case fails"

eco7-grade-slvt-share:
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),grade-slvt-share grade-slvt-share-fault,$(ECO7_GRADE_CHECK_DIR)/logs/slvt_share.log)
	@echo "$@: $$(grep -A 1 '^$(ECO7_GRADE_DIR)/final.def: ' $(ECO7_GRADE_CHECK_DIR)/logs/slvt_share.log | tail -1) \
	on $(ECO7_GRADE_DIR), and every fault case fails"

# The ECO top's views are written by the released abstract stage on a folder whose database
# links to the ECO top's. The released top's LEF is written again by the same stage from the
# released database, below the checks' folder, so that the comparison needs no other folder.
ECO7_TOP_VIEWS = $(ECO7_CHECK_DIR)/top/abstract
ECO7_TOP_VIEW_FILES = $(foreach view,pls_top.lef pls_top_SS.lib pls_top_TT.lib pls_top_FF.lib,$(ECO7_TOP_VIEWS)/$(view))
ECO7_REF_LEF = $(ECO7_WORK)/release/checks/top/abstract/pls_top.lef
ECO7_GRADE_TOP_VIEWS = $(ECO7_GRADE_CHECK_DIR)/top/abstract
ECO7_GRADE_TOP_VIEW_FILES = $(foreach view,pls_top.lef pls_top_SS.lib pls_top_TT.lib pls_top_FF.lib,$(ECO7_GRADE_TOP_VIEWS)/$(view))
ECO7_GRADE_REF_LEF = $(ECO7_GRADE_WORK)/release/checks/top/abstract/pls_top.lef

eco7-views:
	@$(call eco7_released,$(ECO7_AS_RELEASE),$(ECO7_TOP_VIEW_FILES),$(ECO7_CHECK_DIR)/logs/views.log)
	@$(call eco7_released,ECO5_WORK=$(ECO7_WORK)/release,$(ECO7_REF_LEF),$(ECO7_CHECK_DIR)/logs/release_lef.log)

eco7-grade-views:
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE),$(ECO7_GRADE_TOP_VIEW_FILES),$(ECO7_GRADE_CHECK_DIR)/logs/views.log)
	@$(call eco7_released,GRADE_WORK=$(ECO7_GRADE_WORK)/release,$(ECO7_GRADE_REF_LEF),$(ECO7_GRADE_CHECK_DIR)/logs/release_lef.log)

# Hand-off of the ECO top, each file a copy of its source under the name that the integrators
# take: layout, netlist, parasitics, constraints by mode, views, and pin order. The folder must hold its files alone, each equal to its source.
ECO7_HANDOFF = $(ECO7_WORK)/handoff/pls_top_eco7
ECO7_HANDOFF_FILES = pls_top.gds=$(ECO7_DIR)/final.gds pls_top.v=$(ECO7_DIR)/final.v pls_top.spef=$(ECO7_DIR)/final.spef \
  $(foreach file,$(ECO7_TOP_SDCS) $(ECO7_TOP_VIEW_FILES),$(notdir $(file))=$(file)) \
  shader_pin_order.txt=$(ECO7_CHECK_DIR)/pin_order/shader_pin_order.txt
ECO7_GRADE_HANDOFF = $(ECO7_GRADE_WORK)/handoff/pls_top_1120mhz_eco7
ECO7_GRADE_HANDOFF_FILES = pls_top.gds=$(ECO7_GRADE_DIR)/final.gds pls_top.v=$(ECO7_GRADE_DIR)/final.v \
  pls_top.spef=$(ECO7_GRADE_DIR)/final.spef \
  $(foreach file,$(ECO7_GRADE_TOP_SDCS) $(ECO7_GRADE_TOP_VIEW_FILES),$(notdir $(file))=$(file)) \
  shader_pin_order.txt=$(ECO7_GRADE_CHECK_DIR)/pin_order/shader_pin_order.txt

# $(call eco7_handoff,FOLDER,FILES)
define eco7_handoff
@$(call eco1_inputs,$(foreach pair,$(2),$(lastword $(subst =, ,$(pair)))))
@$(call grade_handoff_copy,$(1),$(2))
@( $(call grade_handoff_check,$(1),$(2)) )
@echo "$@: the views of the ECO top in $(1)"
endef

eco7-handoff: eco7-views eco7-pin-order
	@mkdir -p $(ECO7_CHECK_DIR)/lef
	@$(call eco5_lef_verdict,pls_top,$(ECO7_REF_LEF),$(ECO7_TOP_VIEWS)/pls_top.lef,$(ECO7_CHECK_DIR)/lef/top_lef.diff)
	$(call eco7_handoff,$(ECO7_HANDOFF),$(ECO7_HANDOFF_FILES))

eco7-grade-handoff: eco7-grade-views eco7-grade-pin-order
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE) GRADE_TOP_REF_LEF=$(ECO7_GRADE_REF_LEF),grade-lef-compare,$(ECO7_GRADE_CHECK_DIR)/logs/lef.log)
	$(call eco7_handoff,$(ECO7_GRADE_HANDOFF),$(ECO7_GRADE_HANDOFF_FILES))

# the released LEF fault cases, against the released top's LEF
eco7-handoff-fault: eco7-views
	@$(call eco7_released,$(ECO7_AS_RELEASE) ECO5_TOP_REF_LEF=$(ECO7_REF_LEF),eco5-handoff-fault,$(ECO7_CHECK_DIR)/logs/lef_fault.log)
	@echo "$@: every LEF fault case fails against $(ECO7_REF_LEF)"

eco7-grade-handoff-fault: eco7-grade-views
	@$(call eco7_released,$(ECO7_GRADE_AS_RELEASE) GRADE_TOP_REF_LEF=$(ECO7_GRADE_REF_LEF),grade-lef-compare-fault,$(ECO7_GRADE_CHECK_DIR)/logs/lef_fault.log)
	@echo "$@: every LEF fault case fails against $(ECO7_GRADE_REF_LEF)"
