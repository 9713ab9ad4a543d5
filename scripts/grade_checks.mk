# the project's own checks of both levels of the 1.12 GHz grade (specification, section
# "1.12 GHz grade") and their hand-off views, on the results of the grade's spare stage, with
# the grade's constraints and the grade partition under the grade top

# flow/grade.mk is read after this file, so its names are used in recipes and recursive
# variables only
GRADE_WORK ?= build/grade_work
GRADE_CHECK_DIR ?= $(GRADE_WORK)/checks
GRADE_FLAT_DIR ?= build/flat_timing_grade
GRADE_HANDOFF_DIR ?= $(GRADE_WORK)/handoff
GRADE_RUN ?= grade-1120
GRADE_RELEASE_PART_DEF ?= $(ECO5_PART_DIR)/final.def
GRADE_RELEASE_TOP_DEF ?= $(ECO5_DIR)/final.def
GRADE_PART_REF_LEF ?= $(ECO5_PART_VIEWS)/pls_part.lef
GRADE_TOP_REF_LEF ?= $(ECO5_TOP_HANDOFF)/pls_top.lef
GRADE_CORNERS = SS FF
GRADE_PART_SDCS = $(foreach mode,func shift capture,$(GRADE_SRC)/constraints/pls_part_$(mode).sdc)
GRADE_TOP_SDCS = $(foreach mode,func shift capture,$(GRADE_SRC)/constraints/pls_top_$(mode).sdc)
GRADE_PART_VIEW_FILES = $(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_VIEWS)/pls_part_SS.lib \
  $(GRADE_PART_VIEWS)/pls_part_TT.lib $(GRADE_PART_VIEWS)/pls_part_FF.lib
GRADE_CHECKS = grade-flat-timing-miss grade-flat-timing-miss-fault grade-flat-timing-fault grade-reset-paths grade-reset-paths-fault \
  grade-hold-buffers grade-hold-buffers-fault grade-check-pin-order grade-check-pin-order-fault grade-spare-check \
  grade-spare-check-fault grade-slvt-share grade-slvt-share-fault grade-floorplan grade-floorplan-fault \
  grade-lef-compare grade-lef-compare-fault grade-handoff grade-handoff-fault

.PHONY: grade-checks grade-flat-timing $(GRADE_CHECKS)

# The layouts, the partition's views and the grade's sources are read as files and are never
# prerequisites here, so that no layout stage or copy of the sources is redone from these
# targets. A missing input fails the target that reads it (eco1_inputs).

.NOTPARALLEL: grade-checks
grade-checks: $(GRADE_CHECKS)
	@echo "grade-checks: every check passed and every fault case failed on $(GRADE_PART_DIR) and $(GRADE_TOP_DIR)"

# Sessions that write beside their database run on folders here whose final.odb and final.spef
# link to the layout's, so that the layout folders stay as the stage left them.
GRADE_TOP_RESULTS = $(GRADE_CHECK_DIR)/top
GRADE_PART_RESULTS = $(GRADE_CHECK_DIR)/part

# $(call grade_links,LAYOUT,FOLDER)
grade_links = mkdir -p $(2) && for file in final.odb final.spef; do \
	    ln -sfn $(abspath $(1))/$$file $(2)/$$file || exit 1; \
	  done

# flat timing, with the partition's netlist and parasitics as its spare stage wrote them
GRADE_FLAT_INPUTS = $(GRADE_TOP_DIR)/final.v $(GRADE_TOP_DIR)/final.spef $(GRADE_PART_DIR)/final.v \
  $(GRADE_PART_DIR)/final.spef $(GRADE_TOP_SDCS)
GRADE_SETUP_MARGIN = 20
GRADE_HOLD_MARGIN = 5
GRADE_CLOCKS = clk clk_lite axil_clk

# The spare flops are those of ECO 4's stage, so the released script that leaves their clock
# pins out of the unconstrained endpoints serves here too.
# $(call grade_flat_timing,TOP_NETLIST,TOP_SPEF,FOLDER,CORNERS)
grade_flat_timing = mkdir -p $(3) && export TOP_NETLIST=$(1) TOP_SPEF=$(2) PART_NETLIST=$(GRADE_PART_DIR)/final.v \
	  SDC=$(GRADE_TOP_SDC) PART_SPEF=$(GRADE_PART_DIR)/final.spef; status=0; for corner in $(4); do \
	  rm -f $(3)/flat_$$corner.rpt $(3)/balance_$$corner.rpt $(3)/spare_clock_pins_$$corner.tsv; \
	  CORNER=$$corner FLAT_REPORT=$(3)/flat_$$corner.rpt SPARE_CLOCK_PINS=$(3)/spare_clock_pins_$$corner.tsv \
	    $(call run_layout,scripts/eco4_flat_timing.tcl,$(3)/flat_$$corner.log) || status=1; \
	  grep -h "setup WNS\|^clock\|^FAIL" $(3)/flat_$$corner.rpt | cut -c 1-300; \
	done; exit $$status

# $(call grade_spare_clocks,FOLDER,CORNERS)
grade_spare_clocks = top=$$($(call eco4_spare_flops,$(GRADE_TOP_DIR)/final.v)); \
	  part=$$($(call eco4_spare_flops,$(GRADE_PART_DIR)/final.v)); \
	  partitions=$$(grep -c '^ *pls_part ' $(GRADE_TOP_DIR)/final.v); \
	  expected=$$((top + partitions * part)); \
	  for corner in $(2); do \
	    awk -F '\t' -v expected=$$expected \
	      '{scenes++; if ($$2 != expected) {print FILENAME ": " $$1 " leaves out " $$2 " spare clock pins, " \
	      expected " expected"; bad = 1}} END {if (scenes != 3) {print FILENAME ": " scenes + 0 " scenes, 3 expected"; \
	      bad = 1}; exit bad}' $(1)/spare_clock_pins_$$corner.tsv || exit 1; \
	  done; \
	  echo "$@: every scene leaves out the clock pins of $$top spare flops of the top and $$partitions x $$part of \
	  the partitions, and no other pin"

# $(call grade_margins,FOLDER,CORNERS)
grade_margins = python3 scripts/eco4_margins.py --setup $(GRADE_SETUP_MARGIN) --hold $(GRADE_HOLD_MARGIN) \
	  $(foreach corner,$(2),$(corner)=$(1)/flat_$(corner).rpt)

# $(call grade_clock_margins,FOLDER,CORNERS)
grade_clock_margins = python3 scripts/clock_margins.py --clocks $(GRADE_CLOCKS) --setup $(GRADE_SETUP_MARGIN) \
	  --hold $(GRADE_HOLD_MARGIN) $(foreach corner,$(2),$(corner)=$(1)/flat_$(corner).rpt)

grade-flat-timing:
	@$(call eco1_inputs,$(GRADE_FLAT_INPUTS))
	@code=0; \
	( $(call grade_flat_timing,$(GRADE_TOP_DIR)/final.v,$(GRADE_TOP_DIR)/final.spef,$(GRADE_FLAT_DIR),$(GRADE_CORNERS)) ) \
	  || code=1; \
	( $(call grade_spare_clocks,$(GRADE_FLAT_DIR),$(GRADE_CORNERS)) ) || code=1; \
	cat $(foreach corner,$(GRADE_CORNERS),$(GRADE_FLAT_DIR)/balance_$(corner).rpt) || code=1; \
	$(call grade_margins,$(GRADE_FLAT_DIR),$(GRADE_CORNERS)) > $(GRADE_FLAT_DIR)/margins.rpt 2>&1 || code=1; \
	$(call grade_clock_margins,$(GRADE_FLAT_DIR),$(GRADE_CORNERS)) >> $(GRADE_FLAT_DIR)/margins.rpt 2>&1 || code=1; \
	cat $(GRADE_FLAT_DIR)/margins.rpt; exit $$code

# The listed miss of the grade (README, "Closed and open"): flat setup in func at SS stays
# under its margin of +20 ps, on the clk paths alone, at no less than 0 ps. The check passes
# while the miss is exactly that: flat timing must fail, every FAIL line of its margins must be
# the func_SS setup of the scene or of clk with a slack of 0 ps or more, every other part must
# pass (its spare-clock line printed), and a margin that passes again fails the check, so that
# the list is brought up to date.
# $(call grade_flat_miss,MARGINS)
grade_flat_miss = awk '/^FAIL/ {fails++; if ($$0 !~ /^FAIL (margin func_SS|clock func_SS  clk) +setup +[0-9]+\.[0-9]+ \(at least 20\) +hold +[0-9.]+ \(at least 5\) ps$$/) \
	  {print "not the listed miss: " $$0; bad = 1}} /^PASS/ {passes++} \
	  END {if (!fails) {print "no margin fails: the listed miss is gone"; bad = 1}; if (!passes) {print "no passing line"; bad = 1}; \
	  exit bad}' $(1)

grade-flat-timing-miss:
	@if $(MAKE) --no-print-directory grade-flat-timing > $(GRADE_FLAT_DIR).miss.log 2>&1; then \
	  cat $(GRADE_FLAT_DIR).miss.log; echo "$@: flat timing passed: take the miss off the list"; exit 1; \
	fi
	@cat $(GRADE_FLAT_DIR).miss.log
	@grep -q 'every scene leaves out the clock pins' $(GRADE_FLAT_DIR).miss.log \
	  || { echo "$@: flat timing failed before its margins"; exit 1; }
	@$(call grade_flat_miss,$(GRADE_FLAT_DIR)/margins.rpt) || { echo "$@: flat timing failed otherwise than listed"; exit 1; }
	@echo "$@: the listed miss, as listed: $$(grep -m 1 '^FAIL margin func_SS' $(GRADE_FLAT_DIR)/margins.rpt)"

# a margins report with a hold below its margin, and one that passes, must fail the miss check
grade-flat-timing-miss-fault:
	@test -s $(GRADE_FLAT_DIR)/margins.rpt || { echo "$@: no margins report; run grade-flat-timing first"; exit 1; }
	@mkdir -p $(GRADE_FLAT_DIR)/miss_fault
	@sed '0,/^PASS margin func_FF/ s/^PASS margin func_FF \(.*\)hold *\([0-9.]*\)/FAIL margin func_FF \1hold     4.99/' \
	  $(GRADE_FLAT_DIR)/margins.rpt > $(GRADE_FLAT_DIR)/miss_fault/hold.rpt
	@sed 's/^FAIL/PASS/' $(GRADE_FLAT_DIR)/margins.rpt > $(GRADE_FLAT_DIR)/miss_fault/passing.rpt
	@for fault in hold passing; do \
	  if $(call grade_flat_miss,$(GRADE_FLAT_DIR)/miss_fault/$$fault.rpt) > $(GRADE_FLAT_DIR)/miss_fault/$$fault.log; then \
	    echo "$@: the $$fault report passed as the listed miss"; exit 1; \
	  fi; \
	  echo "$@: the $$fault report fails, as it must: $$(head -1 $(GRADE_FLAT_DIR)/miss_fault/$$fault.log)"; \
	done

# The top's parasitics cut after their first 200 nets must fail on the bare nets, and a balance
# limit of 0 ps on the partitions. A spare flop clocked from another group's tie must fail on
# its clock pin. The margins must fail on a report whose func setup is below its margin, or
# that lacks the shift line, and the clocks' on one whose clk_lite hold is below its margin,
# or that lacks the axil_clk line.
GRADE_FLAT_FAULT = $(GRADE_FLAT_DIR)/fault

grade-flat-timing-fault:
	@$(call eco1_inputs,$(GRADE_FLAT_INPUTS))
	rm -rf $(GRADE_FLAT_FAULT)
	mkdir -p $(GRADE_FLAT_FAULT)/parasitics $(GRADE_FLAT_FAULT)/margin $(GRADE_FLAT_FAULT)/missing \
	  $(GRADE_FLAT_FAULT)/clock_margin $(GRADE_FLAT_FAULT)/clock_missing
	awk '/^\*D_NET/ {nets++} nets <= 200' $(GRADE_TOP_DIR)/final.spef > $(GRADE_FLAT_FAULT)/parasitics/pls_top.spef
	@if ( $(call grade_flat_timing,$(GRADE_TOP_DIR)/final.v,$(GRADE_FLAT_FAULT)/parasitics/pls_top.spef,$(GRADE_FLAT_FAULT)/parasitics,SS) ); then \
	  echo "$@: a top with 200 nets of parasitics passed"; exit 1; \
	elif ! grep -q '^FAIL unannotated' $(GRADE_FLAT_FAULT)/parasitics/flat_SS.rpt; then \
	  echo "$@: the cut parasitics failed, but not on the nets without parasitics"; exit 1; \
	else \
	  echo "$@: the cut parasitics fail, as they must: $$(head -1 $(GRADE_FLAT_FAULT)/parasitics/flat_SS.rpt)"; \
	fi
	@if ( export BALANCE_LIMIT=0; $(call grade_flat_timing,$(GRADE_TOP_DIR)/final.v,$(GRADE_TOP_DIR)/final.spef,$(GRADE_FLAT_FAULT)/balance,SS) ); then \
	  echo "$@: a balance limit of 0 ps passed"; exit 1; \
	elif ! grep -q '^FAIL balance u_part' $(GRADE_FLAT_FAULT)/balance/balance_SS.rpt; then \
	  echo "$@: the run failed, but not on the balance limit"; exit 1; \
	else \
	  echo "$@: a limit of 0 ps fails, as it must: $$(grep -m 1 '^FAIL balance' $(GRADE_FLAT_FAULT)/balance/balance_SS.rpt)"; \
	fi
	@spare=$$($(call eco4_spare_flop_names,$(GRADE_TOP_DIR)/final.v) | head -1); group=$${spare%_flop*}; \
	other=$$(grep -oE 'spare_g[0-9]+_low_flop' $(GRADE_TOP_DIR)/final.v | grep -v -m 1 "^$${group}_"); \
	if [ -z "$$spare" ] || [ -z "$$other" ]; then \
	  echo "$@: $(GRADE_TOP_DIR)/final.v has no two spare groups, so no spare clock can be moved"; exit 1; \
	fi; \
	mkdir -p $(GRADE_FLAT_FAULT)/spare_clock; \
	sed "/^ *SDF[^ ]* $$spare /s/\.CLK($${group}_low_flop)/.CLK($$other)/" $(GRADE_TOP_DIR)/final.v \
	  > $(GRADE_FLAT_FAULT)/spare_clock/pls_top.v; \
	if ( $(call grade_flat_timing,$(GRADE_FLAT_FAULT)/spare_clock/pls_top.v,$(GRADE_TOP_DIR)/final.spef,$(GRADE_FLAT_FAULT)/spare_clock,SS) ) \
	  > /dev/null; then \
	  echo "$@: a spare flop clocked from another group's tie passed"; exit 1; \
	elif ! grep -q "^FAIL func_SS unconstrained: $$spare/CLK$$" $(GRADE_FLAT_FAULT)/spare_clock/flat_SS.rpt; then \
	  echo "$@: the moved spare clock failed, but not on its pin alone"; exit 1; \
	else \
	  echo "$@: $$spare clocked from $$other fails, as it must: $$(grep -m 1 '^FAIL func_SS' $(GRADE_FLAT_FAULT)/spare_clock/flat_SS.rpt)"; \
	fi
	awk '$$1 == "func_SS" && $$2 == "setup" {$$4 = sprintf("%.2f", $(GRADE_SETUP_MARGIN) - 0.01)} {print}' \
	  $(GRADE_FLAT_FAULT)/balance/flat_SS.rpt > $(GRADE_FLAT_FAULT)/margin/flat_SS.rpt
	grep -v '^shift_SS  *setup WNS' $(GRADE_FLAT_FAULT)/balance/flat_SS.rpt > $(GRADE_FLAT_FAULT)/missing/flat_SS.rpt
	awk '$$1 == "clock" && $$3 == "clk_lite" {$$7 = sprintf("%.2f", $(GRADE_HOLD_MARGIN) - 0.01)} {print}' \
	  $(GRADE_FLAT_FAULT)/balance/flat_SS.rpt > $(GRADE_FLAT_FAULT)/clock_margin/flat_SS.rpt
	grep -v '^clock  *func_SS  *axil_clk ' $(GRADE_FLAT_FAULT)/balance/flat_SS.rpt > $(GRADE_FLAT_FAULT)/clock_missing/flat_SS.rpt
	@for fault in margin missing; do \
	  if $(call grade_margins,$(GRADE_FLAT_FAULT)/$$fault,SS) > $(GRADE_FLAT_FAULT)/$$fault/margins.rpt 2>&1; then \
	    echo "$@: the $$fault report passed the margins"; exit 1; \
	  fi; \
	done
	@for fault in clock_margin clock_missing; do \
	  if $(call grade_clock_margins,$(GRADE_FLAT_FAULT)/$$fault,SS) > $(GRADE_FLAT_FAULT)/$$fault/margins.rpt 2>&1; then \
	    echo "$@: the $$fault report passed the clock margins"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL margin func_SS .*setup *19.99 ' $(GRADE_FLAT_FAULT)/margin/margins.rpt) || \
	  { echo "$@: the margin fault failed, but not on the func setup"; exit 1; }; \
	echo "$@: the setup below its margin fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL margin shift_SS: no WNS line' $(GRADE_FLAT_FAULT)/missing/margins.rpt) || \
	  { echo "$@: the missing line failed, but not on the shift scene"; exit 1; }; \
	echo "$@: the missing scene fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL clock func_SS  *clk_lite .*hold *4.99 ' $(GRADE_FLAT_FAULT)/clock_margin/margins.rpt) || \
	  { echo "$@: the clock margin fault failed, but not on the clk_lite hold"; exit 1; }; \
	echo "$@: the clock's hold below its margin fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL clock func_SS axil_clk: no slack line' $(GRADE_FLAT_FAULT)/clock_missing/margins.rpt) || \
	  { echo "$@: the missing clock failed, but not on axil_clk"; exit 1; }; \
	echo "$@: the missing clock fails, as it must: $$line"

# Reset paths, on the linked folder, against the bounds that the grade's functional constraints
# state for each port. The test modes block the register link's readies and valids, so
# axil_rst_n has no path to them there.
GRADE_RESET = $(GRADE_CHECK_DIR)/reset_paths
GRADE_RESET_PATHS = $(GRADE_RESET)/reset_paths.txt
GRADE_RESET_ENDS = $(foreach port,m_axi_arvalid m_axi_awvalid m_axi_wvalid sh_req_ready sh_rsp_valid,rst_n:$(port)) \
  $(foreach port,s_axil_awready s_axil_wready s_axil_arready s_axil_rvalid s_axil_bvalid,axil_rst_n:$(port))
GRADE_RESET_ENV = LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_RESULTS) PARTITION_VIEWS=$(GRADE_PART_VIEWS) \
  GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)

# $(call grade_reset_check,TABLE,SDC)
grade_reset_check = python3 scripts/grade_reset_check.py $(1) --sdc $(2) --ends $(GRADE_RESET_ENDS) \
	  --open-in-test axil_rst_n

# The table is redone when the layout, its constraints, the partition's views or the script
# change, and the check and its fault cases both read it.
$(GRADE_RESET)/inputs.sha: FORCE
	@$(call eco1_inputs,$(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef $(GRADE_PART_VIEW_FILES) $(GRADE_TOP_SDCS))
	@$(call grade_links,$(GRADE_TOP_DIR),$(GRADE_TOP_RESULTS))
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_RESET_ENV)' $(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef \
	  flow/common.tcl flow/settings_top.tcl $(GRADE_TOP_SETTINGS) flow/top_scenes.tcl $(GRADE_TOP_SDCS) \
	  $(GRADE_PART_VIEW_FILES) scripts/grade_reset_paths.tcl

$(GRADE_RESET_PATHS): $(GRADE_RESET)/inputs.sha
	rm -f $@
	$(call layout_stage,RESET_TABLE=$@ $(GRADE_RESET_ENV),scripts/grade_reset_paths.tcl,$(GRADE_RESET)/reset_paths.log)

grade-reset-paths: $(GRADE_RESET_PATHS)
	@$(call grade_reset_check,$(GRADE_RESET_PATHS),$(GRADE_TOP_SDC))

# A table a row short, one with a negative hold slack, one that leaves an L2 valid a picosecond
# more inside than its bound, and one whose register-link path is timed by a maximum delay must
# fail, and so must constraints whose reset input delay does not read.
GRADE_RESET_FAULT = $(GRADE_CHECK_DIR)/reset_paths_fault

grade-reset-paths-fault: $(GRADE_RESET_PATHS)
	rm -rf $(GRADE_RESET_FAULT)
	mkdir -p $(GRADE_RESET_FAULT)
	head -n -1 $(GRADE_RESET_PATHS) > $(GRADE_RESET_FAULT)/short.txt
	awk -F '\t' -v OFS='\t' '$$2 == "sh_req_ready" && $$3 == "shift_FF" {$$10 = "-0.1"} {print}' $(GRADE_RESET_PATHS) \
	  > $(GRADE_RESET_FAULT)/negative.txt
	awk -F '\t' -v OFS='\t' '$$2 == "m_axi_arvalid" && $$3 == "func_SS" {$$9 = sprintf("%.1f", $$9 + 1)} {print}' \
	  $(GRADE_RESET_PATHS) > $(GRADE_RESET_FAULT)/bound.txt
	awk -F '\t' -v OFS='\t' '$$2 == "s_axil_bvalid" && $$3 == "func_SS" {$$5 = "max_delay"} {print}' \
	  $(GRADE_RESET_PATHS) > $(GRADE_RESET_FAULT)/clock.txt
	sed 's/^set_input_delay {\*}$$lite -max \([0-9.]*\) \[get_ports axil_rst_n\]/set_input_delay -clock axil_clk -max \1 [get_ports axil_rst_n]/' \
	  $(GRADE_TOP_SDC) > $(GRADE_RESET_FAULT)/unread.sdc
	@for fault in short negative bound clock unread; do \
	  table=$(GRADE_RESET_FAULT)/$$fault.txt; sdc=$(GRADE_TOP_SDC); \
	  if [ $$fault = unread ]; then table=$(GRADE_RESET_PATHS); sdc=$(GRADE_RESET_FAULT)/unread.sdc; fi; \
	  if cmp -s $$table $(GRADE_RESET_PATHS) && cmp -s $$sdc $(GRADE_TOP_SDC); then \
	    echo "$@: the $$fault case is the check's own input"; exit 1; \
	  fi; \
	  if $(call grade_reset_check,$$table,$$sdc) > $(GRADE_RESET_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault case passed"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL reset axil_rst_n s_axil_bvalid capture_FF: not in the table' $(GRADE_RESET_FAULT)/short.log) || \
	  { tail -3 $(GRADE_RESET_FAULT)/short.log; echo "$@: the short table failed, but not on its last row"; exit 1; }; \
	echo "$@: the short table fails, as it must: $$line"
	@line=$$(grep -m 1 'sh_req_ready in shift_FF has slack -0.1 ps' $(GRADE_RESET_FAULT)/negative.log) || \
	  { echo "$@: the negative slack failed, but not on its row"; exit 1; }; \
	echo "$@: the negative slack fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL reset rst_n to m_axi_arvalid in func_SS leaves .* inside' $(GRADE_RESET_FAULT)/bound.log) || \
	  { echo "$@: the bound failed, but not on the L2 valid's row"; exit 1; }; \
	echo "$@: the bound beside the constraints' fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL reset axil_rst_n to s_axil_bvalid in func_SS is timed by max_delay' $(GRADE_RESET_FAULT)/clock.log) || \
	  { echo "$@: the maximum delay failed, but not on the register link's row"; exit 1; }; \
	echo "$@: the register link's path under a maximum delay fails, as it must: $$line"
	@line=$$(grep -m 1 'unread set_input_delay' $(GRADE_RESET_FAULT)/unread.log) || \
	  { tail -1 $(GRADE_RESET_FAULT)/unread.log; echo "$@: the unread constraints failed, but not on the input delay"; exit 1; }; \
	echo "$@: the unread input delay fails, as it must: $$line"

# hold-buffer trace of both levels, the top with the grade partition's views, and the
# partition by its own target on the linked folder
GRADE_HOLD = $(GRADE_CHECK_DIR)/hold
GRADE_HOLD_LIMIT = 3000
GRADE_HOLD_INPUTS = $(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef $(GRADE_PART_VIEW_FILES) \
  $(GRADE_PART_DIR)/final.odb $(GRADE_PART_DIR)/final.spef $(GRADE_TOP_SDCS) $(GRADE_PART_SDCS)
grade_hold_tables = $(foreach corner,$(GRADE_CORNERS),$(corner)=$(1)/hold_buffers_$(corner).tsv)

# The partition's target takes its constraints and settings from PART_SDC and PART_ENV, so the
# grade's are given to it in their place.
GRADE_HOLD_PART_ARGS = HOLD_PART_RESULTS=$(GRADE_PART_RESULTS) HOLD_PART_OUT=$(GRADE_HOLD)/part \
  PART_SDC=$(GRADE_PART_SDC) \
  PART_ENV='LEVEL=part SDC=$(GRADE_PART_SDC) RESULTS=$(GRADE_PART_RESULTS) GRADE_SETTINGS=$(GRADE_PART_SETTINGS)'

# $(call grade_hold_check,LEVEL,FOLDER[,BELOW])
grade_hold_check = python3 scripts/grade_hold_check.py --level $(1) $(if $(3),--below $(3)) $(call grade_hold_tables,$(2))

# The top's tables are redone when the layout, its constraints, the partition's views or the
# script change, and written aside and moved, so that a failed session leaves no table that
# looks current. The check and its fault cases both read them.
GRADE_HOLD_TOP_ENV = LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_RESULTS) PARTITION_VIEWS=$(GRADE_PART_VIEWS) \
  GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)
GRADE_HOLD_TOP_TABLES = $(foreach corner,$(GRADE_CORNERS),$(GRADE_HOLD)/top/hold_buffers_$(corner).tsv)

$(GRADE_HOLD)/top/hold_inputs.sha: FORCE
	@$(call eco1_inputs,$(GRADE_HOLD_INPUTS))
	@$(call grade_links,$(GRADE_TOP_DIR),$(GRADE_TOP_RESULTS))
	@$(call grade_links,$(GRADE_PART_DIR),$(GRADE_PART_RESULTS))
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_HOLD_TOP_ENV)' $(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef \
	  flow/common.tcl flow/settings_top.tcl $(GRADE_TOP_SETTINGS) $(GRADE_TOP_SDCS) $(GRADE_PART_VIEW_FILES) \
	  scripts/hold_buffers.tcl

$(GRADE_HOLD)/top/hold_buffers_%.tsv: $(GRADE_HOLD)/top/hold_inputs.sha
	rm -f $@
	$(call layout_stage,CORNER=$* HOLD_TABLE=$@.partial $(GRADE_HOLD_TOP_ENV),scripts/hold_buffers.tcl,$(GRADE_HOLD)/top/hold_buffers_$*.log)
	mv $@.partial $@

grade-hold-buffers: $(GRADE_HOLD_TOP_TABLES)
	@$(MAKE) --no-print-directory hold-buffers-part $(GRADE_HOLD_PART_ARGS)
	@python3 scripts/hold_summary.py $(call grade_hold_tables,$(GRADE_HOLD)/top) > $(GRADE_HOLD)/top/hold_summary.rst
	@code=0; \
	$(call grade_hold_check,pls_part,$(GRADE_HOLD)/part) || code=1; \
	$(call grade_hold_check,pls_top,$(GRADE_HOLD)/top,$(GRADE_HOLD_LIMIT)) || code=1; \
	echo "$@: classes in $(GRADE_HOLD)/part/hold_summary.rst and $(GRADE_HOLD)/top/hold_summary.rst"; exit $$code

# The top's table cut short, or with a slack that is not a number, must fail the summary, and
# the partition's by its own fault target. Tables in which the first chain has no path, or
# whose count of buffers reaches the limit, must fail the check.
GRADE_HOLD_FAULT = $(GRADE_CHECK_DIR)/hold_fault

grade-hold-buffers-fault: $(GRADE_HOLD_TOP_TABLES)
	rm -rf $(GRADE_HOLD_FAULT)
	mkdir -p $(GRADE_HOLD_FAULT)/untraced $(GRADE_HOLD_FAULT)/limit
	head -n -1 $(GRADE_HOLD)/top/hold_buffers_FF.tsv > $(GRADE_HOLD_FAULT)/cut.tsv
	sed '2 s/\t[0-9.-]*\t/\tnone-number\t/2' $(GRADE_HOLD)/top/hold_buffers_FF.tsv > $(GRADE_HOLD_FAULT)/unread.tsv
	@for fault in cut unread; do \
	  if cmp -s $(GRADE_HOLD)/top/hold_buffers_FF.tsv $(GRADE_HOLD_FAULT)/$$fault.tsv; then \
	    echo "$@: the $$fault table is the table itself"; exit 1; \
	  fi; \
	  if python3 scripts/hold_summary.py SS=$(GRADE_HOLD)/top/hold_buffers_SS.tsv FF=$(GRADE_HOLD_FAULT)/$$fault.tsv \
	    > $(GRADE_HOLD_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q 'different chains' $(GRADE_HOLD_FAULT)/cut.log || \
	  { echo "$@: the cut table failed, but not on its chains: $$(tail -1 $(GRADE_HOLD_FAULT)/cut.log)"; exit 1; }
	@grep -q 'line 2:' $(GRADE_HOLD_FAULT)/unread.log || \
	  { echo "$@: the unread table failed, but not on its line: $$(tail -1 $(GRADE_HOLD_FAULT)/unread.log)"; exit 1; }
	@echo "$@: the cut table fails, as it must: $$(tail -1 $(GRADE_HOLD_FAULT)/cut.log)"
	@echo "$@: the unread table fails, as it must: $$(tail -1 $(GRADE_HOLD_FAULT)/unread.log)"
	@$(MAKE) --no-print-directory hold-buffers-part-fault $(GRADE_HOLD_PART_ARGS) HOLD_PART_FAULT_DIR=$(GRADE_HOLD_FAULT)/part
	@total=$$(awk -F '\t' 'NR > 1 {total += $$2} END {print total + 0}' $(GRADE_HOLD)/top/hold_buffers_SS.tsv); \
	for corner in $(GRADE_CORNERS); do \
	  awk -F '\t' -v OFS='\t' 'NR == 2 {$$3 = "none"; for (i = 4; i <= 8; i++) $$i = ""; $$9 = $$10 = "unconstrained"} \
	    {print}' $(GRADE_HOLD)/top/hold_buffers_$$corner.tsv > $(GRADE_HOLD_FAULT)/untraced/hold_buffers_$$corner.tsv; \
	  awk -F '\t' -v OFS='\t' -v more=$$(($(GRADE_HOLD_LIMIT) - total)) 'NR == 2 {$$2 += more} {print}' \
	    $(GRADE_HOLD)/top/hold_buffers_$$corner.tsv > $(GRADE_HOLD_FAULT)/limit/hold_buffers_$$corner.tsv; \
	done; \
	for fault in untraced limit; do \
	  if $(call grade_hold_check,pls_top,$(GRADE_HOLD_FAULT)/$$fault,$(GRADE_HOLD_LIMIT)) > $(GRADE_HOLD_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the $$fault tables passed"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL hold pls_top: 1 chain with no path at SS' $(GRADE_HOLD_FAULT)/untraced/check.log) || \
	  { cat $(GRADE_HOLD_FAULT)/untraced/check.log; echo "$@: the untraced chain failed, but not on its chain"; exit 1; }; \
	echo "$@: the chain without a path fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL hold pls_top: $(GRADE_HOLD_LIMIT) hold buffers' $(GRADE_HOLD_FAULT)/limit/check.log) || \
	  { cat $(GRADE_HOLD_FAULT)/limit/check.log; echo "$@: the count at the limit failed, but not on the count"; exit 1; }; \
	echo "$@: the count at the limit fails, as it must: $$line"

# shader pin order of the routed DEF against the committed release order, written where the
# top's sign-off configuration reads the built order
GRADE_PIN_ORDER = $(GRADE_CHECK_DIR)/pin_order/shader_pin_order.txt

grade-check-pin-order:
	@$(call eco1_inputs,$(GRADE_TOP_DIR)/final.def)
	@mkdir -p $(dir $(GRADE_PIN_ORDER))
	@( $(call eco1_pin_order_check,$(GRADE_TOP_DIR)/final.def,$(GRADE_PIN_ORDER)) ) > $(GRADE_PIN_ORDER).diff 2>&1 || \
	  { head -20 $(GRADE_PIN_ORDER).diff; echo "$@: $(PIN_ORDER) is not the order of $(GRADE_TOP_DIR)/final.def"; exit 1; }
	@echo "$@: $(PIN_ORDER) equals the order of $(GRADE_TOP_DIR)/final.def"

# a pin moved to the other layer must fail the comparison, and a pin statement that cannot be
# read must fail the script
GRADE_PIN_FAULT = $(GRADE_CHECK_DIR)/pin_order_fault

grade-check-pin-order-fault:
	@$(call eco1_inputs,$(GRADE_TOP_DIR)/final.def)
	rm -rf $(GRADE_PIN_FAULT)
	mkdir -p $(GRADE_PIN_FAULT)/layer $(GRADE_PIN_FAULT)/unread
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ LAYER M4/+ LAYER M6/' $(GRADE_TOP_DIR)/final.def > $(GRADE_PIN_FAULT)/layer/final.def
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ PORT/+ PORT + ROTATED/' $(GRADE_TOP_DIR)/final.def > $(GRADE_PIN_FAULT)/unread/final.def
	@for fault in layer unread; do \
	  if ( $(call eco1_pin_order_check,$(GRADE_PIN_FAULT)/$$fault/final.def,$(GRADE_PIN_FAULT)/$$fault/order.txt) ) \
	    > $(GRADE_PIN_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the check passed the $$fault fault"; exit 1; \
	  fi; \
	done
	@grep -q '^+ .*sh_req_data\[0\] .* M6 ' $(GRADE_PIN_FAULT)/layer/check.log || \
	  { echo "$@: the layer fault failed, but not on the moved pin"; exit 1; }
	@grep -q '^shader_pin_order: unparsed' $(GRADE_PIN_FAULT)/unread/check.log || \
	  { echo "$@: the unread fault failed, but not on the unread statement"; exit 1; }
	@echo "$@: the layer fault fails, as it must: $$(grep -m 1 '^+ ' $(GRADE_PIN_FAULT)/layer/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(GRADE_PIN_FAULT)/unread/check.log)"

# Spare check of both DEFs with ECO 4's mix and reach, and the groups as the grade's spare stage
# laid them: the same groups, centres, cells and tie nets as its reports, and the flops of the
# routed database beneath it in their own sites.
GRADE_SPARES = $(GRADE_CHECK_DIR)/spares
GRADE_SPARE_REPORTS = spare_groups.tsv spare_cells.tsv spare_nets.txt
GRADE_CHECK_PART_LEFS = $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeram_256x64.lef
GRADE_CHECK_TOP_LEFS = $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeregfile_128x64.lef $(GRADE_PART_VIEWS)/pls_part.lef

# $(call grade_spare_check,DEF,SETTINGS,FOLDER,LEFS,REPORTS,ROUTED_DEF)
grade_spare_check = python3 scripts/spare_check.py $(1) $(2) $(3) $(4) && \
	  python3 scripts/spare_reach.py $(3)/spare_check.txt $(3)/spare_list.tsv $(5) --def $(1) --release-def $(6) \
	    --settings $(2) --lefs $(4)

grade-spare-check:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.def $(GRADE_TOP_DIR)/final.def $(GRADE_PART_ROUTE)/final.def \
	  $(GRADE_TOP_ROUTE)/final.def $(GRADE_PART_VIEWS)/pls_part.lef \
	  $(foreach file,$(GRADE_SPARE_REPORTS),$(GRADE_PART_DIR)/reports/$(file) $(GRADE_TOP_DIR)/reports/$(file)))
	@code=0; \
	$(call grade_spare_check,$(GRADE_PART_DIR)/final.def,flow/spares_part.tcl,$(GRADE_SPARES)/part,$(GRADE_CHECK_PART_LEFS),$(GRADE_PART_DIR)/reports,$(GRADE_PART_ROUTE)/final.def) || code=1; \
	$(call grade_spare_check,$(GRADE_TOP_DIR)/final.def,flow/spares_top.tcl,$(GRADE_SPARES)/top,$(GRADE_CHECK_TOP_LEFS),$(GRADE_TOP_DIR)/reports,$(GRADE_TOP_ROUTE)/final.def) || code=1; \
	exit $$code

# On copies of the partition's DEF: the group that alone reaches the most flops taken out must
# fail the reach, one input of a logic spare on the ground net must fail on that input, and an
# unread component statement must fail the script. A record of the laid groups in which that
# group reaches one flop more must fail against the good DEF, and so must a DEF with one flop
# moved by two sites.
GRADE_SPARE_FAULT = $(GRADE_CHECK_DIR)/spare_fault
grade_part_reach = python3 scripts/spare_reach.py $(2)/spare_check.txt $(2)/spare_list.tsv $(3) --def $(1) \
	  --release-def $(GRADE_PART_ROUTE)/final.def --settings flow/spares_part.tcl --lefs $(GRADE_CHECK_PART_LEFS)
grade_part_spare_check = $(call grade_spare_check,$(1),flow/spares_part.tcl,$(2),$(GRADE_CHECK_PART_LEFS),$(GRADE_PART_DIR)/reports,$(GRADE_PART_ROUTE)/final.def)

grade-spare-check-fault:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.def $(GRADE_PART_ROUTE)/final.def \
	  $(foreach file,$(GRADE_SPARE_REPORTS),$(GRADE_PART_DIR)/reports/$(file)))
	rm -rf $(GRADE_SPARE_FAULT)
	mkdir -p $(GRADE_SPARE_FAULT)/good $(GRADE_SPARE_FAULT)/group $(GRADE_SPARE_FAULT)/ground $(GRADE_SPARE_FAULT)/unread \
	  $(GRADE_SPARE_FAULT)/laid $(GRADE_SPARE_FAULT)/flop
	@$(call grade_part_spare_check,$(GRADE_PART_DIR)/final.def,$(GRADE_SPARE_FAULT)/good) \
	  > $(GRADE_SPARE_FAULT)/good/check.log 2>&1 || \
	  { tail -5 $(GRADE_SPARE_FAULT)/good/check.log; echo "$@: $(GRADE_PART_DIR)/final.def fails the check itself"; exit 1; }
	@group=$$(awk 'NF == 6 && $$1 ~ /^g[0-9]+$$/ && $$6 > 0 {print $$6, $$1}' $(GRADE_SPARE_FAULT)/good/spare_check.txt \
	  | sort -n | tail -1 | cut -d ' ' -f 2); \
	[ -n "$$group" ] || { echo "$@: no group alone reaches a flop, so none can be taken out"; exit 1; }; \
	echo "$$group" > $(GRADE_SPARE_FAULT)/laid/group.txt; \
	echo "$@: group $$group taken out"; \
	$(call eco4_drop_group,$$group,$(GRADE_PART_DIR)/final.def) > $(GRADE_SPARE_FAULT)/group/final.def; \
	cp $(foreach file,$(GRADE_SPARE_REPORTS),$(GRADE_PART_DIR)/reports/$(file)) $(GRADE_SPARE_FAULT)/laid/; \
	awk -F '\t' -v OFS='\t' -v group=$$group '$$1 == group {$$4++} {print}' $(GRADE_PART_DIR)/reports/spare_groups.tsv \
	  > $(GRADE_SPARE_FAULT)/laid/spare_groups.tsv
	@$(call eco4_first_tie_pin,$(GRADE_SPARE_FAULT)/good/spare_list.tsv,$(GRADE_PART_DIR)/final.def); \
	[ -n "$$pin" ] || { echo "$@: no spare input found on a tie net"; exit 1; }; \
	echo "$$instance/$$pin" > $(GRADE_SPARE_FAULT)/ground/pin.txt; \
	echo "$@: $$instance/$$pin moved onto VSS"; \
	$(call eco4_input_to_ground,$$instance,$$pin,$(GRADE_PART_DIR)/final.def) > $(GRADE_SPARE_FAULT)/ground/final.def
	awk '/^COMPONENTS / {on = 1} on && $$2 ~ /^spare_g/ && sub(/\+ (PLACED|FIXED) /, "+ PLACE ") {on = 0} {print}' \
	  $(GRADE_PART_DIR)/final.def > $(GRADE_SPARE_FAULT)/unread/final.def
	@for fault in group ground unread; do \
	  if ( $(call grade_part_spare_check,$(GRADE_SPARE_FAULT)/$$fault/final.def,$(GRADE_SPARE_FAULT)/$$fault) ) \
	    > $(GRADE_SPARE_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	awk '/^COMPONENTS / {on = 1} on && $$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /^SDF/ && \
	  match($$0, /\( -?[0-9]+ /) {$$0 = substr($$0, 1, RSTART + 1) substr($$0, RSTART + 2) + 108 substr($$0, RSTART + RLENGTH - 1); \
	  print $$2 > "$(GRADE_SPARE_FAULT)/flop/name.txt"; on = 0} {print}' $(GRADE_PART_DIR)/final.def > $(GRADE_SPARE_FAULT)/flop/final.def
	@if ( $(call grade_part_reach,$(GRADE_PART_DIR)/final.def,$(GRADE_SPARE_FAULT)/good,$(GRADE_SPARE_FAULT)/laid) ) \
	  > $(GRADE_SPARE_FAULT)/laid/check.log 2>&1; then \
	  echo "$@: the laid fault passed"; exit 1; \
	fi
	@if ( $(call grade_part_reach,$(GRADE_SPARE_FAULT)/flop/final.def,$(GRADE_SPARE_FAULT)/good,$(GRADE_PART_DIR)/reports) ) \
	  > $(GRADE_SPARE_FAULT)/flop/check.log 2>&1; then \
	  echo "$@: the flop fault passed"; exit 1; \
	fi
	@grep -q '^FAIL reach' $(GRADE_SPARE_FAULT)/group/check.log && \
	  ! grep '^FAIL' $(GRADE_SPARE_FAULT)/group/check.log | grep -vq '^FAIL reach' || \
	  { cat $(GRADE_SPARE_FAULT)/group/check.log; echo "$@: the group fault failed, but not on the reach alone"; exit 1; }
	@grep -qF "FAIL input $$(cat $(GRADE_SPARE_FAULT)/ground/pin.txt): on the supply net VSS" $(GRADE_SPARE_FAULT)/ground/check.log || \
	  { cat $(GRADE_SPARE_FAULT)/ground/check.log; echo "$@: the ground fault failed, but not on the moved input"; exit 1; }
	@grep -q '^spare_check: .*unparsed component statement' $(GRADE_SPARE_FAULT)/unread/check.log || \
	  { cat $(GRADE_SPARE_FAULT)/unread/check.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }
	@[ "$$(grep -c '^FAIL' $(GRADE_SPARE_FAULT)/laid/check.log)" = 1 ] && \
	  grep -q "^FAIL reach group $$(cat $(GRADE_SPARE_FAULT)/laid/group.txt): reaches " $(GRADE_SPARE_FAULT)/laid/check.log || \
	  { cat $(GRADE_SPARE_FAULT)/laid/check.log; echo "$@: the laid fault failed, but not on its group alone"; exit 1; }
	@grep -qF "FAIL reach flop $$(cat $(GRADE_SPARE_FAULT)/flop/name.txt): " $(GRADE_SPARE_FAULT)/flop/check.log || \
	  { tail -5 $(GRADE_SPARE_FAULT)/flop/check.log; echo "$@: the flop fault failed, but not on the moved flop"; exit 1; }
	@echo "$@: the group fault fails, as it must: $$(grep -m 1 '^FAIL reach' $(GRADE_SPARE_FAULT)/group/check.log)"
	@echo "$@: the ground fault fails, as it must: $$(grep -m 1 'on the supply net' $(GRADE_SPARE_FAULT)/ground/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(GRADE_SPARE_FAULT)/unread/check.log)"
	@echo "$@: the laid fault fails, as it must: $$(grep -m 1 '^FAIL' $(GRADE_SPARE_FAULT)/laid/check.log)"
	@echo "$@: the flop fault fails, as it must: $$(grep -m 1 '^FAIL reach flop' $(GRADE_SPARE_FAULT)/flop/check.log)"

# SLVT share of the standard cells of each level, fill, decap and tap cells and the blocks not
# counted
GRADE_SLVT_LIMIT = 28

grade-slvt-share:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.def $(GRADE_TOP_DIR)/final.def)
	@code=0; for def in $(GRADE_PART_DIR)/final.def $(GRADE_TOP_DIR)/final.def; do \
	  python3 scripts/slvt_share.py $$def --limit $(GRADE_SLVT_LIMIT) || code=1; \
	done; exit $$code

# A copy of the partition's DEF with just enough of its other cells made SLVT to pass the limit
# by one cell must fail, and one with a component statement that does not read.
GRADE_SLVT_FAULT = $(GRADE_CHECK_DIR)/slvt_fault

grade-slvt-share-fault:
	@$(call eco1_inputs,$(GRADE_PART_DIR)/final.def)
	rm -rf $(GRADE_SLVT_FAULT)
	mkdir -p $(GRADE_SLVT_FAULT)
	awk -v limit=$(GRADE_SLVT_LIMIT) '/^COMPONENTS / {on = 1} /^END COMPONENTS/ {on = 0} \
	  NR == FNR {if (on && $$1 == "-" && $$3 ~ /_ASAP7_75t_(R|L|SL)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/) \
	    {cells++; if ($$3 ~ /_SL$$/) slvt++}; next} \
	  FNR == 1 {wanted = int(cells * limit / 100) + 1 - slvt} \
	  on && wanted > 0 && $$1 == "-" && $$3 ~ /_ASAP7_75t_(R|L)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ \
	    {sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL "); wanted--} {print}' \
	  $(GRADE_PART_DIR)/final.def $(GRADE_PART_DIR)/final.def > $(GRADE_SLVT_FAULT)/slvt.def
	awk '/^COMPONENTS / {on = 1} on && $$1 == "-" && sub(/\+ PLACED /, "+ PLACE ") {on = 0} {print}' \
	  $(GRADE_PART_DIR)/final.def > $(GRADE_SLVT_FAULT)/unread.def
	@for fault in slvt unread; do \
	  if python3 scripts/slvt_share.py $(GRADE_SLVT_FAULT)/$$fault.def --limit $(GRADE_SLVT_LIMIT) \
	    > $(GRADE_SLVT_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault DEF passed"; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL slvt share 28\.0[0-9]*% ' $(GRADE_SLVT_FAULT)/slvt.log || \
	  { cat $(GRADE_SLVT_FAULT)/slvt.log; echo "$@: the SLVT fault failed, but not just over the limit"; exit 1; }
	@grep -q 'unparsed component statement' $(GRADE_SLVT_FAULT)/unread.log || \
	  { cat $(GRADE_SLVT_FAULT)/unread.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }
	@echo "$@: the SLVT fault fails, as it must: $$(tail -1 $(GRADE_SLVT_FAULT)/slvt.log)"
	@echo "$@: the unread fault fails, as it must: $$(tail -1 $(GRADE_SLVT_FAULT)/unread.log)"

# Floorplan checks of the released script on the grade's floorplan and placed DEFs of each
# level, with the release's settings and the grade's after them, and the outline and pins of
# both routed levels against those of 1.5, where the grade drops in. Every stage of both levels
# is checked before the verdict.
GRADE_FLOORPLAN = $(GRADE_CHECK_DIR)/floorplan
GRADE_FLOORPLAN_PART_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
GRADE_FLOORPLAN_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(GRADE_PART_VIEWS)/pls_part.lef
GRADE_FLOORPLAN_INPUTS = $(foreach stage,floorplan place_detail,$(GRADE_PART_ROUTE)/$(stage).def \
  $(GRADE_TOP_ROUTE)/$(stage).def) $(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_DIR)/final.def \
  $(GRADE_TOP_DIR)/final.def $(GRADE_RELEASE_PART_DEF) $(GRADE_RELEASE_TOP_DEF)

# $(call grade_floorplan_check,LEVEL,LEFS,FOLDER,GRADE_SETTINGS,LOGS)
grade_floorplan_check = mkdir -p $(5) && status=0; for stage in floorplan place_detail; do \
	  GRADE_SETTINGS=$(4) LEVEL=$(1) CHECK_LEFS="$(2)" CHECK_DEF=$(3)/$$stage.def CHECK_SETTINGS=scripts/grade_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(5)/$(1)_$$stage.log 2>&1 || status=1; \
	  grep -h '^FAIL\|^check_floorplan' $(5)/$(1)_$$stage.log || { tail -5 $(5)/$(1)_$$stage.log; status=1; }; \
	done; exit $$status

grade-floorplan:
	@$(call eco1_inputs,$(GRADE_FLOORPLAN_INPUTS))
	@code=0; \
	( $(call grade_floorplan_check,part,$(GRADE_FLOORPLAN_PART_LEFS),$(GRADE_PART_ROUTE),$(GRADE_PART_SETTINGS),$(GRADE_FLOORPLAN)) ) || code=1; \
	( $(call grade_floorplan_check,top,$(GRADE_FLOORPLAN_TOP_LEFS),$(GRADE_TOP_ROUTE),$(GRADE_TOP_SETTINGS),$(GRADE_FLOORPLAN)) ) || code=1; \
	python3 scripts/grade_outline.py $(GRADE_PART_DIR)/final.def $(GRADE_RELEASE_PART_DEF) || code=1; \
	python3 scripts/grade_outline.py $(GRADE_TOP_DIR)/final.def $(GRADE_RELEASE_TOP_DEF) || code=1; \
	exit $$code

# The partition's floorplan under settings that break its layer and pin targets must fail, and
# so must copies of the routed DEFs with the partition's outline a site wider, the top's
# sh_req_data[0] a track further north, and a pin statement that does not read.
GRADE_FLOORPLAN_FAULT = $(GRADE_CHECK_DIR)/floorplan_fault

grade-floorplan-fault:
	@$(call eco1_inputs,$(GRADE_FLOORPLAN_INPUTS))
	rm -rf $(GRADE_FLOORPLAN_FAULT)
	mkdir -p $(GRADE_FLOORPLAN_FAULT)/settings $(GRADE_FLOORPLAN_FAULT)/outline $(GRADE_FLOORPLAN_FAULT)/pin \
	  $(GRADE_FLOORPLAN_FAULT)/unread
	printf 'source %s\nset signal_layers M2-M7\nset pin_layer M4\n' $(GRADE_PART_SETTINGS) \
	  > $(GRADE_FLOORPLAN_FAULT)/settings/bad_settings.tcl
	@if ( $(call grade_floorplan_check,part,$(GRADE_FLOORPLAN_PART_LEFS),$(GRADE_PART_ROUTE),$(GRADE_FLOORPLAN_FAULT)/settings/bad_settings.tcl,$(GRADE_FLOORPLAN_FAULT)/settings) ) \
	  > $(GRADE_FLOORPLAN_FAULT)/settings/check.log 2>&1; then \
	  echo "$@: the floorplan passed settings that break its targets"; exit 1; \
	fi
	@grep -q '^FAIL  signal layers: signals on M2-M7' $(GRADE_FLOORPLAN_FAULT)/settings/check.log && \
	  grep -q '^FAIL  pin edge' $(GRADE_FLOORPLAN_FAULT)/settings/check.log || \
	  { cat $(GRADE_FLOORPLAN_FAULT)/settings/check.log; echo "$@: the bad settings failed, but not on their layers"; exit 1; }
	awk '/^DIEAREA / && !done {$$(NF - 3) += 54; done = 1} {print}' $(GRADE_PART_DIR)/final.def \
	  > $(GRADE_FLOORPLAN_FAULT)/outline/final.def
	awk '/^    - sh_req_data\[0\] / {on = 1} on && $$2 == "FIXED" {$$5 += 144; on = 0} {print}' $(GRADE_TOP_DIR)/final.def \
	  > $(GRADE_FLOORPLAN_FAULT)/pin/final.def
	sed '/^    - clk /,/;/ s/+ PORT/+ PORT + ROTATED/' $(GRADE_PART_DIR)/final.def > $(GRADE_FLOORPLAN_FAULT)/unread/final.def
	@for fault in outline:$(GRADE_RELEASE_PART_DEF) pin:$(GRADE_RELEASE_TOP_DEF) unread:$(GRADE_RELEASE_PART_DEF); do \
	  name=$${fault%%:*}; \
	  if python3 scripts/grade_outline.py $(GRADE_FLOORPLAN_FAULT)/$$name/final.def $${fault#*:} \
	    > $(GRADE_FLOORPLAN_FAULT)/$$name/check.log 2>&1; then \
	    echo "$@: the $$name fault passed"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL outline DIEAREA' $(GRADE_FLOORPLAN_FAULT)/outline/check.log) || \
	  { cat $(GRADE_FLOORPLAN_FAULT)/outline/check.log; echo "$@: the outline fault failed, but not on DIEAREA"; exit 1; }; \
	echo "$@: the wider outline fails, as it must: $$line"
	@[ "$$(grep -c '^FAIL outline pin ' $(GRADE_FLOORPLAN_FAULT)/pin/check.log)" = 1 ] && \
	  line=$$(grep -m 1 '^FAIL outline pin sh_req_data\[0\]: ' $(GRADE_FLOORPLAN_FAULT)/pin/check.log) || \
	  { cat $(GRADE_FLOORPLAN_FAULT)/pin/check.log; echo "$@: the pin fault failed, but not on the moved pin alone"; exit 1; }; \
	echo "$@: the moved pin fails, as it must: $$(echo "$$line" | cut -c 1-160)"
	@line=$$(grep -m 1 "^grade outline: .*unparsed part 'ROTATED' of pin clk" $(GRADE_FLOORPLAN_FAULT)/unread/check.log) || \
	  { cat $(GRADE_FLOORPLAN_FAULT)/unread/check.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }; \
	echo "$@: the unread pin fails, as it must: $$line"
	@echo "$@: the bad settings fail, as they must: $$(grep -m 1 '^FAIL  signal layers' $(GRADE_FLOORPLAN_FAULT)/settings/check.log)"

# The grade top's views are written with the grade partition's views, on the linked folder, by
# the released abstract stage with stamps of their own.
GRADE_TOP_VIEWS = $(GRADE_TOP_RESULTS)/abstract
GRADE_TOP_VIEW_ENV = RUN=$(GRADE_RUN) LEVEL=top SDC=$(GRADE_TOP_SDC) RESULTS=$(GRADE_TOP_RESULTS) \
  PARTITION_VIEWS=$(GRADE_PART_VIEWS) GRADE_SETTINGS=$(GRADE_TOP_SETTINGS)
GRADE_TOP_VIEW_FILES = $(GRADE_TOP_VIEWS)/pls_top.lef $(GRADE_TOP_VIEWS)/pls_top_SS.lib $(GRADE_TOP_VIEWS)/pls_top_TT.lib \
  $(GRADE_TOP_VIEWS)/pls_top_FF.lib

$(GRADE_TOP_VIEWS)/views_%.sha: FORCE
	@$(call eco1_inputs,$(GRADE_TOP_DIR)/final.odb $(GRADE_TOP_DIR)/final.spef $(GRADE_PART_VIEWS)/pls_part.lef \
	  $(GRADE_PART_VIEWS)/pls_part_$*.lib $(GRADE_TOP_SDC))
	@$(call grade_links,$(GRADE_TOP_DIR),$(GRADE_TOP_RESULTS))
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(GRADE_TOP_VIEW_ENV)' $(GRADE_TOP_DIR)/final.odb flow/common.tcl \
	  flow/settings_top.tcl $(GRADE_TOP_SETTINGS) flow/top_abstract.tcl $(GRADE_PART_VIEWS)/pls_part.lef \
	  $(GRADE_PART_VIEWS)/pls_part_$*.lib $(GRADE_TOP_SDC)

$(GRADE_TOP_VIEWS)/pls_top.lef $(GRADE_TOP_VIEWS)/pls_top_SS.lib &: $(GRADE_TOP_VIEWS)/views_SS.sha
	$(call layout_stage,CORNER=SS $(GRADE_TOP_VIEW_ENV),flow/top_abstract.tcl,$(GRADE_TOP_RESULTS)/logs/abstract_SS.log)

$(GRADE_TOP_VIEWS)/pls_top_TT.lib: $(GRADE_TOP_VIEWS)/views_TT.sha
	$(call layout_stage,CORNER=TT $(GRADE_TOP_VIEW_ENV),flow/top_abstract.tcl,$(GRADE_TOP_RESULTS)/logs/abstract_TT.log)

$(GRADE_TOP_VIEWS)/pls_top_FF.lib: $(GRADE_TOP_VIEWS)/views_FF.sha
	$(call layout_stage,CORNER=FF $(GRADE_TOP_VIEW_ENV),flow/top_abstract.tcl,$(GRADE_TOP_RESULTS)/logs/abstract_FF.log)

# Each level's LEF must equal 1.5's below the comment lines at its head, which name the run,
# the database and the tool and are shown apart.
GRADE_LEF = $(GRADE_CHECK_DIR)/lef

# $(call grade_lef_verdict,MACRO,REFERENCE,LEF,DIFF)
grade_lef_verdict = ( $(call eco4_lef_check,$(1),$(2),$(3)) ) > $(4) 2>&1 || \
	  { head -20 $(4); echo "$@: $(3) is not $(2)"; exit 1; }; \
	  if [ -s $(4) ]; then \
	    echo "$@: $(3) equals $(2) below the head, whose differing lines are:"; sed 's/^/  /' $(4); \
	  else \
	    echo "$@: $(3) equals $(2), head included"; \
	  fi

grade-lef-compare: $(GRADE_TOP_VIEWS)/pls_top.lef
	@$(call eco1_inputs,$(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_REF_LEF) $(GRADE_TOP_REF_LEF))
	@mkdir -p $(GRADE_LEF)
	@code=0; \
	( $(call grade_lef_verdict,pls_part,$(GRADE_PART_REF_LEF),$(GRADE_PART_VIEWS)/pls_part.lef,$(GRADE_LEF)/part_lef.diff) ) || code=1; \
	( $(call grade_lef_verdict,pls_top,$(GRADE_TOP_REF_LEF),$(GRADE_TOP_VIEWS)/pls_top.lef,$(GRADE_LEF)/top_lef.diff) ) || code=1; \
	exit $$code

# on each level, a LEF with one pin on another layer, and one that is only its head, must fail
GRADE_LEF_FAULT = $(GRADE_CHECK_DIR)/lef_fault

# $(call grade_lef_fault,MACRO,REFERENCE,LEF,PIN,LAYER,OTHER_LAYER)
define grade_lef_fault
sed '/^  PIN $(4)$$/,/^  END $(4)$$/ s/LAYER $(5) ;/LAYER $(6) ;/' $(3) > $(GRADE_LEF_FAULT)/$(1)_layer.lef
$(call eco1_lef_head,$(3)) > $(GRADE_LEF_FAULT)/$(1)_head.lef
@for fault in layer head; do \
	  if ( $(call eco4_lef_check,$(1),$(2),$(GRADE_LEF_FAULT)/$(1)_$$fault.lef) ) > $(GRADE_LEF_FAULT)/$(1)_$$fault.log 2>&1; then \
	    echo "$@: the $$fault fault of $(1) passed"; exit 1; \
	  fi; \
	done
@grep -q '^+ *LAYER $(6) ;' $(GRADE_LEF_FAULT)/$(1)_layer.log || \
	  { echo "$@: the layer fault of $(1) failed, but not on the pin"; exit 1; }
@grep -q 'no MACRO $(1)' $(GRADE_LEF_FAULT)/$(1)_head.log || \
	  { echo "$@: the head fault of $(1) failed, but not on the body"; exit 1; }
@echo "$@: the layer fault of $(1) fails, as it must: $$(grep -m 1 '^+ ' $(GRADE_LEF_FAULT)/$(1)_layer.log)"
@echo "$@: the head fault of $(1) fails, as it must: $$(grep -m 1 'no MACRO' $(GRADE_LEF_FAULT)/$(1)_head.log)"
endef

grade-lef-compare-fault: $(GRADE_TOP_VIEWS)/pls_top.lef
	@$(call eco1_inputs,$(GRADE_PART_VIEWS)/pls_part.lef $(GRADE_PART_REF_LEF) $(GRADE_TOP_REF_LEF))
	rm -rf $(GRADE_LEF_FAULT)
	mkdir -p $(GRADE_LEF_FAULT)
	$(call grade_lef_fault,pls_part,$(GRADE_PART_REF_LEF),$(GRADE_PART_VIEWS)/pls_part.lef,clk,M5,M6)
	$(call grade_lef_fault,pls_top,$(GRADE_TOP_REF_LEF),$(GRADE_TOP_VIEWS)/pls_top.lef,sh_req_data\[0\],M4,M6)

# Hand-off views of both levels, each a copy of its source under the name that the integrators
# take: the layouts, netlists, parasitics, constraints by mode and views, the top's pin order,
# and each level's spare list from the spare check. Each folder must hold its files alone, each
# equal to its source.
GRADE_PART_HANDOFF = $(GRADE_HANDOFF_DIR)/pls_part_1120mhz
GRADE_TOP_HANDOFF = $(GRADE_HANDOFF_DIR)/pls_top_1120mhz
GRADE_PART_HANDOFF_FILES = pls_part.gds=$(GRADE_PART_DIR)/final.gds pls_part.v=$(GRADE_PART_DIR)/final.v \
  pls_part.spef=$(GRADE_PART_DIR)/final.spef $(foreach file,$(GRADE_PART_SDCS) $(GRADE_PART_VIEW_FILES),$(notdir $(file))=$(file)) \
  spare_list.tsv=$(GRADE_SPARES)/part/spare_list.tsv
GRADE_TOP_HANDOFF_FILES = pls_top.gds=$(GRADE_TOP_DIR)/final.gds pls_top.v=$(GRADE_TOP_DIR)/final.v \
  pls_top.spef=$(GRADE_TOP_DIR)/final.spef $(foreach file,$(GRADE_TOP_SDCS) $(GRADE_TOP_VIEW_FILES),$(notdir $(file))=$(file)) \
  shader_pin_order.txt=$(GRADE_PIN_ORDER) spare_list.tsv=$(GRADE_SPARES)/top/spare_list.tsv

# $(call grade_handoff_copy,FOLDER,FILES)
grade_handoff_copy = rm -rf $(1) && mkdir -p $(1) && for pair in $(2); do \
	    cp $${pair\#*=} $(1)/$${pair%%=*} || exit 1; \
	  done

# $(call grade_handoff_check,FOLDER,FILES)
grade_handoff_check = status=0; names=; for pair in $(2); do \
	    name=$${pair%%=*}; names="$$names $$name"; \
	    if [ ! -s $(1)/$$name ]; then echo "FAIL handoff $(1)/$$name: missing or empty"; status=1; \
	    elif ! cmp -s $${pair\#*=} $(1)/$$name; then echo "FAIL handoff $(1)/$$name: not $${pair\#*=}"; status=1; fi; \
	  done; \
	  for file in $$(ls -A $(1)); do \
	    case " $$names " in *" $$file "*) ;; *) echo "FAIL handoff $(1)/$$file: no view of the hand-off"; status=1;; esac; \
	  done; \
	  [ $$status = 0 ] && echo "$(1): $(words $(2)) files, each equal to its source"; exit $$status

GRADE_HANDOFF_INPUTS = $(foreach pair,$(GRADE_PART_HANDOFF_FILES) $(GRADE_TOP_HANDOFF_FILES),$(lastword $(subst =, ,$(pair))))

grade-handoff: grade-check-pin-order grade-spare-check grade-lef-compare $(GRADE_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(GRADE_HANDOFF_INPUTS))
	@$(call grade_handoff_copy,$(GRADE_PART_HANDOFF),$(GRADE_PART_HANDOFF_FILES))
	@$(call grade_handoff_copy,$(GRADE_TOP_HANDOFF),$(GRADE_TOP_HANDOFF_FILES))
	@( $(call grade_handoff_check,$(GRADE_PART_HANDOFF),$(GRADE_PART_HANDOFF_FILES)) )
	@( $(call grade_handoff_check,$(GRADE_TOP_HANDOFF),$(GRADE_TOP_HANDOFF_FILES)) )
	@echo "$@: views of both grade levels in $(GRADE_PART_HANDOFF) and $(GRADE_TOP_HANDOFF)"

# On a folder of links to the top's sources: a view taken out, another view in place of one,
# and a file that no view is must each fail the check, on that file.
GRADE_HANDOFF_FAULT = $(GRADE_CHECK_DIR)/handoff_fault

grade-handoff-fault: $(GRADE_TOP_VIEW_FILES)
	@$(call eco1_inputs,$(foreach pair,$(GRADE_TOP_HANDOFF_FILES),$(lastword $(subst =, ,$(pair)))))
	rm -rf $(GRADE_HANDOFF_FAULT)
	@for fault in good missing swapped extra; do \
	  mkdir -p $(GRADE_HANDOFF_FAULT)/$$fault; \
	  for pair in $(GRADE_TOP_HANDOFF_FILES); do \
	    ln -s $(CURDIR)/$${pair#*=} $(GRADE_HANDOFF_FAULT)/$$fault/$${pair%%=*} || exit 1; \
	  done; \
	done
	rm $(GRADE_HANDOFF_FAULT)/missing/pls_top_TT.lib
	ln -sfn $(CURDIR)/$(GRADE_TOP_VIEWS)/pls_top_SS.lib $(GRADE_HANDOFF_FAULT)/swapped/pls_top_FF.lib
	cp $(GRADE_TOP_SDC) $(GRADE_HANDOFF_FAULT)/extra/pls_top.sdc
	@( $(call grade_handoff_check,$(GRADE_HANDOFF_FAULT)/good,$(GRADE_TOP_HANDOFF_FILES)) ) \
	  > $(GRADE_HANDOFF_FAULT)/good.log 2>&1 || \
	  { cat $(GRADE_HANDOFF_FAULT)/good.log; echo "$@: the folder of links fails the check itself"; exit 1; }
	@for fault in missing swapped extra; do \
	  if ( $(call grade_handoff_check,$(GRADE_HANDOFF_FAULT)/$$fault,$(GRADE_TOP_HANDOFF_FILES)) ) \
	    > $(GRADE_HANDOFF_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@line=$$(grep -m 1 '^FAIL handoff .*/missing/pls_top_TT.lib: missing' $(GRADE_HANDOFF_FAULT)/missing.log) || \
	  { cat $(GRADE_HANDOFF_FAULT)/missing.log; echo "$@: the missing view failed, but not on its file"; exit 1; }; \
	echo "$@: the missing view fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL handoff .*/swapped/pls_top_FF.lib: not ' $(GRADE_HANDOFF_FAULT)/swapped.log) || \
	  { cat $(GRADE_HANDOFF_FAULT)/swapped.log; echo "$@: the swapped view failed, but not on its file"; exit 1; }; \
	echo "$@: the view in place of another fails, as it must: $$line"
	@line=$$(grep -m 1 '^FAIL handoff .*/extra/pls_top.sdc: no view' $(GRADE_HANDOFF_FAULT)/extra.log) || \
	  { cat $(GRADE_HANDOFF_FAULT)/extra.log; echo "$@: the extra file failed, but not on its name"; exit 1; }; \
	echo "$@: the file of no view fails, as it must: $$line"
