# the top's hold buffers, each chain traced to the path that it serves, at SS and FF

HOLD_DIR = $(TOP_PLACE_DIR)/reports
HOLD_CORNERS = SS FF

.PHONY: hold-buffers hold-buffers-fault

$(HOLD_DIR)/hold_buffers_%.tsv: $(TOP_PLACE_DIR)/final.odb scripts/hold_buffers.tcl
	$(call layout_stage,CORNER=$* $(TOP_ENV),scripts/hold_buffers.tcl,$(TOP_PLACE_DIR)/logs/hold_buffers_$*.log)

$(HOLD_DIR)/hold_summary.rst: $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/hold_buffers_$(corner).tsv) scripts/hold_summary.py
	python3 scripts/hold_summary.py $(foreach corner,$(HOLD_CORNERS),$(corner)=$(HOLD_DIR)/hold_buffers_$(corner).tsv) > $@

hold-buffers: $(HOLD_DIR)/hold_summary.rst
	@head -1 $<

# a table cut short, or with a line that is not a number, must fail
hold-buffers-fault: $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/hold_buffers_$(corner).tsv)
	mkdir -p build/pls_top/hold_fault
	head -n -1 $(HOLD_DIR)/hold_buffers_FF.tsv > build/pls_top/hold_fault/cut.tsv
	sed '2 s/\t[0-9.-]*\t/\tnone-number\t/2' $(HOLD_DIR)/hold_buffers_FF.tsv > build/pls_top/hold_fault/unread.tsv
	@for fault in cut unread; do \
	  if python3 scripts/hold_summary.py SS=$(HOLD_DIR)/hold_buffers_SS.tsv FF=build/pls_top/hold_fault/$$fault.tsv \
	    > build/pls_top/hold_fault/$$fault.log 2>&1; then \
	    echo "hold-buffers-fault: the $$fault table passed"; exit 1; \
	  fi; \
	  echo "hold-buffers-fault: the $$fault table fails, as it must: $$(tail -1 build/pls_top/hold_fault/$$fault.log)"; \
	done
