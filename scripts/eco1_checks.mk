# the project's own checks and the hand-off views of an ECO top, run on its routed results;
# ECO 2 runs them with ECO1_RESULTS, ECO1_RUN and ECO1_SDC_DIR set to its own (eco2_checks.mk)

# The checks read ECO1_RESULTS, the ECO stage's own folder unless set. Another folder is given
# here and not as ECO1_DIR, because the stage's rules follow ECO1_DIR and would write there.
ECO1_RESULTS ?= $(or $(ECO1_DIR),build/pnr/pls_top_eco1)
ECO1_NAME = $(patsubst pls_top_%,%,$(notdir $(ECO1_RESULTS)))
ECO1_FLAT_DIR ?= build/flat_timing_$(ECO1_NAME)
ECO1_HANDOFF_DIR ?= build/handoff/pls_top_$(ECO1_NAME)
ECO1_WORK ?= build/pls_top/$(ECO1_NAME)
ECO1_PART_SPEF ?= build/flat_timing/pls_part.spef
ECO1_REF_LEF ?= $(TOP_PLACE_DIR)/abstract/pls_top.lef
ECO1_RUN ?= eco-1
ECO1_SDC_DIR ?= constraints
ECO1_SDC = $(ECO1_SDC_DIR)/pls_top_func.sdc
ECO1_CHAINS = $(ECO1_RESULTS)/reports/scan_chains.txt
ECO1_PIN_ORDER = $(ECO1_RESULTS)/reports/shader_pin_order.txt
ECO1_VIEWS = $(ECO1_RESULTS)/abstract
ECO1_CHECKS = eco1-flat-timing eco1-flat-timing-fault eco1-hold-buffers eco1-hold-buffers-fault eco1-scan-sim \
  eco1-scan-sim-fault eco1-check-pin-order eco1-check-pin-order-fault eco1-handoff eco1-handoff-fault

.PHONY: eco1-checks $(ECO1_CHECKS)

# The ECO's database is a prerequisite, so that the stage's own rule brings it up to date first,
# as the release's checks do with the release flow. The release's results that the checks
# compare with (partition netlist and parasitics, partition views, the top's LEF) are read as
# files and never rebuilt from here; a missing one fails the target.
# $(call eco1_inputs,FILES)
eco1_inputs = for file in $(1); do [ -s $$file ] || { echo "$@: $$file is missing or empty"; exit 1; }; done

# every check in turn, since each layout session takes 8 threads
.NOTPARALLEL: eco1-checks
eco1-checks: $(ECO1_CHECKS)
	@echo "eco1-checks: every check passed and every fault case failed on $(ECO1_RESULTS)"

# flat timing
ECO1_FLAT_INPUTS = $(ECO1_RESULTS)/final.v $(ECO1_RESULTS)/final.spef $(PART_PLACE_DIR)/final.v $(ECO1_PART_SPEF)

# $(call eco1_flat_timing,TOP_SPEF,FOLDER,CORNERS)
eco1_flat_timing = mkdir -p $(2) && export TOP_NETLIST=$(ECO1_RESULTS)/final.v TOP_SPEF=$(1) \
	  PART_NETLIST=$(PART_PLACE_DIR)/final.v SDC=$(ECO1_SDC); $(call flat_timing,$(ECO1_PART_SPEF),$(2),$(3))

eco1-flat-timing: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_FLAT_INPUTS))
	@$(call eco1_flat_timing,$(ECO1_RESULTS)/final.spef,$(ECO1_FLAT_DIR),$(FLAT_CORNERS))

# the top's parasitics cut after their first 200 nets must fail on the bare nets, and a balance
# limit of 0 ps on the partitions
eco1-flat-timing-fault: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_FLAT_INPUTS))
	mkdir -p $(ECO1_FLAT_DIR)/fault
	awk '/^\*D_NET/ {nets++} nets <= 200' $(ECO1_RESULTS)/final.spef > $(ECO1_FLAT_DIR)/fault/pls_top.spef
	@if ( $(call eco1_flat_timing,$(ECO1_FLAT_DIR)/fault/pls_top.spef,$(ECO1_FLAT_DIR)/fault,SS) ); then \
	  echo "$@: a top with 200 nets of parasitics passed"; exit 1; \
	elif ! grep -q '^FAIL unannotated' $(ECO1_FLAT_DIR)/fault/flat_SS.rpt; then \
	  echo "$@: the cut parasitics failed, but not on the nets without parasitics"; exit 1; \
	else \
	  echo "$@: the cut parasitics fail, as they must: $$(head -1 $(ECO1_FLAT_DIR)/fault/flat_SS.rpt)"; \
	fi
	@if ( export BALANCE_LIMIT=0; $(call eco1_flat_timing,$(ECO1_RESULTS)/final.spef,$(ECO1_FLAT_DIR)/balance_fault,SS) ); then \
	  echo "$@: a balance limit of 0 ps passed"; exit 1; \
	elif ! grep -q '^FAIL balance u_part' $(ECO1_FLAT_DIR)/balance_fault/balance_SS.rpt; then \
	  echo "$@: the run failed, but not on the balance limit"; exit 1; \
	else \
	  echo "$@: a limit of 0 ps fails, as it must: $$(grep -m 1 '^FAIL balance' $(ECO1_FLAT_DIR)/balance_fault/balance_SS.rpt)"; \
	fi

# hold-buffer trace
eco1-hold-buffers: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_RESULTS)/final.spef)
	@$(MAKE) --no-print-directory hold-buffers HOLD_RESULTS=$(ECO1_RESULTS) HOLD_SDC=$(ECO1_SDC)

eco1-hold-buffers-fault: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_RESULTS)/final.spef)
	@$(MAKE) --no-print-directory hold-buffers-fault HOLD_RESULTS=$(ECO1_RESULTS) HOLD_SDC=$(ECO1_SDC) \
	  HOLD_FAULT_DIR=$(ECO1_WORK)/hold_fault

# scan shift, with the top's chain lengths from the ECO's chain report and the partitions'
# from the release partition
ECO1_SCAN_INPUTS = $(ECO1_RESULTS)/final.v $(ECO1_CHAINS) $(PART_PLACE_DIR)/final.v $(PART_PLACE_DIR)/logs/cts.log

# $(call eco1_chains_check,REPORT): one line "chain N: M flops" for each of the top's chains 8 to 11
eco1_chains_check = awk '!/^chain (8|9|10|11): [1-9][0-9]* flops$$/ {print FILENAME ": unparsed line " FNR ": " $$0; bad = 1} \
	  {count[$$2]++} END {for (chain = 8; chain <= 11; chain++) if (count[chain ":"] != 1) \
	  {print FILENAME ": chain " chain " is listed " count[chain ":"] + 0 " times"; bad = 1}; exit bad}' $(1)

eco1-scan-sim: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_SCAN_INPUTS))
	@$(call eco1_chains_check,$(ECO1_CHAINS))
	@$(MAKE) --no-print-directory scan-sim-top TOP_SCAN_NETLIST=$(ECO1_RESULTS)/final.v TOP_SCAN_CHAINS=$(ECO1_CHAINS) \
	  TOP_SCAN_BUILD=$(ECO1_WORK)/scan

# A report with a line that does not read must fail, and one with chain 10 a flop short must
# fail the count against the netlist. The second runs make through a variable, so that make -n
# prints the case and does not run it.
eco1_make = $(MAKE) --no-print-directory

eco1-scan-sim-fault: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_SCAN_INPUTS))
	rm -rf $(ECO1_WORK)/scan_fault
	mkdir -p $(ECO1_WORK)/scan_fault
	sed '$$ s/ flops$$/ flop/' $(ECO1_CHAINS) > $(ECO1_WORK)/scan_fault/unread.txt
	awk '$$2 == "10:" {$$3 = $$3 - 1} {print}' $(ECO1_CHAINS) > $(ECO1_WORK)/scan_fault/short.txt
	@if ( $(call eco1_chains_check,$(ECO1_WORK)/scan_fault/unread.txt) ) > $(ECO1_WORK)/scan_fault/unread.log 2>&1; then \
	  echo "$@: a chain report with an unread line passed"; exit 1; \
	fi; \
	echo "$@: the unread line fails, as it must: $$(head -1 $(ECO1_WORK)/scan_fault/unread.log)"
	@if $(eco1_make) scan-sim-top TOP_SCAN_NETLIST=$(ECO1_RESULTS)/final.v \
	  TOP_SCAN_CHAINS=$(ECO1_WORK)/scan_fault/short.txt TOP_SCAN_BUILD=$(ECO1_WORK)/scan_fault \
	  > $(ECO1_WORK)/scan_fault/short.log 2>&1; then \
	  echo "$@: a chain report a flop short passed"; exit 1; \
	elif ! grep -q 'flops in the chains' $(ECO1_WORK)/scan_fault/short.log; then \
	  echo "$@: the short report failed, but not on the count: $$(tail -1 $(ECO1_WORK)/scan_fault/short.log)"; exit 1; \
	else \
	  echo "$@: the short report fails, as it must: $$(grep -m 1 'flops in the chains' $(ECO1_WORK)/scan_fault/short.log)"; \
	fi

# shader pin order of the routed DEF against the committed release order
# $(call eco1_pin_order_check,DEF,FILE)
eco1_pin_order_check = python3 scripts/shader_pin_order.py $(1) -o $(2) && diff -u $(PIN_ORDER) $(2)

eco1-check-pin-order: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_RESULTS)/final.def)
	@mkdir -p $(ECO1_RESULTS)/reports
	@( $(call eco1_pin_order_check,$(ECO1_RESULTS)/final.def,$(ECO1_PIN_ORDER)) ) > $(ECO1_PIN_ORDER).diff 2>&1 || \
	  { head -20 $(ECO1_PIN_ORDER).diff; echo "$@: $(PIN_ORDER) is not the order of $(ECO1_RESULTS)/final.def"; exit 1; }
	@echo "$@: $(PIN_ORDER) equals the order of $(ECO1_RESULTS)/final.def"

# a pin moved to the other layer must fail the comparison, and a pin statement that cannot be
# read must fail the script
ECO1_PIN_FAULT = $(ECO1_WORK)/pin_order_fault

eco1-check-pin-order-fault: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_RESULTS)/final.def)
	rm -rf $(ECO1_PIN_FAULT)
	mkdir -p $(ECO1_PIN_FAULT)/layer $(ECO1_PIN_FAULT)/unread
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ LAYER M4/+ LAYER M6/' $(ECO1_RESULTS)/final.def > $(ECO1_PIN_FAULT)/layer/final.def
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ PORT/+ PORT + ROTATED/' $(ECO1_RESULTS)/final.def > $(ECO1_PIN_FAULT)/unread/final.def
	@for fault in layer unread; do \
	  if ( $(call eco1_pin_order_check,$(ECO1_PIN_FAULT)/$$fault/final.def,$(ECO1_PIN_FAULT)/$$fault/order.txt) ) \
	    > $(ECO1_PIN_FAULT)/$$fault/check.log 2>&1; then \
	    echo "$@: the check passed the $$fault fault"; exit 1; \
	  fi; \
	done
	@grep -q '^+ .*sh_req_data\[0\] .* M6 ' $(ECO1_PIN_FAULT)/layer/check.log || \
	  { echo "$@: the layer fault failed, but not on the moved pin"; exit 1; }
	@grep -q '^shader_pin_order: unparsed' $(ECO1_PIN_FAULT)/unread/check.log || \
	  { echo "$@: the unread fault failed, but not on the unread statement"; exit 1; }
	@echo "$@: the layer fault fails, as it must: $$(grep -m 1 '^+ ' $(ECO1_PIN_FAULT)/layer/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(ECO1_PIN_FAULT)/unread/check.log)"

# hand-off: the ECO top's views come from the release's abstract stage on the ECO database, and
# its LEF must be the release's. The comment lines at the head of each LEF name the run, the
# database and the tool, so they are shown and left out; the rest must match line for line.
ECO1_VIEW_INPUTS = $(ECO1_RESULTS)/final.odb $(PART_VIEWS)/pls_part.lef $(PART_VIEWS)/pls_part_SS.lib \
  $(PART_VIEWS)/pls_part_TT.lib $(PART_VIEWS)/pls_part_FF.lib $(ECO1_REF_LEF)
eco1_abstract = $(MAKE) --no-print-directory abstract-top TOP_VIEW_RESULTS=$(ECO1_RESULTS) TOP_VIEW_SDC=$(ECO1_SDC) \
  RUN=$(ECO1_RUN)

# $(call eco1_lef_check,REFERENCE,LEF)
eco1_lef_head = awk '!/^\#/ {exit} {print}' $(1)
eco1_lef_body = awk 'body || !/^\#/ {body = 1; print}' $(1)
eco1_lef_check = for lef in $(1) $(2); do \
	    grep -q '^MACRO pls_top$$' $$lef || { echo "$$lef: no MACRO pls_top"; exit 1; }; \
	  done; \
	  diff <($(call eco1_lef_head,$(1))) <($(call eco1_lef_head,$(2))) | grep '^[<>]'; \
	  diff -u <($(call eco1_lef_body,$(1))) <($(call eco1_lef_body,$(2)))

eco1-handoff: $(ECO1_RESULTS)/final.gds eco1-check-pin-order
	@$(call eco1_inputs,$(ECO1_VIEW_INPUTS) $(ECO1_RESULTS)/final.gds $(ECO1_RESULTS)/final.v $(ECO1_RESULTS)/final.spef)
	@$(eco1_abstract)
	@mkdir -p $(ECO1_WORK)
	@( $(call eco1_lef_check,$(ECO1_REF_LEF),$(ECO1_VIEWS)/pls_top.lef) ) > $(ECO1_WORK)/lef.diff 2>&1 || \
	  { head -20 $(ECO1_WORK)/lef.diff; echo "$@: $(ECO1_VIEWS)/pls_top.lef is not $(ECO1_REF_LEF)"; exit 1; }
	@echo "$@: $(ECO1_VIEWS)/pls_top.lef equals $(ECO1_REF_LEF) below the head, whose differing lines are:"
	@sed 's/^/  /' $(ECO1_WORK)/lef.diff
	rm -rf $(ECO1_HANDOFF_DIR)
	mkdir -p $(ECO1_HANDOFF_DIR)
	cp $(ECO1_RESULTS)/final.gds $(ECO1_HANDOFF_DIR)/pls_top.gds
	cp $(ECO1_RESULTS)/final.v $(ECO1_HANDOFF_DIR)/pls_top.v
	cp $(ECO1_RESULTS)/final.spef $(ECO1_HANDOFF_DIR)/pls_top.spef
	cp $(ECO1_SDC_DIR)/pls_top_func.sdc $(ECO1_SDC_DIR)/pls_top_shift.sdc $(ECO1_SDC_DIR)/pls_top_capture.sdc \
	  $(ECO1_HANDOFF_DIR)/
	cp $(ECO1_VIEWS)/pls_top.lef $(ECO1_VIEWS)/pls_top_SS.lib $(ECO1_VIEWS)/pls_top_TT.lib $(ECO1_VIEWS)/pls_top_FF.lib \
	  $(ECO1_HANDOFF_DIR)/
	cp $(ECO1_PIN_ORDER) $(ECO1_HANDOFF_DIR)/shader_pin_order.txt
	@echo "$@: views of the ECO top in $(ECO1_HANDOFF_DIR)"

# a LEF with one shader pin on another layer, and one that is only its head, must fail
ECO1_LEF_FAULT = $(ECO1_WORK)/lef_fault

eco1-handoff-fault: $(ECO1_RESULTS)/final.odb
	@$(call eco1_inputs,$(ECO1_VIEW_INPUTS))
	@$(eco1_abstract)
	rm -rf $(ECO1_LEF_FAULT)
	mkdir -p $(ECO1_LEF_FAULT)
	sed '/^  PIN sh_req_data\[0\]$$/,/^  END sh_req_data\[0\]$$/ s/LAYER M4 ;/LAYER M6 ;/' $(ECO1_VIEWS)/pls_top.lef \
	  > $(ECO1_LEF_FAULT)/layer.lef
	$(call eco1_lef_head,$(ECO1_VIEWS)/pls_top.lef) > $(ECO1_LEF_FAULT)/head.lef
	@for fault in layer head; do \
	  if ( $(call eco1_lef_check,$(ECO1_REF_LEF),$(ECO1_LEF_FAULT)/$$fault.lef) ) > $(ECO1_LEF_FAULT)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@grep -q '^+ *LAYER M6 ;' $(ECO1_LEF_FAULT)/layer.log || { echo "$@: the layer fault failed, but not on the pin"; exit 1; }
	@grep -q 'no MACRO pls_top' $(ECO1_LEF_FAULT)/head.log || { echo "$@: the head fault failed, but not on the body"; exit 1; }
	@echo "$@: the layer fault fails, as it must: $$(grep -m 1 '^+ ' $(ECO1_LEF_FAULT)/layer.log)"
	@echo "$@: the head fault fails, as it must: $$(grep -m 1 'no MACRO' $(ECO1_LEF_FAULT)/head.log)"
