# shift through every chain of the routed top, the partitions' chains included, in the
# four-state simulator, and once through a copy with one of the top's scan connections cut,
# which must fail
TOP_SCAN_BUILD ?= build/pls_top/scan
TOP_SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_SCAN_NETLIST ?= $(TOP_PLACE_DIR)/final.v
TOP_SCAN_CHAINS ?= $(TOP_PLACE_DIR)/logs/cts.log
TOP_SCAN_PARTITION = $(PART_PLACE_DIR)/final.v
TOP_SCAN_TB = tb/pls_top_scan_tb.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v
TOP_SCAN_SEED ?= 1

.PHONY: scan-sim-top

# the kit models the RVT cells only; the other flavours get renamed copies
$(TOP_SCAN_BUILD)/cells.v: $(wildcard $(TOP_SCAN_CELLS)/*.v)
	@mkdir -p $(@D)
	@cat $(TOP_SCAN_CELLS)/*.v > $@
	@for vt in L SL; do cat $(TOP_SCAN_CELLS)/*.v | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" | \
	  awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' >> $@; done

# chain lengths as the stitches reported them: the top's own by index, each partition's
# chain k on scan_in[2p+k]
top_scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(TOP_SCAN_CHAINS) | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}') \
	$$(grep -o 'chain [0-9]*: [0-9]* flops' $(PART_PLACE_DIR)/logs/cts.log | \
	  awk '{sub(":", "", $$2); for (p = 0; p < 4; p++) printf "+length%d=%s ", 2 * p + $$2, $$3}')

top_scan_run = $(SIM4) $(TOP_SCAN_TB) $(TOP_SCAN_BUILD)/cells.v $(TOP_SCAN_PARTITION) $(1) --top pls_top_scan_tb \
	  -nospecify --seed $(TOP_SCAN_SEED) +seed=$(TOP_SCAN_SEED) $(top_scan_lengths) > $(2) 2>&1

scan-sim-top: $(TOP_SCAN_NETLIST) $(TOP_SCAN_PARTITION) $(TOP_SCAN_BUILD)/cells.v $(TOP_SCAN_TB)
	@flops=$$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(TOP_SCAN_NETLIST)); \
	total=$$(grep -o 'chain [0-9]*: [0-9]* flops' $(TOP_SCAN_CHAINS) | awk '{s += $$3} END {print s}'); \
	if [ "$$flops" != "$$total" ]; then echo "scan-sim-top: $$total flops in the chains, $$flops in the netlist"; exit 1; fi
	@$(call top_scan_run,$(TOP_SCAN_NETLIST),$(TOP_SCAN_BUILD)/run.log); code=$$?; tail -n 3 $(TOP_SCAN_BUILD)/run.log; \
	[ $$code -eq 0 ] && grep -q '^SCAN PASS' $(TOP_SCAN_BUILD)/run.log
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(TOP_SCAN_NETLIST) > $(TOP_SCAN_BUILD)/cut.v
	@if $(call top_scan_run,$(TOP_SCAN_BUILD)/cut.v,$(TOP_SCAN_BUILD)/cut.log) && grep -q '^SCAN PASS' $(TOP_SCAN_BUILD)/cut.log; then \
	  echo "scan-sim-top: a chain with a cut passed"; exit 1; \
	else \
	  echo "scan-sim-top: the chain with a cut fails, as it must: $$(grep -m1 -o 'chain [0-9]*, shift.*' $(TOP_SCAN_BUILD)/cut.log)"; \
	fi
