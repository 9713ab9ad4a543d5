# flat timing across both levels on extracted wires: every mode at SS and FF, failing on
# a negative slack, an unannotated net or an unconstrained endpoint
FLAT_DIR = build/flat_timing
FLAT_CORNERS = SS FF

.PHONY: flat-timing flat-timing-fault flat-timing-balance-fault

$(FLAT_DIR)/pls_part.spef: build/pnr/pls_part/final.odb scripts/extract_spef.tcl
	mkdir -p $(FLAT_DIR)
	LEVEL=part RESULTS=build/pnr/pls_part DB=$< SPEF=$@ $(call run_layout,scripts/extract_spef.tcl,$(FLAT_DIR)/extract_part.log)

# $(call flat_timing,PART_SPEF,FOLDER,CORNERS)
flat_timing = status=0; for corner in $(3); do \
	  CORNER=$$corner PART_SPEF=$(1) FLAT_REPORT=$(2)/flat_$$corner.rpt \
	    $(call run_layout,scripts/flat_timing.tcl,$(2)/flat_$$corner.log) || status=1; \
	  grep -h "setup WNS\|^clock\|^FAIL" $(2)/flat_$$corner.rpt; \
	done; exit $$status

flat-timing: $(FLAT_DIR)/pls_part.spef build/pnr/pls_top/final.odb scripts/flat_timing.tcl
	@$(call flat_timing,$(FLAT_DIR)/pls_part.spef,$(FLAT_DIR),$(FLAT_CORNERS))

# a partition SPEF cut after its first 200 nets must fail
flat-timing-fault: $(FLAT_DIR)/pls_part.spef build/pnr/pls_top/final.odb scripts/flat_timing.tcl
	mkdir -p $(FLAT_DIR)/fault
	awk '/^\*D_NET/ {nets++} nets <= 200' $(FLAT_DIR)/pls_part.spef > $(FLAT_DIR)/fault/pls_part.spef
	@if ( $(call flat_timing,$(FLAT_DIR)/fault/pls_part.spef,$(FLAT_DIR)/fault,SS) ); then \
	  echo "flat-timing-fault: a partition with 200 nets of parasitics passed"; exit 1; \
	else \
	  echo "flat-timing-fault: the cut parasitics fail, as they must"; \
	fi

# a balance limit of 0 ps must fail the partitions, and fail the run
flat-timing-balance-fault: $(FLAT_DIR)/pls_part.spef build/pnr/pls_top/final.odb scripts/flat_timing.tcl \
  scripts/clock_balance.tcl
	mkdir -p $(FLAT_DIR)/balance_fault
	@if ( export BALANCE_LIMIT=0; $(call flat_timing,$(FLAT_DIR)/pls_part.spef,$(FLAT_DIR)/balance_fault,SS) ); then \
	  echo "flat-timing-balance-fault: a limit of 0 ps passed"; exit 1; \
	elif ! grep -q "^FAIL balance u_part" $(FLAT_DIR)/balance_fault/balance_SS.rpt; then \
	  echo "flat-timing-balance-fault: the run failed, but not on the balance limit"; exit 1; \
	else \
	  echo "flat-timing-balance-fault: a limit of 0 ps fails, as it must"; \
	fi
