# the project's own checks of both 1.4 levels and their hand-off views, on the routed results
# of the spare-cell ECO, with ECO 3's constraints and the 1.4 partition under the 1.4 top
ECO4_DIR ?= build/pnr/pls_top_eco4
ECO4_PART_DIR ?= build/pnr/pls_part_eco4
ECO4_WORK ?= build/eco4_work
ECO4_FLAT_DIR ?= build/flat_timing_eco4
ECO4_HANDOFF_DIR ?= build/handoff
ECO4_RUN ?= eco-4
ECO4_PART_VIEWS = $(ECO4_PART_DIR)/abstract
ECO4_TOP_VIEWS = $(ECO4_DIR)/abstract
ECO4_TOP_REF_LEF ?= $(TOP_PLACE_DIR)/abstract/pls_top.lef
ECO4_PART_REF_LEF ?= $(PART_VIEWS)/pls_part.lef
ECO4_PART_SPARES ?= $(ECO4_PART_DIR)/reports/spare_list.tsv
ECO4_TOP_SPARES ?= $(ECO4_DIR)/reports/spare_list.tsv
ECO4_SDCS = $(ECO3_SDC) $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc
ECO4_PART_VIEW_FILES = $(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_SS.lib \
  $(ECO4_PART_VIEWS)/pls_part_TT.lib $(ECO4_PART_VIEWS)/pls_part_FF.lib
ECO4_CHECKS = eco4-scan-sim-part eco4-scan-sim-top eco4-scan-sim-fault eco4-flat-timing eco4-flat-timing-fault \
  eco4-hold-buffers eco4-hold-buffers-fault eco4-reset-paths eco4-reset-paths-fault eco4-check-pin-order \
  eco4-check-pin-order-fault eco4-handoff eco4-handoff-fault

.PHONY: eco4-checks $(ECO4_CHECKS)

# The layouts are read as files and are never prerequisites here, so that no layout stage is
# redone from these targets. A missing input fails the target that reads it (eco1_inputs).

.NOTPARALLEL: eco4-checks
eco4-checks: $(ECO4_CHECKS)
	@echo "eco4-checks: every check passed and every fault case failed on $(ECO4_PART_DIR) and $(ECO4_DIR)"

# scan shift
ECO4_SCAN = $(ECO4_WORK)/scan
ECO4_CHAINS = $(ECO4_DIR)/reports/scan_chains.txt
ECO4_PART_CHAINS = $(PART_PLACE_DIR)/logs/cts.log
ECO4_SPARE_FLOPS_MIN ?= 2

# the released runs with the 1.4 netlists; the partition's chain lengths are those of 1.0
eco4-scan-sim-part eco4-scan-sim-top: SCAN_BUILD = $(ECO4_SCAN)
eco4-scan-sim-part eco4-scan-sim-top: TOP_SCAN_BUILD = $(ECO4_SCAN)
eco4-scan-sim-top: TOP_SCAN_PARTITION = $(ECO4_PART_DIR)/final.v
eco4-scan-sim-top: TOP_SCAN_CHAINS = $(ECO4_CHAINS)

# The spare flops are tied off outside every chain, so the netlist holds the chain flops and
# the spare flops that the list names, and nothing else.
# $(call eco4_scan_count,NETLIST,CHAIN_REPORTS,LIST)
eco4_scan_count = python3 scripts/eco4_scan_flops.py $(1) $(2) --list $(3) --least $(ECO4_SPARE_FLOPS_MIN)

# $(call eco4_scan_cut,NETLIST,COPY): SI of the first chain flop tied low, spare flops passed over
eco4_scan_cut = awk '/^ *SDF[HL]x[0-9]*_ASAP7/ {chain = $$2 !~ /^spare_g[0-9]+_flop/} \
	  !cut && chain && /\.SI\([^)]*\)/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1} {print}' $(1) > $(2) && \
	  ! cmp -s $(1) $(2)

# $(call eco4_scan_shift,RUN,FOLDER,NETLIST): the shift must pass, and a cut chain must fail on a chain
define eco4_scan_shift
@$(MAKE) --no-print-directory -s $(ECO4_SCAN)/cells.v SCAN_BUILD=$(ECO4_SCAN)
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

eco4-scan-sim-part:
	@$(call eco1_inputs,$(ECO4_PART_DIR)/final.v $(ECO4_PART_CHAINS))
	@rm -rf $(ECO4_SCAN)/part
	@mkdir -p $(ECO4_SCAN)/part
	@$(call eco4_scan_count,$(ECO4_PART_DIR)/final.v,$(ECO4_PART_CHAINS),$(ECO4_SCAN)/part/spare_flops.txt)
	$(call eco4_scan_shift,scan_run,$(ECO4_SCAN)/part,$(ECO4_PART_DIR)/final.v)

eco4-scan-sim-top:
	@$(call eco1_inputs,$(ECO4_DIR)/final.v $(ECO4_CHAINS) $(ECO4_PART_DIR)/final.v $(ECO4_PART_CHAINS))
	@$(call eco1_chains_check,$(ECO4_CHAINS))
	@rm -rf $(ECO4_SCAN)/top
	@mkdir -p $(ECO4_SCAN)/top
	@$(call eco4_scan_count,$(ECO4_DIR)/final.v,$(ECO4_CHAINS),$(ECO4_SCAN)/top/spare_flops.txt)
	$(call eco4_scan_shift,top_scan_run,$(ECO4_SCAN)/top,$(ECO4_DIR)/final.v)

# A flop added under a name of no spare, and a spare flop renamed out of the list, must each
# fail the count, on both levels. A chain report with an unread line must fail too.
ECO4_SCAN_FAULT = $(ECO4_WORK)/scan_fault

# $(call eco4_scan_count_fault,LEVEL,NETLIST,CHAIN_REPORTS)
define eco4_scan_count_fault
@mkdir -p $(ECO4_SCAN_FAULT)/$(1)
@$(call eco4_scan_count,$(2),$(3),$(ECO4_SCAN_FAULT)/$(1)/spare_flops.txt)
@awk '!done && /^ *SDF[HL]x[0-9]*_ASAP7/ && $$2 !~ /^spare_g/ {copy = 1; text = ""} {print} \
	  copy {line = $$0; if (text == "") sub(/ [^ ]+ +\(/, " eco4_unlisted_flop (", line); text = text line "\n"} \
	  copy && /\);$$/ {printf "%s", text; copy = 0; done = 1}' $(2) > $(ECO4_SCAN_FAULT)/$(1)/extra.v
@spare=$$(grep -m 1 -v '^#' $(ECO4_SCAN_FAULT)/$(1)/spare_flops.txt); \
	cases=extra; \
	if [ -n "$$spare" ]; then \
	  sed "s/ $$spare / eco4_renamed_flop /" $(2) > $(ECO4_SCAN_FAULT)/$(1)/renamed.v; cases="extra renamed"; \
	else \
	  echo "$@: $(2) has no spare flop, so no flop is renamed"; \
	fi; \
	for fault in $$cases; do \
	  if ( $(call eco4_scan_count,$(ECO4_SCAN_FAULT)/$(1)/$$fault.v,$(3),$(ECO4_SCAN_FAULT)/$(1)/$$fault.txt) ) \
	    > $(ECO4_SCAN_FAULT)/$(1)/$$fault.log 2>&1; then \
	    echo "$@: the $(1) netlist with the $$fault flop passed the count"; exit 1; \
	  elif ! grep -q 'flops in the chains' $(ECO4_SCAN_FAULT)/$(1)/$$fault.log; then \
	    echo "$@: the $$fault flop failed, but not on the count: $$(tail -1 $(ECO4_SCAN_FAULT)/$(1)/$$fault.log)"; exit 1; \
	  fi; \
	  echo "$@: the $(1) netlist with the $$fault flop fails, as it must: $$(tail -1 $(ECO4_SCAN_FAULT)/$(1)/$$fault.log)"; \
	done
endef

eco4-scan-sim-fault:
	@$(call eco1_inputs,$(ECO4_PART_DIR)/final.v $(ECO4_PART_CHAINS) $(ECO4_DIR)/final.v $(ECO4_CHAINS))
	@rm -rf $(ECO4_SCAN_FAULT)
	$(call eco4_scan_count_fault,part,$(ECO4_PART_DIR)/final.v,$(ECO4_PART_CHAINS))
	$(call eco4_scan_count_fault,top,$(ECO4_DIR)/final.v,$(ECO4_CHAINS))
	@sed '$$ s/ flops$$/ flop/' $(ECO4_CHAINS) > $(ECO4_SCAN_FAULT)/unread.txt
	@if ( $(call eco1_chains_check,$(ECO4_SCAN_FAULT)/unread.txt) ) > $(ECO4_SCAN_FAULT)/unread.log 2>&1; then \
	  echo "$@: a chain report with an unread line passed"; exit 1; \
	fi; \
	echo "$@: the unread line fails, as it must: $$(head -1 $(ECO4_SCAN_FAULT)/unread.log)"

# flat timing, with the partition's parasitics extracted from its own database
ECO4_PART_SPEF = $(ECO4_FLAT_DIR)/pls_part.spef
ECO4_FLAT_INPUTS = $(ECO4_DIR)/final.v $(ECO4_DIR)/final.spef $(ECO4_PART_DIR)/final.v
ECO4_SETUP_MARGIN = 20
ECO4_HOLD_MARGIN = 5

$(ECO4_FLAT_DIR)/pls_part.sha: FORCE
	@$(call eco1_inputs,$(ECO4_PART_DIR)/final.odb)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" $(ECO4_PART_DIR)/final.odb scripts/extract_spef.tcl flow/common.tcl \
	  flow/settings_part.tcl

# written aside and moved, so that a failed extraction leaves no SPEF that looks current
$(ECO4_PART_SPEF): $(ECO4_FLAT_DIR)/pls_part.sha
	rm -f $@
	$(call layout_stage,LEVEL=part RESULTS=$(ECO4_PART_DIR) DB=$(ECO4_PART_DIR)/final.odb SPEF=$@.part,scripts/extract_spef.tcl,$(ECO4_FLAT_DIR)/extract_part.log)
	mv $@.part $@

# The released flat timing runs under scripts/eco4_flat_timing.tcl, which leaves the spare flops'
# clock pins out of the unconstrained endpoints. The FAIL lines are cut short because each one
# can name every spare flop of the design.
# $(call eco4_flat_timing,TOP_NETLIST,TOP_SPEF,FOLDER,CORNERS)
eco4_flat_timing = mkdir -p $(3) && export TOP_NETLIST=$(1) TOP_SPEF=$(2) PART_NETLIST=$(ECO4_PART_DIR)/final.v \
	  SDC=$(ECO3_SDC) PART_SPEF=$(ECO4_PART_SPEF); status=0; for corner in $(4); do \
	  CORNER=$$corner FLAT_REPORT=$(3)/flat_$$corner.rpt SPARE_CLOCK_PINS=$(3)/spare_clock_pins_$$corner.tsv \
	    $(call run_layout,scripts/eco4_flat_timing.tcl,$(3)/flat_$$corner.log) || status=1; \
	  grep -h "setup WNS\|^clock\|^FAIL" $(3)/flat_$$corner.rpt | cut -c 1-300; \
	done; exit $$status

# Each scene must leave out the clock pins of the spare flops of the top and of its partitions,
# and only those.
# $(call eco4_spare_clocks,FOLDER,CORNERS)
eco4_spare_flops = grep -cE '^ *SDF[HL]x[0-9]+_ASAP7[^ ]* spare_g[0-9]+_flop[01] ' $(1)
eco4_spare_flop_names = grep -oE '^ *SDF[HL]x[0-9]+_ASAP7[^ ]* spare_g[0-9]+_flop[01] ' $(1) | awk '{print $$2}'
eco4_spare_clocks = top=$$($(call eco4_spare_flops,$(ECO4_DIR)/final.v)); \
	  part=$$($(call eco4_spare_flops,$(ECO4_PART_DIR)/final.v)); \
	  partitions=$$(grep -c '^ *pls_part ' $(ECO4_DIR)/final.v); \
	  expected=$$((top + partitions * part)); \
	  for corner in $(2); do \
	    awk -F '\t' -v expected=$$expected \
	      '{scenes++; if ($$2 != expected) {print FILENAME ": " $$1 " leaves out " $$2 " spare clock pins, " \
	      expected " expected"; bad = 1}} END {if (scenes != 3) {print FILENAME ": " scenes + 0 " scenes, 3 expected"; \
	      bad = 1}; exit bad}' $(1)/spare_clock_pins_$$corner.tsv || exit 1; \
	  done; \
	  echo "$@: every scene leaves out the clock pins of $$top spare flops of the top and $$partitions x $$part of \
	  the partitions, and no other pin"

# $(call eco4_margins,FOLDER,CORNERS)
eco4_margins = python3 scripts/eco4_margins.py --setup $(ECO4_SETUP_MARGIN) --hold $(ECO4_HOLD_MARGIN) \
	  $(foreach corner,$(2),$(corner)=$(1)/flat_$(corner).rpt)

eco4-flat-timing: $(ECO4_PART_SPEF) | eco3-src
	@$(call eco1_inputs,$(ECO4_FLAT_INPUTS))
	@$(call eco4_flat_timing,$(ECO4_DIR)/final.v,$(ECO4_DIR)/final.spef,$(ECO4_FLAT_DIR),$(FLAT_CORNERS))
	@$(call eco4_spare_clocks,$(ECO4_FLAT_DIR),$(FLAT_CORNERS))
	@cat $(foreach corner,$(FLAT_CORNERS),$(ECO4_FLAT_DIR)/balance_$(corner).rpt)
	@$(call eco4_margins,$(ECO4_FLAT_DIR),$(FLAT_CORNERS)) > $(ECO4_FLAT_DIR)/margins.rpt; code=$$?; \
	  cat $(ECO4_FLAT_DIR)/margins.rpt; exit $$code

# The top's parasitics cut after their first 200 nets must fail on the bare nets, and a balance
# limit of 0 ps on the partitions. A spare flop clocked from another group's tie must fail on
# its clock pin. The margins must fail on a report whose func setup is below its margin, and on
# one that lacks the shift line.
ECO4_FLAT_FAULT = $(ECO4_FLAT_DIR)/fault

eco4-flat-timing-fault: $(ECO4_PART_SPEF) | eco3-src
	@$(call eco1_inputs,$(ECO4_FLAT_INPUTS))
	rm -rf $(ECO4_FLAT_FAULT)
	mkdir -p $(ECO4_FLAT_FAULT)/parasitics $(ECO4_FLAT_FAULT)/margin $(ECO4_FLAT_FAULT)/missing
	awk '/^\*D_NET/ {nets++} nets <= 200' $(ECO4_DIR)/final.spef > $(ECO4_FLAT_FAULT)/parasitics/pls_top.spef
	@if ( $(call eco4_flat_timing,$(ECO4_DIR)/final.v,$(ECO4_FLAT_FAULT)/parasitics/pls_top.spef,$(ECO4_FLAT_FAULT)/parasitics,SS) ); then \
	  echo "$@: a top with 200 nets of parasitics passed"; exit 1; \
	elif ! grep -q '^FAIL unannotated' $(ECO4_FLAT_FAULT)/parasitics/flat_SS.rpt; then \
	  echo "$@: the cut parasitics failed, but not on the nets without parasitics"; exit 1; \
	else \
	  echo "$@: the cut parasitics fail, as they must: $$(head -1 $(ECO4_FLAT_FAULT)/parasitics/flat_SS.rpt)"; \
	fi
	@if ( export BALANCE_LIMIT=0; $(call eco4_flat_timing,$(ECO4_DIR)/final.v,$(ECO4_DIR)/final.spef,$(ECO4_FLAT_FAULT)/balance,SS) ); then \
	  echo "$@: a balance limit of 0 ps passed"; exit 1; \
	elif ! grep -q '^FAIL balance u_part' $(ECO4_FLAT_FAULT)/balance/balance_SS.rpt; then \
	  echo "$@: the run failed, but not on the balance limit"; exit 1; \
	else \
	  echo "$@: a limit of 0 ps fails, as it must: $$(grep -m 1 '^FAIL balance' $(ECO4_FLAT_FAULT)/balance/balance_SS.rpt)"; \
	fi
	@spare=$$($(call eco4_spare_flop_names,$(ECO4_DIR)/final.v) | head -1); group=$${spare%_flop*}; \
	other=$$(grep -oE 'spare_g[0-9]+_low_flop' $(ECO4_DIR)/final.v | grep -v -m 1 "^$${group}_"); \
	if [ -z "$$spare" ] || [ -z "$$other" ]; then \
	  echo "$@: $(ECO4_DIR)/final.v has no two spare groups, so no spare clock is moved"; exit 0; \
	fi; \
	mkdir -p $(ECO4_FLAT_FAULT)/spare_clock; \
	sed "/^ *SDF[^ ]* $$spare /s/\.CLK($${group}_low_flop)/.CLK($$other)/" $(ECO4_DIR)/final.v \
	  > $(ECO4_FLAT_FAULT)/spare_clock/pls_top.v; \
	if ( $(call eco4_flat_timing,$(ECO4_FLAT_FAULT)/spare_clock/pls_top.v,$(ECO4_DIR)/final.spef,$(ECO4_FLAT_FAULT)/spare_clock,SS) ) \
	  > /dev/null; then \
	  echo "$@: a spare flop clocked from another group's tie passed"; exit 1; \
	elif ! grep -q "^FAIL func_SS unconstrained: $$spare/CLK$$" $(ECO4_FLAT_FAULT)/spare_clock/flat_SS.rpt; then \
	  echo "$@: the moved spare clock failed, but not on its pin alone"; exit 1; \
	else \
	  echo "$@: $$spare clocked from $$other fails, as it must: $$(grep -m 1 '^FAIL func_SS' $(ECO4_FLAT_FAULT)/spare_clock/flat_SS.rpt)"; \
	fi
	awk '$$1 == "func_SS" && $$2 == "setup" {$$4 = sprintf("%.2f", $(ECO4_SETUP_MARGIN) - 0.01)} {print}' \
	  $(ECO4_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO4_FLAT_FAULT)/margin/flat_SS.rpt
	grep -v '^shift_SS  *setup WNS' $(ECO4_FLAT_FAULT)/balance/flat_SS.rpt > $(ECO4_FLAT_FAULT)/missing/flat_SS.rpt
	@for fault in margin missing; do \
	  if $(call eco4_margins,$(ECO4_FLAT_FAULT)/$$fault,SS) > $(ECO4_FLAT_FAULT)/$$fault/margins.rpt 2>&1; then \
	    echo "$@: the $$fault report passed the margins"; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL margin func_SS .*setup *19.99 ' $(ECO4_FLAT_FAULT)/margin/margins.rpt || \
	  { echo "$@: the margin fault failed, but not on the func setup"; exit 1; }
	@grep -q '^FAIL margin shift_SS: no WNS line' $(ECO4_FLAT_FAULT)/missing/margins.rpt || \
	  { echo "$@: the missing line failed, but not on the shift scene"; exit 1; }
	@echo "$@: the setup below its margin fails, as it must: $$(grep -m 1 '^FAIL' $(ECO4_FLAT_FAULT)/margin/margins.rpt)"
	@echo "$@: the missing scene fails, as it must: $$(grep -m 1 '^FAIL' $(ECO4_FLAT_FAULT)/missing/margins.rpt)"

# hold-buffer trace, with the 1.4 partition's timing views
ECO4_HOLD = $(ECO4_WORK)/hold
ECO4_HOLD_ENV = LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO4_DIR) PARTITION_VIEWS=$(ECO4_PART_VIEWS)
ECO4_HOLD_TABLES = $(foreach corner,$(HOLD_CORNERS),$(corner)=$(ECO4_HOLD)/hold_buffers_$(corner).tsv)

eco4-hold-buffers: | eco3-src
	@$(call eco1_inputs,$(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef $(ECO4_PART_VIEW_FILES))
	@rm -rf $(ECO4_HOLD)
	@for corner in $(HOLD_CORNERS); do \
	  $(call layout_stage,CORNER=$$corner HOLD_TABLE=$(ECO4_HOLD)/hold_buffers_$$corner.tsv $(ECO4_HOLD_ENV),scripts/hold_buffers.tcl,$(ECO4_HOLD)/hold_buffers_$$corner.log); \
	done
	@python3 scripts/hold_summary.py $(ECO4_HOLD_TABLES) > $(ECO4_HOLD)/hold_summary.rst
	@echo "$@: $$(head -1 $(ECO4_HOLD)/hold_summary.rst), table in $(ECO4_HOLD)/hold_summary.rst"

# a table cut short, or with a slack that is not a number, must fail
ECO4_HOLD_FAULT = $(ECO4_WORK)/hold_fault

eco4-hold-buffers-fault: eco4-hold-buffers
	rm -rf $(ECO4_HOLD_FAULT)
	mkdir -p $(ECO4_HOLD_FAULT)
	head -n -1 $(ECO4_HOLD)/hold_buffers_FF.tsv > $(ECO4_HOLD_FAULT)/cut.tsv
	sed '2 s/\t[0-9.-]*\t/\tnone-number\t/2' $(ECO4_HOLD)/hold_buffers_FF.tsv > $(ECO4_HOLD_FAULT)/unread.tsv
	@for fault in cut unread; do \
	  if python3 scripts/hold_summary.py SS=$(ECO4_HOLD)/hold_buffers_SS.tsv FF=$(ECO4_HOLD_FAULT)/$$fault.tsv \
	    > $(ECO4_HOLD_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q 'different chains' $(ECO4_HOLD_FAULT)/cut.log || \
	  { echo "$@: the cut table failed, but not on its chains: $$(tail -1 $(ECO4_HOLD_FAULT)/cut.log)"; exit 1; }
	@grep -q 'line 2:' $(ECO4_HOLD_FAULT)/unread.log || \
	  { echo "$@: the unread table failed, but not on its line: $$(tail -1 $(ECO4_HOLD_FAULT)/unread.log)"; exit 1; }
	@echo "$@: the cut table fails, as it must: $$(tail -1 $(ECO4_HOLD_FAULT)/cut.log)"
	@echo "$@: the unread table fails, as it must: $$(tail -1 $(ECO4_HOLD_FAULT)/unread.log)"

# reset paths, beside the stage's reports
ECO4_RESET_PATHS = $(ECO4_DIR)/reports/reset_paths.txt

# Every row must read, with no negative slack, and every port must keep its setup path in func.
# The register link's ports have no hold path in the test modes, so a row without a path passes
# there. Ten ports in three scenes make 30 rows.
# $(call eco4_reset_check,TABLE)
eco4_reset_check = awk -F '\t' 'NR == 1 {if ($$0 != "from\tto\tscene\tcheck\tarrival_ps\tslack_ps") \
	    {print FILENAME ": unread header"; bad = 1}; next} \
	  NF != 6 || ($$5 == "none") != ($$6 == "none") || ($$6 != "none" && $$6 !~ /^-?[0-9]+\.[0-9]$$/) \
	    {print FILENAME ": unread line " FNR ": " $$0; bad = 1; next} \
	  {rows++} \
	  $$3 == "func_SS" && $$6 == "none" {print FILENAME ": no setup path from " $$1 " to " $$2; bad = 1} \
	  $$6 != "none" && $$6 < 0 {print FILENAME ": " $$1 " to " $$2 " in " $$3 " has slack " $$6 " ps"; bad = 1} \
	  END {if (rows != 30) {print FILENAME ": " rows + 0 " paths, 30 expected"; bad = 1}; exit bad}' $(1)

eco4-reset-paths: | eco3-src
	@$(call eco1_inputs,$(ECO4_DIR)/final.odb $(ECO4_DIR)/final.spef $(ECO4_PART_VIEW_FILES))
	$(call layout_stage,LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO4_DIR) PARTITION_VIEWS=$(ECO4_PART_VIEWS),scripts/reset_paths.tcl,$(ECO4_DIR)/logs/reset_paths.log)
	@cat $(ECO4_RESET_PATHS)
	@$(call eco4_reset_check,$(ECO4_RESET_PATHS))
	@echo "$@: every reset path of $(ECO4_RESET_PATHS) is there, none with a negative slack"

# a table a row short, and one with a negative hold slack, must fail
ECO4_RESET_FAULT = $(ECO4_WORK)/reset_paths_fault

eco4-reset-paths-fault: eco4-reset-paths
	rm -rf $(ECO4_RESET_FAULT)
	mkdir -p $(ECO4_RESET_FAULT)
	head -n -1 $(ECO4_RESET_PATHS) > $(ECO4_RESET_FAULT)/short.txt
	awk -F '\t' -v OFS='\t' '$$2 == "sh_req_ready" && $$3 == "shift_FF" {$$6 = "-0.1"} {print}' $(ECO4_RESET_PATHS) \
	  > $(ECO4_RESET_FAULT)/negative.txt
	@for fault in short negative; do \
	  if ( $(call eco4_reset_check,$(ECO4_RESET_FAULT)/$$fault.txt) ) > $(ECO4_RESET_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q '29 paths, 30 expected' $(ECO4_RESET_FAULT)/short.log || \
	  { echo "$@: the short table failed, but not on its rows"; exit 1; }
	@grep -q 'sh_req_ready in shift_FF has slack -0.1 ps' $(ECO4_RESET_FAULT)/negative.log || \
	  { echo "$@: the negative slack failed, but not on its row"; exit 1; }
	@echo "$@: the short table fails, as it must: $$(head -1 $(ECO4_RESET_FAULT)/short.log)"
	@echo "$@: the negative slack fails, as it must: $$(head -1 $(ECO4_RESET_FAULT)/negative.log)"

# shader pin order of the routed DEF against the committed release order
ECO4_PIN_ORDER = $(ECO4_DIR)/reports/shader_pin_order.txt

eco4-check-pin-order:
	@$(call eco1_inputs,$(ECO4_DIR)/final.def)
	@mkdir -p $(ECO4_DIR)/reports
	@( $(call eco1_pin_order_check,$(ECO4_DIR)/final.def,$(ECO4_PIN_ORDER)) ) > $(ECO4_PIN_ORDER).diff 2>&1 || \
	  { head -20 $(ECO4_PIN_ORDER).diff; echo "$@: $(PIN_ORDER) is not the order of $(ECO4_DIR)/final.def"; exit 1; }
	@echo "$@: $(PIN_ORDER) equals the order of $(ECO4_DIR)/final.def"

# a pin moved to the other layer must fail the comparison, and a pin statement that cannot be
# read must fail the script
ECO4_PIN_FAULT = $(ECO4_WORK)/pin_order_fault

eco4-check-pin-order-fault:
	@$(call eco1_inputs,$(ECO4_DIR)/final.def)
	rm -rf $(ECO4_PIN_FAULT)
	mkdir -p $(ECO4_PIN_FAULT)/layer $(ECO4_PIN_FAULT)/unread
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ LAYER M4/+ LAYER M6/' $(ECO4_DIR)/final.def > $(ECO4_PIN_FAULT)/layer/final.def
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ PORT/+ PORT + ROTATED/' $(ECO4_DIR)/final.def > $(ECO4_PIN_FAULT)/unread/final.def
	@for fault in layer unread; do \
	  if ( $(call eco1_pin_order_check,$(ECO4_PIN_FAULT)/$$fault/final.def,$(ECO4_PIN_FAULT)/$$fault/order.txt) ) \
	    > $(ECO4_PIN_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the check passed the $$fault fault"; exit 1; \
	  fi; \
	done
	@grep -q '^+ .*sh_req_data\[0\] .* M6 ' $(ECO4_PIN_FAULT)/layer/check.log || \
	  { echo "$@: the layer fault failed, but not on the moved pin"; exit 1; }
	@grep -q '^shader_pin_order: unparsed' $(ECO4_PIN_FAULT)/unread/check.log || \
	  { echo "$@: the unread fault failed, but not on the unread statement"; exit 1; }
	@echo "$@: the layer fault fails, as it must: $$(grep -m 1 '^+ ' $(ECO4_PIN_FAULT)/layer/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(ECO4_PIN_FAULT)/unread/check.log)"

# The 1.4 top's views are written with the 1.4 partition's views, which the released
# abstract-top cannot be given, so the abstract stage is called here with its own stamps.
ECO4_VIEW_ENV = RUN=$(ECO4_RUN) LEVEL=top SDC=$(ECO3_SDC) RESULTS=$(ECO4_DIR) PARTITION_VIEWS=$(ECO4_PART_VIEWS)
ECO4_TOP_VIEW_FILES = $(ECO4_TOP_VIEWS)/pls_top.lef $(ECO4_TOP_VIEWS)/pls_top_SS.lib $(ECO4_TOP_VIEWS)/pls_top_TT.lib \
  $(ECO4_TOP_VIEWS)/pls_top_FF.lib

$(ECO4_TOP_VIEWS)/views_%.sha: FORCE | eco3-src
	@$(call eco1_inputs,$(ECO4_DIR)/final.odb $(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_$*.lib)
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(ECO4_VIEW_ENV)' $(ECO4_DIR)/final.odb flow/common.tcl \
	  flow/settings_top.tcl flow/top_abstract.tcl $(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_PART_VIEWS)/pls_part_$*.lib \
	  $(ECO3_SDC)

$(ECO4_TOP_VIEWS)/pls_top.lef $(ECO4_TOP_VIEWS)/pls_top_SS.lib &: $(ECO4_TOP_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(ECO4_VIEW_ENV),flow/top_abstract.tcl,$(ECO4_DIR)/logs/abstract_SS.log)

$(ECO4_TOP_VIEWS)/pls_top_TT.lib: $(ECO4_TOP_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(ECO4_VIEW_ENV),flow/top_abstract.tcl,$(ECO4_DIR)/logs/abstract_TT.log)

$(ECO4_TOP_VIEWS)/pls_top_FF.lib: $(ECO4_TOP_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(ECO4_VIEW_ENV),flow/top_abstract.tcl,$(ECO4_DIR)/logs/abstract_FF.log)

# Each LEF must equal its 1.0 reference below the comment lines at its head, which name the
# run, the database and the tool and are shown apart.
# $(call eco4_lef_check,MACRO,REFERENCE,LEF)
eco4_lef_check = for lef in $(2) $(3); do \
	    grep -q '^MACRO $(1)$$' $$lef || { echo "$$lef: no MACRO $(1)"; exit 1; }; \
	  done; \
	  diff <($(call eco1_lef_head,$(2))) <($(call eco1_lef_head,$(3))) | grep '^[<>]'; \
	  diff -u <($(call eco1_lef_body,$(2))) <($(call eco1_lef_body,$(3)))

# $(call eco4_lef_verdict,MACRO,REFERENCE,LEF,DIFF)
eco4_lef_verdict = ( $(call eco4_lef_check,$(1),$(2),$(3)) ) > $(4) 2>&1 || \
	  { head -20 $(4); echo "$@: $(3) is not $(2)"; exit 1; }; \
	  if [ -s $(4) ]; then \
	    echo "$@: $(3) equals $(2) below the head, whose differing lines are:"; sed 's/^/  /' $(4); \
	  else \
	    echo "$@: $(3) equals $(2), head included"; \
	  fi

ECO4_HANDOFF_INPUTS = $(ECO4_PART_DIR)/final.gds $(ECO4_PART_DIR)/final.v $(ECO4_PART_VIEW_FILES) $(ECO4_PART_SPARES) \
  $(ECO4_DIR)/final.gds $(ECO4_DIR)/final.v $(ECO4_DIR)/final.spef $(ECO4_TOP_SPARES) $(ECO4_TOP_REF_LEF) \
  $(ECO4_PART_REF_LEF)
ECO4_PART_HANDOFF = $(ECO4_HANDOFF_DIR)/pls_part_eco4
ECO4_TOP_HANDOFF = $(ECO4_HANDOFF_DIR)/pls_top_eco4

eco4-handoff: eco4-check-pin-order $(ECO4_PART_SPEF) $(ECO4_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(ECO4_HANDOFF_INPUTS))
	@mkdir -p $(ECO4_WORK)
	@$(call eco4_lef_verdict,pls_part,$(ECO4_PART_REF_LEF),$(ECO4_PART_VIEWS)/pls_part.lef,$(ECO4_WORK)/part_lef.diff)
	@$(call eco4_lef_verdict,pls_top,$(ECO4_TOP_REF_LEF),$(ECO4_TOP_VIEWS)/pls_top.lef,$(ECO4_WORK)/top_lef.diff)
	rm -rf $(ECO4_PART_HANDOFF) $(ECO4_TOP_HANDOFF)
	mkdir -p $(ECO4_PART_HANDOFF) $(ECO4_TOP_HANDOFF)
	cp $(ECO4_PART_DIR)/final.gds $(ECO4_PART_HANDOFF)/pls_part.gds
	cp $(ECO4_PART_DIR)/final.v $(ECO4_PART_HANDOFF)/pls_part.v
	cp $(ECO4_PART_SPEF) $(ECO4_PART_HANDOFF)/pls_part.spef
	cp constraints/pls_part_func.sdc constraints/pls_part_shift.sdc constraints/pls_part_capture.sdc $(ECO4_PART_HANDOFF)/
	cp $(ECO4_PART_VIEW_FILES) $(ECO4_PART_HANDOFF)/
	cp $(ECO4_PART_SPARES) $(ECO4_PART_HANDOFF)/spare_list.tsv
	cp $(ECO4_DIR)/final.gds $(ECO4_TOP_HANDOFF)/pls_top.gds
	cp $(ECO4_DIR)/final.v $(ECO4_TOP_HANDOFF)/pls_top.v
	cp $(ECO4_DIR)/final.spef $(ECO4_TOP_HANDOFF)/pls_top.spef
	cp $(ECO4_SDCS) $(ECO4_TOP_HANDOFF)/
	cp $(ECO4_TOP_VIEW_FILES) $(ECO4_TOP_HANDOFF)/
	cp $(ECO4_PIN_ORDER) $(ECO4_TOP_HANDOFF)/shader_pin_order.txt
	cp $(ECO4_TOP_SPARES) $(ECO4_TOP_HANDOFF)/spare_list.tsv
	@echo "$@: views of both 1.4 levels in $(ECO4_PART_HANDOFF) and $(ECO4_TOP_HANDOFF)"

# on each level, a LEF with one pin on another layer, and one that is only its head, must fail
ECO4_LEF_FAULT = $(ECO4_WORK)/lef_fault

# $(call eco4_lef_fault,MACRO,REFERENCE,LEF,PIN,LAYER,OTHER_LAYER)
define eco4_lef_fault
sed '/^  PIN $(4)$$/,/^  END $(4)$$/ s/LAYER $(5) ;/LAYER $(6) ;/' $(3) > $(ECO4_LEF_FAULT)/$(1)_layer.lef
$(call eco1_lef_head,$(3)) > $(ECO4_LEF_FAULT)/$(1)_head.lef
@for fault in layer head; do \
	  if ( $(call eco4_lef_check,$(1),$(2),$(ECO4_LEF_FAULT)/$(1)_$$fault.lef) ) > $(ECO4_LEF_FAULT)/$(1)_$$fault.log 2>&1; then \
	    echo "$@: the $$fault fault of $(1) passed"; exit 1; \
	  fi; \
	done
@grep -q '^+ *LAYER $(6) ;' $(ECO4_LEF_FAULT)/$(1)_layer.log || \
	  { echo "$@: the layer fault of $(1) failed, but not on the pin"; exit 1; }
@grep -q 'no MACRO $(1)' $(ECO4_LEF_FAULT)/$(1)_head.log || \
	  { echo "$@: the head fault of $(1) failed, but not on the body"; exit 1; }
@echo "$@: the layer fault of $(1) fails, as it must: $$(grep -m 1 '^+ ' $(ECO4_LEF_FAULT)/$(1)_layer.log)"
@echo "$@: the head fault of $(1) fails, as it must: $$(grep -m 1 'no MACRO' $(ECO4_LEF_FAULT)/$(1)_head.log)"
endef

eco4-handoff-fault: $(ECO4_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(ECO4_PART_VIEWS)/pls_part.lef $(ECO4_TOP_REF_LEF) $(ECO4_PART_REF_LEF))
	rm -rf $(ECO4_LEF_FAULT)
	mkdir -p $(ECO4_LEF_FAULT)
	$(call eco4_lef_fault,pls_part,$(ECO4_PART_REF_LEF),$(ECO4_PART_VIEWS)/pls_part.lef,clk,M5,M6)
	$(call eco4_lef_fault,pls_top,$(ECO4_TOP_REF_LEF),$(ECO4_TOP_VIEWS)/pls_top.lef,sh_req_data\[0\],M4,M6)
