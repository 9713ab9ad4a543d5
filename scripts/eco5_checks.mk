# the project's own checks of both 1.5 levels and their hand-off views, on the routed results
# of the power recovery, with ECO 3's constraints and the 1.5 partition under the 1.5 top
ECO5_PART_DIR ?= build/pnr/pls_part_eco5
ECO5_DIR ?= build/pnr/pls_top_eco5
ECO5_WORK ?= build/eco5_work
ECO5_PART_VIEWS ?= $(ECO5_PART_DIR)/abstract
ECO5_RUN ?= eco-5

# ECO5_WORK also holds the layout stage's trace of 1.4, so the checks write below it, in a
# folder of their own.
ECO5_CHECK_DIR ?= $(ECO5_WORK)/checks
ECO5_FLAT_DIR ?= build/flat_timing_eco5
ECO5_HANDOFF_DIR ?= $(ECO5_CHECK_DIR)/handoff
ECO5_CHAINS ?= $(ECO5_DIR)/reports/scan_chains.txt
ECO5_PART_CHAINS ?= $(ECO5_PART_DIR)/reports/scan_chains.txt
ECO5_TOP_CHANGES ?= $(ECO5_DIR)/reports/power_changes.tsv
ECO5_PART_CHANGES ?= $(ECO5_PART_DIR)/reports/power_changes.tsv
ECO5_TOP_REF_LEF ?= $(TOP_PLACE_DIR)/abstract/pls_top.lef
ECO5_PART_REF_LEF ?= $(PART_VIEWS)/pls_part.lef
ECO5_SDCS = $(ECO3_SDC) $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc
ECO5_PART_VIEW_FILES = $(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_SS.lib \
  $(ECO5_PART_VIEWS)/pls_part_TT.lib $(ECO5_PART_VIEWS)/pls_part_FF.lib
ECO5_CHECKS = eco5-scan-sim-part eco5-scan-sim-top eco5-scan-sim-fault eco5-flat-timing eco5-flat-timing-fault \
  eco5-reset-paths eco5-reset-paths-fault eco5-hold-buffers eco5-hold-buffers-fault eco5-check-pin-order \
  eco5-check-pin-order-fault eco5-spare-check eco5-spare-check-fault eco5-slvt-share eco5-slvt-share-fault \
  eco5-handoff eco5-handoff-fault

.PHONY: eco5-checks $(ECO5_CHECKS)

# The layouts and the partition's views are read as files and are never prerequisites here,
# so that no layout stage is redone from these targets. A missing input fails the target that
# reads it (eco1_inputs).

.NOTPARALLEL: eco5-checks
eco5-checks: $(ECO5_CHECKS)
	@echo "eco5-checks: every check passed and every fault case failed on $(ECO5_PART_DIR) and $(ECO5_DIR)"

# Sessions that write beside their database (the reset paths, the top's views) run on a folder
# here whose final.odb and final.spef link to the routed top's, so that the layout folders stay
# as the stage left them.
ECO5_TOP_RESULTS = $(ECO5_CHECK_DIR)/top
eco5_top_links = mkdir -p $(ECO5_TOP_RESULTS) && for file in final.odb final.spef; do \
	    ln -sfn $(abspath $(ECO5_DIR))/$$file $(ECO5_TOP_RESULTS)/$$file || exit 1; \
	  done

# scan shift
ECO5_SCAN = $(ECO5_CHECK_DIR)/scan

# the released runs with the 1.5 netlists, and the chain lengths that the stage walked
eco5-scan-sim-part eco5-scan-sim-top: SCAN_BUILD = $(ECO5_SCAN)
eco5-scan-sim-part eco5-scan-sim-top: TOP_SCAN_BUILD = $(ECO5_SCAN)
eco5-scan-sim-top: TOP_SCAN_PARTITION = $(ECO5_PART_DIR)/final.v
eco5-scan-sim-top: TOP_SCAN_CHAINS = $(ECO5_CHAINS)
eco5-scan-sim-part: scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(ECO5_PART_CHAINS) | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}')
eco5-scan-sim-top: top_scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(ECO5_CHAINS) | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}') \
	$$(grep -o 'chain [0-9]*: [0-9]* flops' $(ECO5_PART_CHAINS) | \
	  awk '{sub(":", "", $$2); for (p = 0; p < 4; p++) printf "+length%d=%s ", 2 * p + $$2, $$3}')

# $(call eco5_part_chains_check,REPORT): one line "chain N: M flops" for each of chains 0 and 1
eco5_part_chains_check = awk '!/^chain (0|1): [1-9][0-9]* flops$$/ {print FILENAME ": unparsed line " FNR ": " $$0; bad = 1} \
	  {count[$$2]++} END {for (chain = 0; chain <= 1; chain++) if (count[chain ":"] != 1) \
	  {print FILENAME ": chain " chain " is listed " count[chain ":"] + 0 " times"; bad = 1}; exit bad}' $(1)

# No flop is added or removed, so every chain keeps its 1.4 length.
# $(call eco5_same_chains,REPORT,RELEASED)
eco5_same_chains = diff $(2) $(1) > /dev/null || \
	  { echo "$@: the chains of $(1) differ from those of $(2):"; diff $(2) $(1); exit 1; }

# $(call eco5_scan_shift,RUN,FOLDER,NETLIST): the shift must pass, and a cut chain must fail on a chain
define eco5_scan_shift
@$(MAKE) --no-print-directory -s $(ECO5_SCAN)/cells.v SCAN_BUILD=$(ECO5_SCAN)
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

eco5-scan-sim-part:
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.v $(ECO5_PART_CHAINS) $(ECO4_PART_DIR)/reports/scan_chains.txt)
	@$(call eco5_part_chains_check,$(ECO5_PART_CHAINS))
	@$(call eco5_same_chains,$(ECO5_PART_CHAINS),$(ECO4_PART_DIR)/reports/scan_chains.txt)
	@rm -rf $(ECO5_SCAN)/part
	@mkdir -p $(ECO5_SCAN)/part
	@$(call eco4_scan_count,$(ECO5_PART_DIR)/final.v,$(ECO5_PART_CHAINS),$(ECO5_SCAN)/part/spare_flops.txt)
	$(call eco5_scan_shift,scan_run,$(ECO5_SCAN)/part,$(ECO5_PART_DIR)/final.v)

eco5-scan-sim-top:
	@$(call eco1_inputs,$(ECO5_DIR)/final.v $(ECO5_CHAINS) $(ECO4_CHAINS) $(ECO5_PART_DIR)/final.v $(ECO5_PART_CHAINS))
	@$(call eco1_chains_check,$(ECO5_CHAINS))
	@$(call eco5_same_chains,$(ECO5_CHAINS),$(ECO4_CHAINS))
	@rm -rf $(ECO5_SCAN)/top
	@mkdir -p $(ECO5_SCAN)/top
	@$(call eco4_scan_count,$(ECO5_DIR)/final.v,$(ECO5_CHAINS),$(ECO5_SCAN)/top/spare_flops.txt)
	$(call eco5_scan_shift,top_scan_run,$(ECO5_SCAN)/top,$(ECO5_DIR)/final.v)

# A flop added under a name of no spare, and a spare flop renamed out of the list, must each
# fail the count, on both levels. Chain reports with an unread line, or with a chain a flop
# short of 1.4, must fail too.
ECO5_SCAN_FAULT = $(ECO5_CHECK_DIR)/scan_fault

# $(call eco5_scan_count_fault,LEVEL,NETLIST,CHAIN_REPORT)
define eco5_scan_count_fault
@mkdir -p $(ECO5_SCAN_FAULT)/$(1)
@$(call eco4_scan_count,$(2),$(3),$(ECO5_SCAN_FAULT)/$(1)/spare_flops.txt)
@awk '!done && /^ *SDF[HL]x[0-9]*_ASAP7/ && $$2 !~ /^spare_g/ {copy = 1; text = ""} {print} \
	  copy {line = $$0; if (text == "") sub(/ [^ ]+ +\(/, " eco5_unlisted_flop (", line); text = text line "\n"} \
	  copy && /\);$$/ {printf "%s", text; copy = 0; done = 1}' $(2) > $(ECO5_SCAN_FAULT)/$(1)/extra.v
@spare=$$(grep -m 1 -v '^#' $(ECO5_SCAN_FAULT)/$(1)/spare_flops.txt); \
	[ -n "$$spare" ] || { echo "$@: $(2) has no spare flop to rename"; exit 1; }; \
	sed "s/ $$spare / eco5_renamed_flop /" $(2) > $(ECO5_SCAN_FAULT)/$(1)/renamed.v; \
	for fault in extra renamed; do \
	  if ( $(call eco4_scan_count,$(ECO5_SCAN_FAULT)/$(1)/$$fault.v,$(3),$(ECO5_SCAN_FAULT)/$(1)/$$fault.txt) ) \
	    > $(ECO5_SCAN_FAULT)/$(1)/$$fault.log 2>&1; then \
	    echo "$@: the $(1) netlist with the $$fault flop passed the count"; exit 1; \
	  elif ! grep -q 'flops in the chains' $(ECO5_SCAN_FAULT)/$(1)/$$fault.log; then \
	    echo "$@: the $$fault flop failed, but not on the count: $$(tail -1 $(ECO5_SCAN_FAULT)/$(1)/$$fault.log)"; exit 1; \
	  fi; \
	  echo "$@: the $(1) netlist with the $$fault flop fails, as it must: $$(tail -1 $(ECO5_SCAN_FAULT)/$(1)/$$fault.log)"; \
	done
endef

eco5-scan-sim-fault:
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.v $(ECO5_PART_CHAINS) $(ECO5_DIR)/final.v $(ECO5_CHAINS) \
	  $(ECO4_PART_DIR)/reports/scan_chains.txt)
	@rm -rf $(ECO5_SCAN_FAULT)
	$(call eco5_scan_count_fault,part,$(ECO5_PART_DIR)/final.v,$(ECO5_PART_CHAINS))
	$(call eco5_scan_count_fault,top,$(ECO5_DIR)/final.v,$(ECO5_CHAINS))
	@sed '$$ s/ flops$$/ flop/' $(ECO5_PART_CHAINS) > $(ECO5_SCAN_FAULT)/unread.txt
	@awk '$$2 == "1:" {$$3 = $$3 - 1} {print}' $(ECO5_PART_CHAINS) > $(ECO5_SCAN_FAULT)/short.txt
	@if ( $(call eco5_part_chains_check,$(ECO5_SCAN_FAULT)/unread.txt) ) > $(ECO5_SCAN_FAULT)/unread.log 2>&1; then \
	  echo "$@: a chain report with an unread line passed"; exit 1; \
	fi; \
	echo "$@: the unread line fails, as it must: $$(head -1 $(ECO5_SCAN_FAULT)/unread.log)"
	@if ( $(call eco5_same_chains,$(ECO5_SCAN_FAULT)/short.txt,$(ECO4_PART_DIR)/reports/scan_chains.txt) ) \
	  > $(ECO5_SCAN_FAULT)/short.log 2>&1; then \
	  echo "$@: a chain a flop short of 1.4 passed"; exit 1; \
	elif ! grep -q '^> chain 1: ' $(ECO5_SCAN_FAULT)/short.log; then \
	  echo "$@: the short chain failed, but not on chain 1"; exit 1; \
	fi; \
	echo "$@: the short chain fails, as it must: $$(grep -m 1 '^> ' $(ECO5_SCAN_FAULT)/short.log)"

# flat timing, with the partition's parasitics extracted from its own database
ECO5_PART_SPEF = $(ECO5_FLAT_DIR)/pls_part.spef
ECO5_FLAT_INPUTS = $(ECO5_DIR)/final.v $(ECO5_DIR)/final.spef $(ECO5_PART_DIR)/final.v
ECO5_SETUP_MARGIN = 20
ECO5_HOLD_MARGIN = 5
ECO5_CLOCKS = clk clk_lite axil_clk

$(ECO5_FLAT_DIR)/pls_part.sha: FORCE
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.odb)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" $(ECO5_PART_DIR)/final.odb scripts/extract_spef.tcl flow/common.tcl \
	  flow/settings_part.tcl

# written aside and moved, so that a failed extraction leaves no SPEF that looks current
$(ECO5_PART_SPEF): $(ECO5_FLAT_DIR)/pls_part.sha
	rm -f $@
	$(call layout_stage,LEVEL=part RESULTS=$(ECO5_PART_DIR) DB=$(ECO5_PART_DIR)/final.odb SPEF=$@.part,scripts/extract_spef.tcl,$(ECO5_FLAT_DIR)/extract_part.log)
	mv $@.part $@

# The spare flops are those of 1.4, so the released script that leaves their clock pins out of
# the unconstrained endpoints serves here too.
# $(call eco5_flat_timing,TOP_NETLIST,TOP_SPEF,FOLDER,CORNERS)
eco5_flat_timing = mkdir -p $(3) && export TOP_NETLIST=$(1) TOP_SPEF=$(2) PART_NETLIST=$(ECO5_PART_DIR)/final.v \
	  SDC=$(ECO3_SDC) PART_SPEF=$(ECO5_PART_SPEF); status=0; for corner in $(4); do \
	  CORNER=$$corner FLAT_REPORT=$(3)/flat_$$corner.rpt SPARE_CLOCK_PINS=$(3)/spare_clock_pins_$$corner.tsv \
	    $(call run_layout,scripts/eco4_flat_timing.tcl,$(3)/flat_$$corner.log) || status=1; \
	  grep -h "setup WNS\|^clock\|^FAIL" $(3)/flat_$$corner.rpt | cut -c 1-300; \
	done; exit $$status

# $(call eco5_spare_clocks,FOLDER,CORNERS)
eco5_spare_clocks = top=$$($(call eco4_spare_flops,$(ECO5_DIR)/final.v)); \
	  part=$$($(call eco4_spare_flops,$(ECO5_PART_DIR)/final.v)); \
	  partitions=$$(grep -c '^ *pls_part ' $(ECO5_DIR)/final.v); \
	  expected=$$((top + partitions * part)); \
	  for corner in $(2); do \
	    awk -F '\t' -v expected=$$expected \
	      '{scenes++; if ($$2 != expected) {print FILENAME ": " $$1 " leaves out " $$2 " spare clock pins, " \
	      expected " expected"; bad = 1}} END {if (scenes != 3) {print FILENAME ": " scenes + 0 " scenes, 3 expected"; \
	      bad = 1}; exit bad}' $(1)/spare_clock_pins_$$corner.tsv || exit 1; \
	  done; \
	  echo "$@: every scene leaves out the clock pins of $$top spare flops of the top and $$partitions x $$part of \
	  the partitions, and no other pin"

# $(call eco5_margins,FOLDER,CORNERS)
eco5_margins = python3 scripts/eco4_margins.py --setup $(ECO5_SETUP_MARGIN) --hold $(ECO5_HOLD_MARGIN) \
	  $(foreach corner,$(2),$(corner)=$(1)/flat_$(corner).rpt)

# $(call eco5_clock_margins,FOLDER,CORNERS)
eco5_clock_margins = python3 scripts/clock_margins.py --clocks $(ECO5_CLOCKS) --setup $(ECO5_SETUP_MARGIN) \
	  --hold $(ECO5_HOLD_MARGIN) $(foreach corner,$(2),$(corner)=$(1)/flat_$(corner).rpt)

eco5-flat-timing: $(ECO5_PART_SPEF) | eco3-src
	@$(call eco1_inputs,$(ECO5_FLAT_INPUTS))
	@$(call eco5_flat_timing,$(ECO5_DIR)/final.v,$(ECO5_DIR)/final.spef,$(ECO5_FLAT_DIR),$(FLAT_CORNERS))
	@$(call eco5_spare_clocks,$(ECO5_FLAT_DIR),$(FLAT_CORNERS))
	@cat $(foreach corner,$(FLAT_CORNERS),$(ECO5_FLAT_DIR)/balance_$(corner).rpt)
	@$(call eco5_margins,$(ECO5_FLAT_DIR),$(FLAT_CORNERS)) > $(ECO5_FLAT_DIR)/margins.rpt; code=$$?; \
	  $(call eco5_clock_margins,$(ECO5_FLAT_DIR),$(FLAT_CORNERS)) >> $(ECO5_FLAT_DIR)/margins.rpt 2>&1 || code=1; \
	  cat $(ECO5_FLAT_DIR)/margins.rpt; exit $$code

# The top's parasitics cut after their first 200 nets must fail on the bare nets, and a balance
# limit of 0 ps on the partitions. A spare flop clocked from another group's tie must fail on
# its clock pin. The margins must fail on a report whose func setup is below its margin, or
# that lacks the shift line, and the clocks' on one whose clk_lite hold is below its margin,
# or that lacks the axil_clk line.
ECO5_FLAT_FAULT = $(ECO5_FLAT_DIR)/fault

eco5-flat-timing-fault: $(ECO5_PART_SPEF) | eco3-src
	@$(call eco1_inputs,$(ECO5_FLAT_INPUTS))
	rm -rf $(ECO5_FLAT_FAULT)
	mkdir -p $(ECO5_FLAT_FAULT)/parasitics $(ECO5_FLAT_FAULT)/margin $(ECO5_FLAT_FAULT)/missing \
	  $(ECO5_FLAT_FAULT)/clock_margin $(ECO5_FLAT_FAULT)/clock_missing
	awk '/^\*D_NET/ {nets++} nets <= 200' $(ECO5_DIR)/final.spef > $(ECO5_FLAT_FAULT)/parasitics/pls_top.spef
	@if ( $(call eco5_flat_timing,$(ECO5_DIR)/final.v,$(ECO5_FLAT_FAULT)/parasitics/pls_top.spef,$(ECO5_FLAT_FAULT)/parasitics,SS) ); then \
	  echo "$@: a top with 200 nets of parasitics passed"; exit 1; \
	elif ! grep -q '^FAIL unannotated' $(ECO5_FLAT_FAULT)/parasitics/flat_SS.rpt; then \
	  echo "$@: the cut parasitics failed, but not on the nets without parasitics"; exit 1; \
	else \
	  echo "$@: the cut parasitics fail, as they must: $$(head -1 $(ECO5_FLAT_FAULT)/parasitics/flat_SS.rpt)"; \
	fi
	@if ( export BALANCE_LIMIT=0; $(call eco5_flat_timing,$(ECO5_DIR)/final.v,$(ECO5_DIR)/final.spef,$(ECO5_FLAT_FAULT)/balance,SS) ); then \
	  echo "$@: a balance limit of 0 ps passed"; exit 1; \
	elif ! grep -q '^FAIL balance u_part' $(ECO5_FLAT_FAULT)/balance/balance_SS.rpt; then \
	  echo "$@: the run failed, but not on the balance limit"; exit 1; \
	else \
	  echo "$@: a limit of 0 ps fails, as it must: $$(grep -m 1 '^FAIL balance' $(ECO5_FLAT_FAULT)/balance/balance_SS.rpt)"; \
	fi
	@spare=$$($(call eco4_spare_flop_names,$(ECO5_DIR)/final.v) | head -1); group=$${spare%_flop*}; \
	other=$$(grep -oE 'spare_g[0-9]+_low_flop' $(ECO5_DIR)/final.v | grep -v -m 1 "^$${group}_"); \
	if [ -z "$$spare" ] || [ -z "$$other" ]; then \
	  echo "$@: $(ECO5_DIR)/final.v has no two spare groups, so no spare clock can be moved"; exit 1; \
	fi; \
	mkdir -p $(ECO5_FLAT_FAULT)/spare_clock; \
	sed "/^ *SDF[^ ]* $$spare /s/\.CLK($${group}_low_flop)/.CLK($$other)/" $(ECO5_DIR)/final.v \
	  > $(ECO5_FLAT_FAULT)/spare_clock/pls_top.v; \
	if ( $(call eco5_flat_timing,$(ECO5_FLAT_FAULT)/spare_clock/pls_top.v,$(ECO5_DIR)/final.spef,$(ECO5_FLAT_FAULT)/spare_clock,SS) ) \
	  > /dev/null; then \
	  echo "$@: a spare flop clocked from another group's tie passed"; exit 1; \
	elif ! grep -q "^FAIL func_SS unconstrained: $$spare/CLK$$" $(ECO5_FLAT_FAULT)/spare_clock/flat_SS.rpt; then \
	  echo "$@: the moved spare clock failed, but not on its pin alone"; exit 1; \
	else \
	  echo "$@: $$spare clocked from $$other fails, as it must: $$(grep -m 1 '^FAIL func_SS' $(ECO5_FLAT_FAULT)/spare_clock/flat_SS.rpt)"; \
	fi
	awk '$$1 == "func_SS" && $$2 == "setup" {$$4 = sprintf("%.2f", $(ECO5_SETUP_MARGIN) - 0.01)} {print}' \
	  $(ECO5_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO5_FLAT_FAULT)/margin/flat_SS.rpt
	grep -v '^shift_SS  *setup WNS' $(ECO5_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO5_FLAT_FAULT)/missing/flat_SS.rpt
	awk '$$1 == "clock" && $$3 == "clk_lite" {$$7 = sprintf("%.2f", $(ECO5_HOLD_MARGIN) - 0.01)} {print}' \
	  $(ECO5_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO5_FLAT_FAULT)/clock_margin/flat_SS.rpt
	grep -v '^clock  *func_SS  *axil_clk ' $(ECO5_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO5_FLAT_FAULT)/clock_missing/flat_SS.rpt
	@for fault in margin missing; do \
	  if $(call eco5_margins,$(ECO5_FLAT_FAULT)/$$fault,SS) > $(ECO5_FLAT_FAULT)/$$fault/margins.rpt 2>&1; then \
	    echo "$@: the $$fault report passed the margins"; exit 1; \
	  fi; \
	done
	@for fault in clock_margin clock_missing; do \
	  if $(call eco5_clock_margins,$(ECO5_FLAT_FAULT)/$$fault,SS) > $(ECO5_FLAT_FAULT)/$$fault/margins.rpt 2>&1; then \
	    echo "$@: the $$fault report passed the clock margins"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL margin func_SS .*setup *19.99 ' $(ECO5_FLAT_FAULT)/margin/margins.rpt) || \
	  { echo "$@: the margin fault failed, but not on the func setup"; exit 1; }; \
	echo "$@: the setup below its margin fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL margin shift_SS: no WNS line' $(ECO5_FLAT_FAULT)/missing/margins.rpt) || \
	  { echo "$@: the missing line failed, but not on the shift scene"; exit 1; }; \
	echo "$@: the missing scene fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL clock func_SS  *clk_lite .*hold *4.99 ' $(ECO5_FLAT_FAULT)/clock_margin/margins.rpt) || \
	  { echo "$@: the clock margin fault failed, but not on the clk_lite hold"; exit 1; }; \
	echo "$@: the clock's hold below its margin fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL clock func_SS axil_clk: no slack line' $(ECO5_FLAT_FAULT)/clock_missing/margins.rpt) || \
	  { echo "$@: the missing clock failed, but not on axil_clk"; exit 1; }; \
	echo "$@: the missing clock fails, as it must: $$line"

# reset paths, on the linked folder
ECO5_RESET_PATHS = $(ECO5_TOP_RESULTS)/reports/reset_paths.txt

eco5-reset-paths: | eco3-src
	@$(call eco1_inputs,$(ECO5_DIR)/final.odb $(ECO5_DIR)/final.spef $(ECO5_PART_VIEW_FILES))
	@$(eco5_top_links)
	@rm -f $(ECO5_RESET_PATHS)
	$(call layout_stage,LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO5_TOP_RESULTS) PARTITION_VIEWS=$(ECO5_PART_VIEWS),scripts/reset_paths.tcl,$(ECO5_TOP_RESULTS)/logs/reset_paths.log)
	@cat $(ECO5_RESET_PATHS)
	@$(call eco4_reset_check,$(ECO5_RESET_PATHS))
	@echo "$@: every reset path of $(ECO5_DIR) is there, none with a negative slack"

# a table a row short, and one with a negative hold slack, must fail
ECO5_RESET_FAULT = $(ECO5_CHECK_DIR)/reset_paths_fault

eco5-reset-paths-fault: eco5-reset-paths
	rm -rf $(ECO5_RESET_FAULT)
	mkdir -p $(ECO5_RESET_FAULT)
	head -n -1 $(ECO5_RESET_PATHS) > $(ECO5_RESET_FAULT)/short.txt
	awk -F '\t' -v OFS='\t' '$$2 == "sh_req_ready" && $$3 == "shift_FF" {$$6 = "-0.1"} {print}' $(ECO5_RESET_PATHS) \
	  > $(ECO5_RESET_FAULT)/negative.txt
	@for fault in short negative; do \
	  if ( $(call eco4_reset_check,$(ECO5_RESET_FAULT)/$$fault.txt) ) > $(ECO5_RESET_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q '29 paths, 30 expected' $(ECO5_RESET_FAULT)/short.log || \
	  { echo "$@: the short table failed, but not on its rows"; exit 1; }
	@grep -q 'sh_req_ready in shift_FF has slack -0.1 ps' $(ECO5_RESET_FAULT)/negative.log || \
	  { echo "$@: the negative slack failed, but not on its row"; exit 1; }
	@echo "$@: the short table fails, as it must: $$(head -1 $(ECO5_RESET_FAULT)/short.log)"
	@echo "$@: the negative slack fails, as it must: $$(head -1 $(ECO5_RESET_FAULT)/negative.log)"

# hold-buffer trace of both levels, of 1.4 and of 1.5, each top with its own partition's views
ECO5_HOLD = $(ECO5_CHECK_DIR)/hold
ECO5_HOLD_INPUTS = $(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef $(ECO4_PART_VIEW_FILES) $(ECO5_DIR)/final.odb \
  $(ECO5_DIR)/final.spef $(ECO5_PART_VIEW_FILES) $(ECO4_PART_DIR)/final.odb $(ECO4_PART_DIR)/final.spef \
  $(ECO5_PART_DIR)/final.odb $(ECO5_PART_DIR)/final.spef $(ECO5_TOP_CHANGES) $(ECO5_PART_CHANGES)
eco5_hold_tables = $(foreach corner,$(HOLD_CORNERS),$(corner)=$(1)/hold_buffers_$(corner).tsv)

# $(call eco5_top_trace,RESULTS,PARTITION_VIEWS,FOLDER)
eco5_top_trace = for corner in $(HOLD_CORNERS); do \
	  $(call layout_stage,CORNER=$$corner HOLD_TABLE=$(3)/hold_buffers_$$corner.tsv LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(1) PARTITION_VIEWS=$(2),scripts/hold_buffers.tcl,$(3)/hold_buffers_$$corner.log); \
	done

# $(call eco5_part_trace,RESULTS,FOLDER)
eco5_part_trace = $(MAKE) --no-print-directory hold-buffers-part HOLD_PART_RESULTS=$(1) HOLD_PART_OUT=$(2)

# $(call eco5_hold_classes,LEVEL,BEFORE,AFTER,CHANGES,REPORT)
eco5_hold_classes = python3 scripts/hold_classes.py --level $(1) --before $(call eco5_hold_tables,$(2)) \
	  --after $(call eco5_hold_tables,$(3)) --changes $(4) > $(5)

eco5-hold-buffers: | eco3-src
	@$(call eco1_inputs,$(ECO5_HOLD_INPUTS))
	@rm -rf $(ECO5_HOLD)/top_before $(ECO5_HOLD)/top_after
	@$(call eco5_top_trace,$(ECO4_DIR),$(ECO4_PART_VIEWS),$(ECO5_HOLD)/top_before)
	@$(call eco5_top_trace,$(ECO5_DIR),$(ECO5_PART_VIEWS),$(ECO5_HOLD)/top_after)
	@$(call eco5_part_trace,$(ECO4_PART_DIR),$(ECO5_HOLD)/part_before)
	@$(call eco5_part_trace,$(ECO5_PART_DIR),$(ECO5_HOLD)/part_after)
	@python3 scripts/hold_summary.py $(call eco5_hold_tables,$(ECO5_HOLD)/top_after) > $(ECO5_HOLD)/top_after/hold_summary.rst
	@code=0; \
	$(call eco5_hold_classes,pls_part,$(ECO5_HOLD)/part_before,$(ECO5_HOLD)/part_after,$(ECO5_PART_CHANGES),$(ECO5_HOLD)/classes_part.rst) || code=1; \
	$(call eco5_hold_classes,pls_top,$(ECO5_HOLD)/top_before,$(ECO5_HOLD)/top_after,$(ECO5_TOP_CHANGES),$(ECO5_HOLD)/classes_top.rst) || code=1; \
	cat $(ECO5_HOLD)/classes_part.rst $(ECO5_HOLD)/classes_top.rst; exit $$code
	@echo "$@: classes in $(ECO5_HOLD)/classes_part.rst and $(ECO5_HOLD)/classes_top.rst, summaries of 1.5 in \
	$(ECO5_HOLD)/part_after/hold_summary.rst and $(ECO5_HOLD)/top_after/hold_summary.rst"

# The top's table cut short, or with a slack that is not a number, must fail, and the
# partition's by its own fault target. A change list that names a head still in the trace as
# removed, and one with a kind of change that does not read, must fail the classes.
ECO5_HOLD_FAULT = $(ECO5_CHECK_DIR)/hold_fault

eco5-hold-buffers-fault: eco5-hold-buffers
	rm -rf $(ECO5_HOLD_FAULT)
	mkdir -p $(ECO5_HOLD_FAULT)
	head -n -1 $(ECO5_HOLD)/top_after/hold_buffers_FF.tsv > $(ECO5_HOLD_FAULT)/cut.tsv
	sed '2 s/\t[0-9.-]*\t/\tnone-number\t/2' $(ECO5_HOLD)/top_after/hold_buffers_FF.tsv > $(ECO5_HOLD_FAULT)/unread.tsv
	@for fault in cut unread; do \
	  if cmp -s $(ECO5_HOLD)/top_after/hold_buffers_FF.tsv $(ECO5_HOLD_FAULT)/$$fault.tsv; then \
	    echo "$@: the $$fault table is the table itself"; exit 1; \
	  fi; \
	  if python3 scripts/hold_summary.py SS=$(ECO5_HOLD)/top_after/hold_buffers_SS.tsv FF=$(ECO5_HOLD_FAULT)/$$fault.tsv \
	    > $(ECO5_HOLD_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q 'different chains' $(ECO5_HOLD_FAULT)/cut.log || \
	  { echo "$@: the cut table failed, but not on its chains: $$(tail -1 $(ECO5_HOLD_FAULT)/cut.log)"; exit 1; }
	@grep -q 'line 2:' $(ECO5_HOLD_FAULT)/unread.log || \
	  { echo "$@: the unread table failed, but not on its line: $$(tail -1 $(ECO5_HOLD_FAULT)/unread.log)"; exit 1; }
	@echo "$@: the cut table fails, as it must: $$(tail -1 $(ECO5_HOLD_FAULT)/cut.log)"
	@echo "$@: the unread table fails, as it must: $$(tail -1 $(ECO5_HOLD_FAULT)/unread.log)"
	@$(MAKE) --no-print-directory hold-buffers-part-fault HOLD_PART_RESULTS=$(ECO5_PART_DIR) \
	  HOLD_PART_OUT=$(ECO5_HOLD)/part_after HOLD_PART_FAULT_DIR=$(ECO5_HOLD_FAULT)/part
	@head=$$(awk -F '\t' 'NR == 2 {print $$1}' $(ECO5_HOLD)/top_after/hold_buffers_SS.tsv); \
	[ -n "$$head" ] || { echo "$@: the top's trace of 1.5 has no chain"; exit 1; }; \
	{ cat $(ECO5_TOP_CHANGES); printf '%s\tremoved\tBUFx2_ASAP7_75t_R\t\n' $$head; } > $(ECO5_HOLD_FAULT)/kept_removed.tsv; \
	{ cat $(ECO5_TOP_CHANGES); printf '%s\tshrunk\tBUFx2_ASAP7_75t_R\tBUFx1_ASAP7_75t_R\n' $$head; } \
	  > $(ECO5_HOLD_FAULT)/unread_change.tsv; \
	for fault in kept_removed unread_change; do \
	  if $(call eco5_hold_classes,pls_top,$(ECO5_HOLD)/top_before,$(ECO5_HOLD)/top_after,$(ECO5_HOLD_FAULT)/$$fault.tsv,$(ECO5_HOLD_FAULT)/$$fault.log 2>&1); then \
	    echo "$@: the $$fault change list passed"; exit 1; \
	  fi; \
	done; \
	grep -q "^FAIL $$head is removed, but still heads a chain" $(ECO5_HOLD_FAULT)/kept_removed.log || \
	  { echo "$@: the kept chain failed, but not on its head"; exit 1; }; \
	grep -q "line [0-9]* unparsed: $$head shrunk" $(ECO5_HOLD_FAULT)/unread_change.log || \
	  { echo "$@: the unread change failed, but not on its line"; exit 1; }; \
	echo "$@: $$head listed as removed fails, as it must: $$(grep -m 1 '^FAIL' $(ECO5_HOLD_FAULT)/kept_removed.log)"; \
	echo "$@: the unread change fails, as it must: $$(tail -1 $(ECO5_HOLD_FAULT)/unread_change.log)"

# shader pin order of the routed DEF against the committed release order
ECO5_PIN_ORDER = $(ECO5_CHECK_DIR)/pin_order/shader_pin_order.txt

eco5-check-pin-order:
	@$(call eco1_inputs,$(ECO5_DIR)/final.def)
	@mkdir -p $(dir $(ECO5_PIN_ORDER))
	@( $(call eco1_pin_order_check,$(ECO5_DIR)/final.def,$(ECO5_PIN_ORDER)) ) > $(ECO5_PIN_ORDER).diff 2>&1 || \
	  { head -20 $(ECO5_PIN_ORDER).diff; echo "$@: $(PIN_ORDER) is not the order of $(ECO5_DIR)/final.def"; exit 1; }
	@echo "$@: $(PIN_ORDER) equals the order of $(ECO5_DIR)/final.def"

# a pin moved to the other layer must fail the comparison, and a pin statement that cannot be
# read must fail the script
ECO5_PIN_FAULT = $(ECO5_CHECK_DIR)/pin_order_fault

eco5-check-pin-order-fault:
	@$(call eco1_inputs,$(ECO5_DIR)/final.def)
	rm -rf $(ECO5_PIN_FAULT)
	mkdir -p $(ECO5_PIN_FAULT)/layer $(ECO5_PIN_FAULT)/unread
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ LAYER M4/+ LAYER M6/' $(ECO5_DIR)/final.def > $(ECO5_PIN_FAULT)/layer/final.def
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ PORT/+ PORT + ROTATED/' $(ECO5_DIR)/final.def > $(ECO5_PIN_FAULT)/unread/final.def
	@for fault in layer unread; do \
	  if ( $(call eco1_pin_order_check,$(ECO5_PIN_FAULT)/$$fault/final.def,$(ECO5_PIN_FAULT)/$$fault/order.txt) ) \
	    > $(ECO5_PIN_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the check passed the $$fault fault"; exit 1; \
	  fi; \
	done
	@grep -q '^+ .*sh_req_data\[0\] .* M6 ' $(ECO5_PIN_FAULT)/layer/check.log || \
	  { echo "$@: the layer fault failed, but not on the moved pin"; exit 1; }
	@grep -q '^shader_pin_order: unparsed' $(ECO5_PIN_FAULT)/unread/check.log || \
	  { echo "$@: the unread fault failed, but not on the unread statement"; exit 1; }
	@echo "$@: the layer fault fails, as it must: $$(grep -m 1 '^+ ' $(ECO5_PIN_FAULT)/layer/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(ECO5_PIN_FAULT)/unread/check.log)"

# spare check of both routed DEFs, and the groups as the spare ECO laid them: the stage's
# copies of the 1.4 spare reports must be the released ones, the check must find the same
# groups, centres, cells and tie nets in the 1.5 DEF, and the flops of 1.4 at their origins,
# each group reaching the flops that it reached when laid but for those that were resized
ECO5_SPARES = $(ECO5_CHECK_DIR)/spares
ECO5_SPARE_REPORTS = spare_groups.tsv spare_cells.tsv spare_nets.txt
ECO5_CHECK_PART_LEFS = $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeram_256x64.lef
ECO5_CHECK_TOP_LEFS = $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeregfile_128x64.lef $(ECO5_PART_VIEWS)/pls_part.lef

# $(call eco5_spare_reach,DEF,SETTINGS,FOLDER,LEFS,REPORTS,RELEASE_DEF)
eco5_spare_reach = python3 scripts/spare_reach.py $(3)/spare_check.txt $(3)/spare_list.tsv $(5) --def $(1) \
	  --release-def $(6) --settings $(2) --lefs $(4)

# $(call eco5_spare_check,DEF,SETTINGS,FOLDER,LEFS,REPORTS,RELEASE_DEF)
eco5_spare_check = python3 scripts/spare_check.py $(1) $(2) $(3) $(4) && $(call eco5_spare_reach,$(1),$(2),$(3),$(4),$(5),$(6))

# $(call eco5_released_spares,REPORTS,RELEASED)
eco5_released_spares = for file in $(ECO5_SPARE_REPORTS); do \
	    cmp -s $(2)/$$file $(1)/$$file || { echo "$@: $(1)/$$file is not the released $(2)/$$file"; exit 1; }; \
	  done

eco5-spare-check:
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.def $(ECO5_DIR)/final.def $(ECO4_PART_DIR)/final.def $(ECO4_DIR)/final.def \
	  $(ECO5_PART_VIEWS)/pls_part.lef $(foreach file,$(ECO5_SPARE_REPORTS),$(ECO5_PART_DIR)/reports/$(file) $(ECO5_DIR)/reports/$(file)))
	@$(call eco5_released_spares,$(ECO5_PART_DIR)/reports,$(ECO4_PART_DIR)/reports)
	@$(call eco5_released_spares,$(ECO5_DIR)/reports,$(ECO4_DIR)/reports)
	@$(call eco5_spare_check,$(ECO5_PART_DIR)/final.def,flow/spares_part.tcl,$(ECO5_SPARES)/part,$(ECO5_CHECK_PART_LEFS),$(ECO5_PART_DIR)/reports,$(ECO4_PART_DIR)/final.def)
	@$(call eco5_spare_check,$(ECO5_DIR)/final.def,flow/spares_top.tcl,$(ECO5_SPARES)/top,$(ECO5_CHECK_TOP_LEFS),$(ECO5_DIR)/reports,$(ECO4_DIR)/final.def)

# On copies of the partition's DEF: the group that alone reaches the most flops taken out must
# fail the reach, one input of a logic spare on the ground net must fail on that input, and an
# unread component statement must fail the script. A record of the laid groups in which that
# group reaches one flop more must fail against the good DEF, and so must a DEF with one flop
# moved by two sites.
ECO5_SPARE_FAULT = $(ECO5_CHECK_DIR)/spare_fault
ECO5_FAULT_DEF = $(ECO5_PART_DIR)/final.def
eco5_part_reach = $(call eco5_spare_reach,$(1),flow/spares_part.tcl,$(2),$(ECO5_CHECK_PART_LEFS),$(3),$(ECO4_PART_DIR)/final.def)
eco5_part_spare_check = $(call eco5_spare_check,$(1),flow/spares_part.tcl,$(2),$(ECO5_CHECK_PART_LEFS),$(ECO5_PART_DIR)/reports,$(ECO4_PART_DIR)/final.def)

eco5-spare-check-fault:
	@$(call eco1_inputs,$(ECO5_FAULT_DEF) $(ECO4_PART_DIR)/final.def $(foreach file,$(ECO5_SPARE_REPORTS),$(ECO5_PART_DIR)/reports/$(file)))
	rm -rf $(ECO5_SPARE_FAULT)
	mkdir -p $(ECO5_SPARE_FAULT)/good $(ECO5_SPARE_FAULT)/group $(ECO5_SPARE_FAULT)/ground $(ECO5_SPARE_FAULT)/unread \
	  $(ECO5_SPARE_FAULT)/laid $(ECO5_SPARE_FAULT)/flop
	@$(call eco5_part_spare_check,$(ECO5_FAULT_DEF),$(ECO5_SPARE_FAULT)/good) \
	  > $(ECO5_SPARE_FAULT)/good/check.log 2>&1 || \
	  { tail -5 $(ECO5_SPARE_FAULT)/good/check.log; echo "$@: $(ECO5_FAULT_DEF) fails the check itself"; exit 1; }
	@group=$$(awk 'NF == 6 && $$1 ~ /^g[0-9]+$$/ && $$6 > 0 {print $$6, $$1}' $(ECO5_SPARE_FAULT)/good/spare_check.txt \
	  | sort -n | tail -1 | cut -d ' ' -f 2); \
	[ -n "$$group" ] || { echo "$@: no group alone reaches a flop, so none can be taken out"; exit 1; }; \
	echo "$$group" > $(ECO5_SPARE_FAULT)/laid/group.txt; \
	echo "$@: group $$group taken out"; \
	$(call eco4_drop_group,$$group,$(ECO5_FAULT_DEF)) > $(ECO5_SPARE_FAULT)/group/final.def; \
	cp $(foreach file,$(ECO5_SPARE_REPORTS),$(ECO5_PART_DIR)/reports/$(file)) $(ECO5_SPARE_FAULT)/laid/; \
	awk -F '\t' -v OFS='\t' -v group=$$group '$$1 == group {$$4++} {print}' $(ECO5_PART_DIR)/reports/spare_groups.tsv \
	  > $(ECO5_SPARE_FAULT)/laid/spare_groups.tsv
	@$(call eco4_first_tie_pin,$(ECO5_SPARE_FAULT)/good/spare_list.tsv,$(ECO5_FAULT_DEF)); \
	[ -n "$$pin" ] || { echo "$@: no spare input found on a tie net"; exit 1; }; \
	echo "$$instance/$$pin" > $(ECO5_SPARE_FAULT)/ground/pin.txt; \
	echo "$@: $$instance/$$pin moved onto VSS"; \
	$(call eco4_input_to_ground,$$instance,$$pin,$(ECO5_FAULT_DEF)) > $(ECO5_SPARE_FAULT)/ground/final.def
	awk '/^COMPONENTS / {on = 1} on && $$2 ~ /^spare_g/ && sub(/\+ (PLACED|FIXED) /, "+ PLACE ") {on = 0} {print}' \
	  $(ECO5_FAULT_DEF) > $(ECO5_SPARE_FAULT)/unread/final.def
	@for fault in group ground unread; do \
	  if ( $(call eco5_part_spare_check,$(ECO5_SPARE_FAULT)/$$fault/final.def,$(ECO5_SPARE_FAULT)/$$fault) ) \
	    > $(ECO5_SPARE_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	awk '/^COMPONENTS / {on = 1} on && $$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /^SDF/ && \
	  match($$0, /\( -?[0-9]+ /) {$$0 = substr($$0, 1, RSTART + 1) substr($$0, RSTART + 2) + 108 substr($$0, RSTART + RLENGTH - 1); \
	  print $$2 > "$(ECO5_SPARE_FAULT)/flop/name.txt"; on = 0} {print}' $(ECO5_FAULT_DEF) > $(ECO5_SPARE_FAULT)/flop/final.def
	@if ( $(call eco5_part_reach,$(ECO5_FAULT_DEF),$(ECO5_SPARE_FAULT)/good,$(ECO5_SPARE_FAULT)/laid) ) \
	  > $(ECO5_SPARE_FAULT)/laid/check.log 2>&1; then \
	  echo "$@: the laid fault passed"; exit 1; \
	fi
	@if ( $(call eco5_part_reach,$(ECO5_SPARE_FAULT)/flop/final.def,$(ECO5_SPARE_FAULT)/good,$(ECO5_PART_DIR)/reports) ) \
	  > $(ECO5_SPARE_FAULT)/flop/check.log 2>&1; then \
	  echo "$@: the flop fault passed"; exit 1; \
	fi
	@grep -q '^FAIL reach' $(ECO5_SPARE_FAULT)/group/check.log && \
	  ! grep '^FAIL' $(ECO5_SPARE_FAULT)/group/check.log | grep -vq '^FAIL reach' || \
	  { cat $(ECO5_SPARE_FAULT)/group/check.log; echo "$@: the group fault failed, but not on the reach alone"; exit 1; }
	@grep -qF "FAIL input $$(cat $(ECO5_SPARE_FAULT)/ground/pin.txt): on the supply net VSS" $(ECO5_SPARE_FAULT)/ground/check.log || \
	  { cat $(ECO5_SPARE_FAULT)/ground/check.log; echo "$@: the ground fault failed, but not on the moved input"; exit 1; }
	@grep -q '^spare_check: .*unparsed component statement' $(ECO5_SPARE_FAULT)/unread/check.log || \
	  { cat $(ECO5_SPARE_FAULT)/unread/check.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }
	@[ "$$(grep -c '^FAIL' $(ECO5_SPARE_FAULT)/laid/check.log)" = 1 ] && \
	  grep -q "^FAIL reach group $$(cat $(ECO5_SPARE_FAULT)/laid/group.txt): reaches " $(ECO5_SPARE_FAULT)/laid/check.log || \
	  { cat $(ECO5_SPARE_FAULT)/laid/check.log; echo "$@: the laid fault failed, but not on its group alone"; exit 1; }
	@grep -qF "FAIL reach flop $$(cat $(ECO5_SPARE_FAULT)/flop/name.txt): " $(ECO5_SPARE_FAULT)/flop/check.log || \
	  { tail -5 $(ECO5_SPARE_FAULT)/flop/check.log; echo "$@: the flop fault failed, but not on the moved flop"; exit 1; }
	@echo "$@: the group fault fails, as it must: $$(grep -m 1 '^FAIL reach' $(ECO5_SPARE_FAULT)/group/check.log)"
	@echo "$@: the ground fault fails, as it must: $$(grep -m 1 'on the supply net' $(ECO5_SPARE_FAULT)/ground/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(ECO5_SPARE_FAULT)/unread/check.log)"
	@echo "$@: the laid fault fails, as it must: $$(grep -m 1 '^FAIL' $(ECO5_SPARE_FAULT)/laid/check.log)"
	@echo "$@: the flop fault fails, as it must: $$(grep -m 1 '^FAIL reach flop' $(ECO5_SPARE_FAULT)/flop/check.log)"

# SLVT share of the standard cells of each level, fill, decap and tap cells and the blocks not
# counted
ECO5_SLVT_LIMIT = 28

eco5-slvt-share:
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.def $(ECO5_DIR)/final.def)
	@for def in $(ECO5_PART_DIR)/final.def $(ECO5_DIR)/final.def; do \
	  python3 scripts/slvt_share.py $$def --limit $(ECO5_SLVT_LIMIT) || exit 1; \
	done

# A copy of the partition's DEF with just enough of its other cells made SLVT to pass the limit
# by one cell must fail, and one with a component statement that does not read.
ECO5_SLVT_FAULT = $(ECO5_CHECK_DIR)/slvt_fault

eco5-slvt-share-fault:
	@$(call eco1_inputs,$(ECO5_PART_DIR)/final.def)
	rm -rf $(ECO5_SLVT_FAULT)
	mkdir -p $(ECO5_SLVT_FAULT)
	awk -v limit=$(ECO5_SLVT_LIMIT) '/^COMPONENTS / {on = 1} /^END COMPONENTS/ {on = 0} \
	  NR == FNR {if (on && $$1 == "-" && $$3 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/) \
	    {cells++; if ($$3 ~ /_SL$$/) slvt++}; next} \
	  FNR == 1 {wanted = int(cells * limit / 100) + 1 - slvt} \
	  on && wanted > 0 && $$1 == "-" && $$3 ~ /_ASAP7_75t_(R|L)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ \
	    {sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL "); wanted--} {print}' \
	  $(ECO5_PART_DIR)/final.def $(ECO5_PART_DIR)/final.def > $(ECO5_SLVT_FAULT)/slvt.def
	awk '/^COMPONENTS / {on = 1} on && $$1 == "-" && sub(/\+ PLACED /, "+ PLACE ") {on = 0} {print}' \
	  $(ECO5_PART_DIR)/final.def > $(ECO5_SLVT_FAULT)/unread.def
	@for fault in slvt unread; do \
	  if python3 scripts/slvt_share.py $(ECO5_SLVT_FAULT)/$$fault.def --limit $(ECO5_SLVT_LIMIT) \
	    > $(ECO5_SLVT_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault DEF passed"; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL slvt share 28\.0[0-9]*% ' $(ECO5_SLVT_FAULT)/slvt.log || \
	  { cat $(ECO5_SLVT_FAULT)/slvt.log; echo "$@: the SLVT fault failed, but not just over the limit"; exit 1; }
	@grep -q 'unparsed component statement' $(ECO5_SLVT_FAULT)/unread.log || \
	  { cat $(ECO5_SLVT_FAULT)/unread.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }
	@echo "$@: the SLVT fault fails, as it must: $$(tail -1 $(ECO5_SLVT_FAULT)/slvt.log)"
	@echo "$@: the unread fault fails, as it must: $$(tail -1 $(ECO5_SLVT_FAULT)/unread.log)"

# The 1.5 top's views are written with the 1.5 partition's views, on the linked folder, by the
# released abstract stage with stamps of their own.
ECO5_TOP_VIEWS = $(ECO5_TOP_RESULTS)/abstract
ECO5_VIEW_ENV = RUN=$(ECO5_RUN) LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO5_TOP_RESULTS) PARTITION_VIEWS=$(ECO5_PART_VIEWS)
ECO5_TOP_VIEW_FILES = $(ECO5_TOP_VIEWS)/pls_top.lef $(ECO5_TOP_VIEWS)/pls_top_SS.lib $(ECO5_TOP_VIEWS)/pls_top_TT.lib \
  $(ECO5_TOP_VIEWS)/pls_top_FF.lib

$(ECO5_TOP_VIEWS)/views_%.sha: FORCE | eco3-src
	@$(call eco1_inputs,$(ECO5_DIR)/final.odb $(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_$*.lib)
	@$(eco5_top_links)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO5_VIEW_ENV)' $(ECO5_DIR)/final.odb flow/common.tcl \
	  flow/settings_top.tcl flow/top_abstract.tcl $(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_PART_VIEWS)/pls_part_$*.lib \
	  $(ECO3_SDC)

$(ECO5_TOP_VIEWS)/pls_top.lef $(ECO5_TOP_VIEWS)/pls_top_SS.lib &: $(ECO5_TOP_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(ECO5_VIEW_ENV),flow/top_abstract.tcl,$(ECO5_TOP_RESULTS)/logs/abstract_SS.log)

$(ECO5_TOP_VIEWS)/pls_top_TT.lib: $(ECO5_TOP_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(ECO5_VIEW_ENV),flow/top_abstract.tcl,$(ECO5_TOP_RESULTS)/logs/abstract_TT.log)

$(ECO5_TOP_VIEWS)/pls_top_FF.lib: $(ECO5_TOP_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(ECO5_VIEW_ENV),flow/top_abstract.tcl,$(ECO5_TOP_RESULTS)/logs/abstract_FF.log)

# $(call eco5_lef_verdict,MACRO,REFERENCE,LEF,DIFF)
eco5_lef_verdict = ( $(call eco4_lef_check,$(1),$(2),$(3)) ) > $(4) 2>&1 || \
	  { head -20 $(4); echo "$@: $(3) is not $(2)"; exit 1; }; \
	  if [ -s $(4) ]; then \
	    echo "$@: $(3) equals $(2) below the head, whose differing lines are:"; sed 's/^/  /' $(4); \
	  else \
	    echo "$@: $(3) equals $(2), head included"; \
	  fi

ECO5_HANDOFF_INPUTS = $(ECO5_PART_DIR)/final.gds $(ECO5_PART_DIR)/final.v $(ECO5_PART_VIEW_FILES) \
  $(ECO5_DIR)/final.gds $(ECO5_DIR)/final.v $(ECO5_DIR)/final.spef $(ECO5_TOP_REF_LEF) $(ECO5_PART_REF_LEF)
ECO5_PART_HANDOFF = $(ECO5_HANDOFF_DIR)/pls_part_eco5
ECO5_TOP_HANDOFF = $(ECO5_HANDOFF_DIR)/pls_top_eco5

eco5-handoff: eco5-check-pin-order eco5-spare-check $(ECO5_PART_SPEF) $(ECO5_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(ECO5_HANDOFF_INPUTS))
	@$(call eco5_lef_verdict,pls_part,$(ECO5_PART_REF_LEF),$(ECO5_PART_VIEWS)/pls_part.lef,$(ECO5_CHECK_DIR)/part_lef.diff)
	@$(call eco5_lef_verdict,pls_top,$(ECO5_TOP_REF_LEF),$(ECO5_TOP_VIEWS)/pls_top.lef,$(ECO5_CHECK_DIR)/top_lef.diff)
	rm -rf $(ECO5_PART_HANDOFF) $(ECO5_TOP_HANDOFF)
	mkdir -p $(ECO5_PART_HANDOFF) $(ECO5_TOP_HANDOFF)
	cp $(ECO5_PART_DIR)/final.gds $(ECO5_PART_HANDOFF)/pls_part.gds
	cp $(ECO5_PART_DIR)/final.v $(ECO5_PART_HANDOFF)/pls_part.v
	cp $(ECO5_PART_SPEF) $(ECO5_PART_HANDOFF)/pls_part.spef
	cp constraints/pls_part_func.sdc constraints/pls_part_shift.sdc constraints/pls_part_capture.sdc $(ECO5_PART_HANDOFF)/
	cp $(ECO5_PART_VIEW_FILES) $(ECO5_PART_HANDOFF)/
	cp $(ECO5_SPARES)/part/spare_list.tsv $(ECO5_PART_HANDOFF)/spare_list.tsv
	cp $(ECO5_DIR)/final.gds $(ECO5_TOP_HANDOFF)/pls_top.gds
	cp $(ECO5_DIR)/final.v $(ECO5_TOP_HANDOFF)/pls_top.v
	cp $(ECO5_DIR)/final.spef $(ECO5_TOP_HANDOFF)/pls_top.spef
	cp $(ECO5_SDCS) $(ECO5_TOP_HANDOFF)/
	cp $(ECO5_TOP_VIEW_FILES) $(ECO5_TOP_HANDOFF)/
	cp $(ECO5_PIN_ORDER) $(ECO5_TOP_HANDOFF)/shader_pin_order.txt
	cp $(ECO5_SPARES)/top/spare_list.tsv $(ECO5_TOP_HANDOFF)/spare_list.tsv
	@echo "$@: views of both 1.5 levels in $(ECO5_PART_HANDOFF) and $(ECO5_TOP_HANDOFF)"

# on each level, a LEF with one pin on another layer, and one that is only its head, must fail
ECO5_LEF_FAULT = $(ECO5_CHECK_DIR)/lef_fault

# $(call eco5_lef_fault,MACRO,REFERENCE,LEF,PIN,LAYER,OTHER_LAYER)
define eco5_lef_fault
sed '/^  PIN $(4)$$/,/^  END $(4)$$/ s/LAYER $(5) ;/LAYER $(6) ;/' $(3) > $(ECO5_LEF_FAULT)/$(1)_layer.lef
$(call eco1_lef_head,$(3)) > $(ECO5_LEF_FAULT)/$(1)_head.lef
@for fault in layer head; do \
	  if ( $(call eco4_lef_check,$(1),$(2),$(ECO5_LEF_FAULT)/$(1)_$$fault.lef) ) > $(ECO5_LEF_FAULT)/$(1)_$$fault.log 2>&1; then \
	    echo "$@: the $$fault fault of $(1) passed"; exit 1; \
	  fi; \
	done
@grep -q '^+ *LAYER $(6) ;' $(ECO5_LEF_FAULT)/$(1)_layer.log || \
	  { echo "$@: the layer fault of $(1) failed, but not on the pin"; exit 1; }
@grep -q 'no MACRO $(1)' $(ECO5_LEF_FAULT)/$(1)_head.log || \
	  { echo "$@: the head fault of $(1) failed, but not on the body"; exit 1; }
@echo "$@: the layer fault of $(1) fails, as it must: $$(grep -m 1 '^+ ' $(ECO5_LEF_FAULT)/$(1)_layer.log)"
@echo "$@: the head fault of $(1) fails, as it must: $$(grep -m 1 'no MACRO' $(ECO5_LEF_FAULT)/$(1)_head.log)"
endef

eco5-handoff-fault: $(ECO5_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(ECO5_PART_VIEWS)/pls_part.lef $(ECO5_TOP_REF_LEF) $(ECO5_PART_REF_LEF))
	rm -rf $(ECO5_LEF_FAULT)
	mkdir -p $(ECO5_LEF_FAULT)
	$(call eco5_lef_fault,pls_part,$(ECO5_PART_REF_LEF),$(ECO5_PART_VIEWS)/pls_part.lef,clk,M5,M6)
	$(call eco5_lef_fault,pls_top,$(ECO5_TOP_REF_LEF),$(ECO5_TOP_VIEWS)/pls_top.lef,sh_req_data\[0\],M4,M6)
