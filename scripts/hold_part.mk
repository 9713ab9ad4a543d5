# the partition's hold buffers, each chain traced to the path that it serves, at SS and FF

HOLD_PART_RESULTS ?= build/pnr/pls_part_eco4
HOLD_PART_OUT ?= $(HOLD_PART_RESULTS)/reports
HOLD_PART_FAULT_DIR ?= build/hold_part_fault
HOLD_PART_CORNERS = SS FF
HOLD_PART_SDCS = $(foreach mode,func shift capture,$(subst _func,_$(mode),$(PART_SDC)))
HOLD_PART_ENV = $(patsubst RESULTS=%,RESULTS=$(HOLD_PART_RESULTS),$(PART_ENV))
HOLD_PART_TABLES = $(foreach corner,$(HOLD_PART_CORNERS),$(HOLD_PART_OUT)/hold_buffers_$(corner).tsv)

.PHONY: hold-buffers-part hold-buffers-part-fault

# The layout is hashed as a file and is never a prerequisite, so that no layout stage is
# redone from here.
$(HOLD_PART_OUT)/hold_inputs.sha: FORCE
	@scripts/stamp.sh $@ -s "$(PNR_VERSION)" -s '$(HOLD_PART_ENV)' $(HOLD_PART_RESULTS)/final.odb \
	  $(HOLD_PART_RESULTS)/final.spef flow/common.tcl flow/settings_part.tcl $(HOLD_PART_SDCS) \
	  scripts/hold_buffers_part.tcl

$(HOLD_PART_OUT)/hold_buffers_%.tsv: $(HOLD_PART_OUT)/hold_inputs.sha
	$(call layout_stage,CORNER=$* HOLD_TABLE=$@ $(HOLD_PART_ENV),scripts/hold_buffers_part.tcl,$(HOLD_PART_OUT)/hold_buffers_$*.log)

$(HOLD_PART_OUT)/hold_summary.rst: $(HOLD_PART_TABLES) scripts/hold_summary.py
	python3 scripts/hold_summary.py $(foreach corner,$(HOLD_PART_CORNERS),$(corner)=$(HOLD_PART_OUT)/hold_buffers_$(corner).tsv) \
	  > $@.partial && mv $@.partial $@

hold-buffers-part: $(HOLD_PART_OUT)/hold_summary.rst
	@head -1 $<

# a table cut short, or with a slack that is not a number, must fail
hold-buffers-part-fault: $(HOLD_PART_TABLES)
	rm -rf $(HOLD_PART_FAULT_DIR)
	mkdir -p $(HOLD_PART_FAULT_DIR)
	head -n -1 $(HOLD_PART_OUT)/hold_buffers_FF.tsv > $(HOLD_PART_FAULT_DIR)/cut.tsv
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$3 != "none" && !done {$$4 = "none-number"; done = 1} {print}' \
	  $(HOLD_PART_OUT)/hold_buffers_FF.tsv > $(HOLD_PART_FAULT_DIR)/unread.tsv
	@for fault in cut unread; do \
	  if cmp -s $(HOLD_PART_OUT)/hold_buffers_FF.tsv $(HOLD_PART_FAULT_DIR)/$$fault.tsv; then \
	    echo "$@: the $$fault table is the table itself"; exit 1; \
	  fi; \
	  if python3 scripts/hold_summary.py SS=$(HOLD_PART_OUT)/hold_buffers_SS.tsv FF=$(HOLD_PART_FAULT_DIR)/$$fault.tsv \
	    > $(HOLD_PART_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "$@: the $$fault table passed"; exit 1; \
	  fi; \
	done
	@grep -q 'different chains' $(HOLD_PART_FAULT_DIR)/cut.log || \
	  { echo "$@: the cut table failed, but not on its chains: $$(tail -1 $(HOLD_PART_FAULT_DIR)/cut.log)"; exit 1; }
	@grep -q 'line [0-9]*: could not convert' $(HOLD_PART_FAULT_DIR)/unread.log || \
	  { echo "$@: the unread table failed, but not on its line: $$(tail -1 $(HOLD_PART_FAULT_DIR)/unread.log)"; exit 1; }
	@echo "$@: the cut table fails, as it must: $$(tail -1 $(HOLD_PART_FAULT_DIR)/cut.log)"
	@echo "$@: the unread table fails, as it must: $$(tail -1 $(HOLD_PART_FAULT_DIR)/unread.log)"
