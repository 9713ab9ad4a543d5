# the project's own checks of both ECO 6 tops (specification, section "ECO 6: metal-only
# change"), release 1.6 on the 1.5 top and release 2.1 on the 2.0 top, each with the released
# partition of its grade

# flow/eco6.mk and flow/grade.mk are read after this file, so their names are used in recipes
# and recursive variables only
ECO6_DIR ?= build/pnr/pls_top_eco6
ECO6_GRADE_DIR ?= build/pnr/pls_top_1120mhz_eco6
ECO6_WORK ?= build/eco6_work
ECO6_GRADE_WORK ?= build/eco6_grade_work
ECO6_FLAT_DIR ?= build/flat_timing_eco6
ECO6_GRADE_FLAT_DIR ?= build/flat_timing_eco6_grade
ECO6_CHECK_DIR = $(ECO6_WORK)/checks
ECO6_GRADE_CHECK_DIR = $(ECO6_GRADE_WORK)/checks
ECO6_PYTHON ?= $(or $(PYTHON_EXE),python3)

ECO6_CHECKS = eco6-flat-timing eco6-reset-paths eco6-scan-sim eco6-pin-order eco6-spare-check \
  eco6-spare-check-fault eco6-slvt-share eco6-handoff eco6-handoff-fault eco6-gds-compare eco6-gds-compare-fault
ECO6_GRADE_CHECKS = eco6-grade-flat-timing eco6-grade-reset-paths eco6-grade-scan-sim eco6-grade-pin-order \
  eco6-grade-spare-check eco6-grade-spare-check-fault eco6-grade-slvt-share eco6-grade-handoff \
  eco6-grade-handoff-fault eco6-grade-gds-compare eco6-grade-gds-compare-fault

.PHONY: eco6-checks eco6-grade-checks eco6-views eco6-grade-views $(ECO6_CHECKS) $(ECO6_GRADE_CHECKS)

# The layouts are read as files and are never prerequisites here, so that no layout stage is
# redone from these targets. A missing input fails the target that reads it (eco1_inputs).

.NOTPARALLEL: eco6-checks eco6-grade-checks
eco6-checks: $(ECO6_CHECKS)
	@echo "eco6-checks: every check passed and every fault case failed on $(ECO6_DIR)"

eco6-grade-checks: $(ECO6_GRADE_CHECKS)
	@echo "eco6-grade-checks: every check passed and every fault case failed on $(ECO6_GRADE_DIR)"

# The released checks run in a make of their own, which takes the ECO top for the released top
# and writes below the ECO's folders. That make sees flow/eco6.mk's rules for the ECO folder
# beside the release's rules for the same folder and warns of each pair, so the warnings are
# dropped. No check has a layout file as a prerequisite, so neither rule runs.
ECO6_AS_RELEASE = ECO5_DIR=$(ECO6_DIR) ECO5_WORK=$(ECO6_WORK) ECO5_FLAT_DIR=$(ECO6_FLAT_DIR) ECO5_RUN=eco-6

# The grade's flat timing writes its log beside its folder, so the folder is one level down.
ECO6_GRADE_FLAT = $(ECO6_GRADE_FLAT_DIR)/flat
ECO6_GRADE_AS_RELEASE = GRADE_TOP_DIR=$(ECO6_GRADE_DIR) GRADE_WORK=$(ECO6_GRADE_WORK) GRADE_FLAT_DIR=$(ECO6_GRADE_FLAT) \
  GRADE_RUN=grade-1120-eco6

# $(call eco6_released,OVERRIDES,TARGETS,LOG)
eco6_released = mkdir -p $(dir $(3)) && set -o pipefail && $(MAKE) --no-print-directory $(1) $(2) 2>&1 | \
	  sed '/warning: \(overriding\|ignoring old\) recipe for target/d' | tee $(3)

# $(call eco6_least_slack,TABLE): rows of a reset path table and the least slack among them
eco6_least_slack = awk -F '\t' 'NR > 1 {rows++} NR > 1 && $$NF != "none" && (least == "" || $$NF + 0 < least + 0) \
	  {least = $$NF; where = $$1 " to " $$2 " in " $$3 " (" $$4 ")"} \
	  END {printf "%d paths, the least slack %s ps from %s", rows, least, where}' $(1)

# flat timing, every mode at SS and FF, each clock alone and the clock balance, against the
# margins of 1.5
# $(call eco6_least_margins,MARGINS)
eco6_least_margins = awk '/^PASS (margin|clock) / {lines++; name = $$3 ($$2 == "clock" ? " " $$4 : ""); \
	  for (i = 4; i < NF; i++) { \
	    if ($$i == "setup" && (setup == "" || $$(i + 1) + 0 < setup + 0)) {setup = $$(i + 1); at_setup = name} \
	    if ($$i == "hold" && (hold == "" || $$(i + 1) + 0 < hold + 0)) {hold = $$(i + 1); at_hold = name}}} \
	  END {printf "%d scenes and clocks, the least setup %s ps (%s) and hold %s ps (%s)", lines, setup, at_setup, \
	  hold, at_hold}' $(1)

eco6-flat-timing:
	@$(call eco6_released,$(ECO6_AS_RELEASE),eco5-flat-timing eco5-flat-timing-fault,$(ECO6_FLAT_DIR)/checks.log)
	@echo "$@: $(ECO6_DIR) keeps +$(ECO5_SETUP_MARGIN) ps of setup and +$(ECO5_HOLD_MARGIN) ps of hold in \
	$$($(call eco6_least_margins,$(ECO6_FLAT_DIR)/margins.rpt)), and every fault case fails"

# The grade's listed flat setup miss stays listed, and may not get worse than at 2.0: every
# FAIL line of the margins keeps at least +18.10 ps of setup.
ECO6_GRADE_MISS = 18.10

# $(call eco6_grade_miss,MARGINS)
eco6_grade_miss = awk -v least=$(ECO6_GRADE_MISS) '/^FAIL/ {fails++; value = ""; \
	  for (i = 3; i < NF; i++) if ($$i == "setup") value = $$(i + 1); \
	  if (value !~ /^-?[0-9]+\.[0-9]+$$/) {print "unread line: " $$0; bad = 1} \
	  else if (value + 0 < least + 0) {print "FAIL listed miss worse than +" least " ps: " $$0; bad = 1}} \
	  END {if (!fails) {print "no listed miss in " FILENAME; bad = 1}; exit bad}' $(1)

eco6-grade-flat-timing:
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),grade-flat-timing-miss grade-flat-timing-miss-fault grade-flat-timing-fault,$(ECO6_GRADE_FLAT_DIR)/checks.log)
	@$(call eco6_grade_miss,$(ECO6_GRADE_FLAT)/margins.rpt)
	@mkdir -p $(ECO6_GRADE_FLAT_DIR)/miss_bound
	@worse=$$(awk 'BEGIN {printf "%.2f", $(ECO6_GRADE_MISS) - 0.01}'); \
	sed "s/^\(FAIL margin func_SS  *setup  *\)[0-9.]*/\1$$worse/" $(ECO6_GRADE_FLAT)/margins.rpt \
	  > $(ECO6_GRADE_FLAT_DIR)/miss_bound/margins.rpt
	@if $(call eco6_grade_miss,$(ECO6_GRADE_FLAT_DIR)/miss_bound/margins.rpt) > $(ECO6_GRADE_FLAT_DIR)/miss_bound/check.log; then \
	  echo "$@: a miss 0.01 ps worse than at 2.0 passed"; exit 1; \
	fi
	@line=$$(grep -m 1 '^FAIL listed miss worse than .* func_SS' $(ECO6_GRADE_FLAT_DIR)/miss_bound/check.log) || \
	  { cat $(ECO6_GRADE_FLAT_DIR)/miss_bound/check.log; echo "$@: the worse miss failed, but not on func_SS"; exit 1; }; \
	echo "$@: the miss 0.01 ps worse than at 2.0 fails, as it must: $$line"
	@echo "$@: $(ECO6_GRADE_DIR) keeps the listed miss at no worse than +$(ECO6_GRADE_MISS) ps \
	($$(grep -m 1 '^FAIL margin func_SS' $(ECO6_GRADE_FLAT)/margins.rpt | awk '{print $$3, $$4, $$5}') ps), \
	and every other scene and clock its margins"

# reset paths against their bounds, on a folder whose database links to the ECO top's
eco6-reset-paths:
	@$(call eco6_released,$(ECO6_AS_RELEASE),eco5-reset-paths eco5-reset-paths-fault,$(ECO6_CHECK_DIR)/logs/reset_paths.log)
	@echo "$@: $$($(call eco6_least_slack,$(ECO6_CHECK_DIR)/top/reports/reset_paths.txt)), and every fault case fails"

eco6-grade-reset-paths:
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),grade-reset-paths grade-reset-paths-fault,$(ECO6_GRADE_CHECK_DIR)/logs/reset_paths.log)
	@echo "$@: $$($(call eco6_least_slack,$(ECO6_GRADE_CHECK_DIR)/reset_paths/reset_paths.txt)), and every fault case fails"

# Scan shift of every chain, with the chain lengths of the release, whose report the ECO folder
# copies.
# $(call eco6_same_chains,ECO_DIR,RELEASE_DIR)
eco6_same_chains = $(call eco1_inputs,$(1)/reports/scan_chains.txt $(2)/reports/scan_chains.txt) && \
	  cmp -s $(1)/reports/scan_chains.txt $(2)/reports/scan_chains.txt || \
	  { echo "$@: the chains of $(1) are not those of $(2):"; diff $(2)/reports/scan_chains.txt $(1)/reports/scan_chains.txt; exit 1; }

eco6-scan-sim:
	@$(call eco6_same_chains,$(ECO6_DIR),$(ECO5_DIR))
	@$(call eco6_released,$(ECO6_AS_RELEASE),eco5-scan-sim-top eco5-scan-sim-fault,$(ECO6_CHECK_DIR)/logs/scan.log)
	@echo "$@: $$(grep -m 1 '^SCAN PASS' $(ECO6_CHECK_DIR)/scan/top/run.log) on $(ECO6_DIR)/final.v, the top's \
	$$(grep -c '^chain' $(ECO6_DIR)/reports/scan_chains.txt) chains as released, and every fault case fails"

eco6-grade-scan-sim:
	@$(call eco6_same_chains,$(ECO6_GRADE_DIR),$(GRADE_TOP_DIR))
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),grade-scan-sim-top grade-scan-sim-fault,$(ECO6_GRADE_CHECK_DIR)/logs/scan.log)
	@echo "$@: $$(grep -m 1 '^SCAN PASS' $(ECO6_GRADE_WORK)/scan/top/run.log) on $(ECO6_GRADE_DIR)/final.v, the top's \
	$$(grep -c '^chain' $(ECO6_GRADE_DIR)/reports/scan_chains.txt) chains as released, and every fault case fails"

# pin order, written where the sign-off configurations read the built order
eco6-pin-order:
	@$(call eco6_released,$(ECO6_AS_RELEASE),eco5-check-pin-order eco5-check-pin-order-fault,$(ECO6_CHECK_DIR)/logs/pin_order.log)
	@test -s $(ECO6_CHECK_DIR)/pin_order/shader_pin_order.txt
	@echo "$@: the pin order of $(ECO6_DIR)/final.def is the committed one, in $(ECO6_CHECK_DIR)/pin_order"

eco6-grade-pin-order:
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),grade-check-pin-order grade-check-pin-order-fault,$(ECO6_GRADE_CHECK_DIR)/logs/pin_order.log)
	@test -s $(ECO6_GRADE_CHECK_DIR)/pin_order/shader_pin_order.txt
	@echo "$@: the pin order of $(ECO6_GRADE_DIR)/final.def is the committed one, in $(ECO6_GRADE_CHECK_DIR)/pin_order"

# Spare check after the ECO: the spares that it took, from the first column of its cell report,
# hold functional nets and leave their group short, every other spare keeps the released rules,
# and the flops beyond the reach of every complete group left are listed.
ECO6_SPARES = $(ECO6_CHECK_DIR)/spares
ECO6_GRADE_SPARES = $(ECO6_GRADE_CHECK_DIR)/spares

# $(call eco6_spare_check,ECO_DIR,FOLDER,LEFS)
define eco6_spare_check
@$(call eco1_inputs,$(1)/final.def $(1)/reports/eco6_cells.txt $(3))
@rm -rf $(2)
@mkdir -p $(2)
@awk -F '\t' '$$1 ~ /^spare_/ {print $$1}' $(1)/reports/eco6_cells.txt > $(2)/used.txt
@[ -s $(2)/used.txt ] || { echo "$@: $(1)/reports/eco6_cells.txt names no spare"; exit 1; }
@python3 scripts/spare_check.py $(1)/final.def flow/spares_top.tcl $(2) $(3) --used $(2)/used.txt
@echo "$@: $$(sed -n 's/^used spares [0-9]*: //p' $(2)/spare_check.txt) used, \
	$$(sed -n 's/^groups no longer complete: //p' $(2)/spare_check.txt) no longer complete, \
	$$(sed -n 's/^beyond: //p' $(2)/spare_check.txt); spare list in $(2)/spare_list.tsv"
endef

eco6-spare-check:
	$(call eco6_spare_check,$(ECO6_DIR),$(ECO6_SPARES),$(ECO5_CHECK_TOP_LEFS))

eco6-grade-spare-check:
	$(call eco6_spare_check,$(ECO6_GRADE_DIR),$(ECO6_GRADE_SPARES),$(GRADE_CHECK_TOP_LEFS))

# On a copy of the ECO top's DEF, the first input of a used spare on the tie net of the release
# put back on it must fail on that input, and on nothing but used spares (its old net can lose
# its last load). A spare of the used group that is still fully tied, named as used, must fail
# on that spare alone.
# $(call eco6_first_tied_input,RELEASED_DEF,USED): instance, pin and tie net
eco6_first_tied_input = awk 'NR == FNR {used[$$1] = 1; next} /^NETS / {on = 1} /^END NETS/ {on = 0} on && $$1 == "-" {net = $$2} \
	  on && net ~ /^spare_g[0-9]+_low_/ {for (i = 1; i < NF; i++) if ($$i == "(" && ($$(i + 1) in used)) \
	  {print $$(i + 1), $$(i + 2), net; exit}}' $(2) $(1)

# $(call eco6_input_to_tie,INSTANCE,PIN,TIE_NET,DEF)
eco6_input_to_tie = awk -v instance=$(1) -v name=$(2) -v tie=$(3) ' \
	  BEGIN { pin = "( " instance " " name " )" } ; \
	  /^NETS / { on = 1 } ; /^END NETS/ { on = 0 } ; \
	  on && index($$0, pin) { sub("\\( " instance " " name " \\) ?", "") ; taken = 1 } ; \
	  on && $$1 == "-" && $$2 == tie { sub("- " tie " ", "- " tie " " pin " ") ; moved = 1 } ; \
	  { print } ; END { if (!taken || !moved) { print "no pin or no tie net" > "/dev/stderr" ; exit 1 } }' $(4)

# $(call eco6_spare_fault,ECO_DIR,RELEASED_DEF,FOLDER,LEFS,GOOD)
define eco6_spare_fault
@$(call eco1_inputs,$(1)/final.def $(2) $(5)/used.txt $(5)/spare_list.tsv)
rm -rf $(3)
mkdir -p $(3)/tied $(3)/unused
@set -- $$($(call eco6_first_tied_input,$(2),$(5)/used.txt)); \
	[ $$# = 3 ] || { echo "$@: no used spare held a tie net in $(2)"; exit 1; }; \
	echo "$$1/$$2" > $(3)/tied/pin.txt; \
	echo "$@: $$1/$$2 put back on $$3"; \
	$(call eco6_input_to_tie,$$1,$$2,$$3,$(1)/final.def) > $(3)/tied/final.def
@group=$$(sed -n '1 s/^spare_\(g[0-9]*\)_.*/\1/p' $(5)/used.txt); \
	spare=$$(awk -F '\t' -v group=$$group 'NR > 1 && $$4 == group && $$8 ~ /_low_logic$$/ && $$2 !~ /^TIE/ {print $$1; exit}' \
	  $(5)/spare_list.tsv); \
	[ -n "$$spare" ] || { echo "$@: group $$group has no spare left on its tie"; exit 1; }; \
	echo "$$spare" > $(3)/unused/spare.txt; \
	echo "$@: $$spare named as used"; \
	cat $(5)/used.txt $(3)/unused/spare.txt > $(3)/unused/used.txt
@if python3 scripts/spare_check.py $(3)/tied/final.def flow/spares_top.tcl $(3)/tied $(4) --used $(5)/used.txt \
	  > $(3)/tied/check.log 2>&1; then \
	  echo "$@: the input back on its tie passed"; exit 1; \
	fi
@if python3 scripts/spare_check.py $(1)/final.def flow/spares_top.tcl $(3)/unused $(4) --used $(3)/unused/used.txt \
	  > $(3)/unused/check.log 2>&1; then \
	  echo "$@: the tied spare named as used passed"; exit 1; \
	fi
@grep -qF "FAIL used input $$(cat $(3)/tied/pin.txt): on the tie net " $(3)/tied/check.log && \
	  ! grep '^FAIL' $(3)/tied/check.log | grep -qv '^FAIL used ' || \
	  { cat $(3)/tied/check.log; echo "$@: the input back on its tie failed, but not on that input"; exit 1; }
@spare=$$(cat $(3)/unused/spare.txt); \
	grep -q "^FAIL used $$spare: still a spare" $(3)/unused/check.log && \
	  ! grep '^FAIL' $(3)/unused/check.log | grep -v "^FAIL used \(input \|output \)\?$$spare[:/]" || \
	  { cat $(3)/unused/check.log; echo "$@: the tied spare failed, but not on that spare alone"; exit 1; }
@echo "$@: the input back on its tie fails, as it must: \
	$$(grep -m 1 -F "FAIL used input $$(cat $(3)/tied/pin.txt): " $(3)/tied/check.log)"
@echo "$@: the tied spare named as used fails, as it must: $$(grep -m 1 '^FAIL used [^ ]*: ' $(3)/unused/check.log)"
endef

eco6-spare-check-fault: eco6-spare-check
	$(call eco6_spare_fault,$(ECO6_DIR),$(ECO5_DIR)/final.def,$(ECO6_CHECK_DIR)/spare_fault,$(ECO5_CHECK_TOP_LEFS),$(ECO6_SPARES))

eco6-grade-spare-check-fault: eco6-grade-spare-check
	$(call eco6_spare_fault,$(ECO6_GRADE_DIR),$(GRADE_TOP_DIR)/final.def,$(ECO6_GRADE_CHECK_DIR)/spare_fault,$(GRADE_CHECK_TOP_LEFS),$(ECO6_GRADE_SPARES))

# SLVT share of the ECO top's standard cells, the released partition's beside it
eco6-slvt-share:
	@$(call eco6_released,$(ECO6_AS_RELEASE),eco5-slvt-share eco5-slvt-share-fault,$(ECO6_CHECK_DIR)/logs/slvt_share.log)
	@echo "$@: $$(grep -A 1 '^$(ECO6_DIR)/final.def: ' $(ECO6_CHECK_DIR)/logs/slvt_share.log | tail -1) on $(ECO6_DIR), \
	and every fault case fails"

eco6-grade-slvt-share:
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),grade-slvt-share grade-slvt-share-fault,$(ECO6_GRADE_CHECK_DIR)/logs/slvt_share.log)
	@echo "$@: $$(grep -A 1 '^$(ECO6_GRADE_DIR)/final.def: ' $(ECO6_GRADE_CHECK_DIR)/logs/slvt_share.log | tail -1) \
	on $(ECO6_GRADE_DIR), and every fault case fails"

# The ECO top's views are written by the released abstract stage on a folder whose database
# links to the ECO top's. The released top's LEF is written again by the same stage from the
# released database, below the checks' folder, so that the comparison needs no other folder.
ECO6_TOP_VIEWS = $(ECO6_CHECK_DIR)/top/abstract
ECO6_TOP_VIEW_FILES = $(foreach view,pls_top.lef pls_top_SS.lib pls_top_TT.lib pls_top_FF.lib,$(ECO6_TOP_VIEWS)/$(view))
ECO6_REF_LEF = $(ECO6_WORK)/release/checks/top/abstract/pls_top.lef
ECO6_GRADE_TOP_VIEWS = $(ECO6_GRADE_CHECK_DIR)/top/abstract
ECO6_GRADE_TOP_VIEW_FILES = $(foreach view,pls_top.lef pls_top_SS.lib pls_top_TT.lib pls_top_FF.lib,$(ECO6_GRADE_TOP_VIEWS)/$(view))
ECO6_GRADE_REF_LEF = $(ECO6_GRADE_WORK)/release/checks/top/abstract/pls_top.lef

eco6-views:
	@$(call eco6_released,$(ECO6_AS_RELEASE),$(ECO6_TOP_VIEW_FILES),$(ECO6_CHECK_DIR)/logs/views.log)
	@$(call eco6_released,ECO5_WORK=$(ECO6_WORK)/release,$(ECO6_REF_LEF),$(ECO6_CHECK_DIR)/logs/release_lef.log)

eco6-grade-views:
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE),$(ECO6_GRADE_TOP_VIEW_FILES),$(ECO6_GRADE_CHECK_DIR)/logs/views.log)
	@$(call eco6_released,GRADE_WORK=$(ECO6_GRADE_WORK)/release,$(ECO6_GRADE_REF_LEF),$(ECO6_GRADE_CHECK_DIR)/logs/release_lef.log)

# Hand-off of the ECO top, each file a copy of its source under the name that the integrators
# take: layout, netlist, parasitics, constraints by mode, views, pin order and the spare list
# after the ECO. The folder must hold its files alone, each equal to its source.
ECO6_HANDOFF = $(ECO6_WORK)/handoff/pls_top_eco6
ECO6_HANDOFF_FILES = pls_top.gds=$(ECO6_DIR)/final.gds pls_top.v=$(ECO6_DIR)/final.v pls_top.spef=$(ECO6_DIR)/final.spef \
  $(foreach file,$(ECO5_SDCS) $(ECO6_TOP_VIEW_FILES),$(notdir $(file))=$(file)) \
  shader_pin_order.txt=$(ECO6_CHECK_DIR)/pin_order/shader_pin_order.txt spare_list.tsv=$(ECO6_SPARES)/spare_list.tsv
ECO6_GRADE_HANDOFF = $(ECO6_GRADE_WORK)/handoff/pls_top_1120mhz_eco6
ECO6_GRADE_HANDOFF_FILES = pls_top.gds=$(ECO6_GRADE_DIR)/final.gds pls_top.v=$(ECO6_GRADE_DIR)/final.v \
  pls_top.spef=$(ECO6_GRADE_DIR)/final.spef \
  $(foreach file,$(GRADE_TOP_SDCS) $(ECO6_GRADE_TOP_VIEW_FILES),$(notdir $(file))=$(file)) \
  shader_pin_order.txt=$(ECO6_GRADE_CHECK_DIR)/pin_order/shader_pin_order.txt spare_list.tsv=$(ECO6_GRADE_SPARES)/spare_list.tsv

# $(call eco6_handoff,FOLDER,FILES)
define eco6_handoff
@$(call eco1_inputs,$(foreach pair,$(2),$(lastword $(subst =, ,$(pair)))))
@$(call grade_handoff_copy,$(1),$(2))
@( $(call grade_handoff_check,$(1),$(2)) )
@echo "$@: the views of the ECO top in $(1)"
endef

eco6-handoff: eco6-views eco6-pin-order eco6-spare-check
	@mkdir -p $(ECO6_CHECK_DIR)/lef
	@$(call eco5_lef_verdict,pls_top,$(ECO6_REF_LEF),$(ECO6_TOP_VIEWS)/pls_top.lef,$(ECO6_CHECK_DIR)/lef/top_lef.diff)
	$(call eco6_handoff,$(ECO6_HANDOFF),$(ECO6_HANDOFF_FILES))

eco6-grade-handoff: eco6-grade-views eco6-grade-pin-order eco6-grade-spare-check
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE) GRADE_TOP_REF_LEF=$(ECO6_GRADE_REF_LEF),grade-lef-compare,$(ECO6_GRADE_CHECK_DIR)/logs/lef.log)
	$(call eco6_handoff,$(ECO6_GRADE_HANDOFF),$(ECO6_GRADE_HANDOFF_FILES))

# the released LEF fault cases, against the released top's LEF
eco6-handoff-fault: eco6-views
	@$(call eco6_released,$(ECO6_AS_RELEASE) ECO5_TOP_REF_LEF=$(ECO6_REF_LEF),eco5-handoff-fault,$(ECO6_CHECK_DIR)/logs/lef_fault.log)
	@echo "$@: every LEF fault case fails against $(ECO6_REF_LEF)"

eco6-grade-handoff-fault: eco6-grade-views
	@$(call eco6_released,$(ECO6_GRADE_AS_RELEASE) GRADE_TOP_REF_LEF=$(ECO6_GRADE_REF_LEF),grade-lef-compare-fault,$(ECO6_GRADE_CHECK_DIR)/logs/lef_fault.log)
	@echo "$@: every LEF fault case fails against $(ECO6_GRADE_REF_LEF)"

# Every GDS layer below V1 of the ECO top against the released top's, flattened, merged and
# XORed, with eight threads.
# $(call eco6_gds_compare,GDS,RELEASED_GDS,LOG)
eco6_gds_compare = $(ECO6_PYTHON) scripts/gds_layers_compare.py $(1) $(2) --threads 8 > $(3) 2>&1

# $(call eco6_gds_check,ECO_DIR,RELEASE_DIR,FOLDER)
define eco6_gds_check
@$(call eco1_inputs,$(1)/final.gds $(2)/final.gds)
@mkdir -p $(3)
@$(call eco6_gds_compare,$(1)/final.gds,$(2)/final.gds,$(3)/compare.log); code=$$?; cat $(3)/compare.log; exit $$code
@echo "$@: every layer below V1 of $(1)/final.gds equals that of $(2)/final.gds, \
	$$(sed -n 's/^M1: equal (\(.*\))/M1 (\1) included/p' $(3)/compare.log)"
endef

# A copy of the ECO top's DEF with one standard cell that is no spare moved by one site, merged
# to GDS as the flow merges it, must fail on a layer below M1.
# $(call eco6_gds_fault,ECO_DIR,RELEASE_DIR,FOLDER,LEFS,PARTITION_GDS)
define eco6_gds_fault
@$(call eco1_inputs,$(1)/final.def $(2)/final.gds $(4) $(5))
rm -rf $(3)
mkdir -p $(3)
site=$$(awk '/^ROW / {print $$(NF - 2); exit}' $(1)/final.def); \
	awk -v site=$$site -v moved=$(3)/cell.txt '/^COMPONENTS / {on = 1} on && $$1 == "-" && $$2 !~ /^spare_/ && \
	  $$3 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && match($$0, /\( -?[0-9]+ /) \
	  {$$0 = substr($$0, 1, RSTART + 1) substr($$0, RSTART + 2) + site substr($$0, RSTART + RLENGTH - 1); \
	  print $$2, site > moved; on = 0} {print}' $(1)/final.def > $(3)/final.def
@[ -s $(3)/cell.txt ] || { echo "$@: no standard cell to move in $(1)/final.def"; exit 1; }
klayout -zz -r flow/gds_merge.py -rd def_file=$(3)/final.def -rd gds_file=$(3)/final.gds \
	  -rd macro_lefs="$(abspath $(4))" -rd macro_gds="$(abspath $(5))" > $(3)/gds_merge.log 2>&1 \
	  || { cat $(3)/gds_merge.log; exit 1; }
@if $(call eco6_gds_compare,$(3)/final.gds,$(2)/final.gds,$(3)/compare.log); then \
	  echo "$@: $$(cut -d ' ' -f 1 $(3)/cell.txt) moved by one site passed"; exit 1; \
	fi
@grep -q '^result: FAIL' $(3)/compare.log && line=$$(grep '^FAIL layer [0-9/]* .*: ' $(3)/compare.log | \
	  grep -v -m 1 '^FAIL layer [0-9/]* M1 ') || \
	  { cat $(3)/compare.log; echo "$@: the moved cell failed, but not on a layer below M1"; exit 1; }; \
	echo "$@: $$(cut -d ' ' -f 1 $(3)/cell.txt) moved by one site fails, as it must: $$line"
endef

eco6-gds-compare:
	$(call eco6_gds_check,$(ECO6_DIR),$(ECO5_DIR),$(ECO6_CHECK_DIR)/gds)

eco6-grade-gds-compare:
	$(call eco6_gds_check,$(ECO6_GRADE_DIR),$(GRADE_TOP_DIR),$(ECO6_GRADE_CHECK_DIR)/gds)

eco6-gds-compare-fault:
	$(call eco6_gds_fault,$(ECO6_DIR),$(ECO5_DIR),$(ECO6_CHECK_DIR)/gds_fault,$(ECO5_TOP_LEFS),$(ECO5_PART_DIR)/final.gds)

eco6-grade-gds-compare-fault:
	$(call eco6_gds_fault,$(ECO6_GRADE_DIR),$(GRADE_TOP_DIR),$(ECO6_GRADE_CHECK_DIR)/gds_fault,$(GRADE_TOP_LEFS),$(GRADE_PART_DIR)/final.gds)
