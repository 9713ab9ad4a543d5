# the top's hold buffers, each chain traced to the path that it serves, at SS and FF

HOLD_RESULTS ?= $(TOP_PLACE_DIR)
HOLD_DIR = $(HOLD_RESULTS)/reports
HOLD_FAULT_DIR ?= build/pls_top/hold_fault
HOLD_CORNERS = SS FF

# the top's settings, with the layout read from HOLD_RESULTS and the constraints from HOLD_SDC
HOLD_SDC ?= $(TOP_SDC)
HOLD_ENV = $(patsubst SDC=%,SDC=$(HOLD_SDC),$(patsubst RESULTS=%,RESULTS=$(HOLD_RESULTS),$(TOP_ENV)))

.PHONY: hold-buffers hold-buffers-fault

$(HOLD_DIR)/hold_buffers_%.tsv: $(HOLD_RESULTS)/final.odb scripts/hold_buffers.tcl
	$(call layout_stage,CORNER=$* $(HOLD_ENV),scripts/hold_buffers.tcl,$(HOLD_RESULTS)/logs/hold_buffers_$*.log)

$(HOLD_DIR)/hold_summary.rst: $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/hold_buffers_$(corner).tsv) scripts/hold_summary.py
	python3 scripts/hold_summary.py $(foreach corner,$(HOLD_CORNERS),$(corner)=$(HOLD_DIR)/hold_buffers_$(corner).tsv) > $@

hold-buffers: $(HOLD_DIR)/hold_summary.rst
	@head -1 $<

# a table cut short, or with a line that is not a number, must fail
hold-buffers-fault: $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/hold_buffers_$(corner).tsv)
	mkdir -p $(HOLD_FAULT_DIR)
	head -n -1 $(HOLD_DIR)/hold_buffers_FF.tsv > $(HOLD_FAULT_DIR)/cut.tsv
	sed '2 s/\t[0-9.-]*\t/\tnone-number\t/2' $(HOLD_DIR)/hold_buffers_FF.tsv > $(HOLD_FAULT_DIR)/unread.tsv
	@for fault in cut unread; do \
	  if python3 scripts/hold_summary.py SS=$(HOLD_DIR)/hold_buffers_SS.tsv FF=$(HOLD_FAULT_DIR)/$$fault.tsv \
	    > $(HOLD_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "hold-buffers-fault: the $$fault table passed"; exit 1; \
	  fi; \
	  echo "hold-buffers-fault: the $$fault table fails, as it must: $$(tail -1 $(HOLD_FAULT_DIR)/$$fault.log)"; \
	done
