# shift through every chain of the routed partition in the four-state simulator, and once
# through a copy with one scan connection cut, which must fail
SCAN_BUILD = build/pls_part/scan
SCAN_NETLIST = $(PART_PLACE_DIR)/final.v
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TB = tb/pls_part_scan_tb.sv macros/fakeram_256x64.v
SCAN_SIM_SEED ?= 1

.PHONY: scan-sim-part

# the kit models the RVT cells only; the other flavours get renamed copies
$(SCAN_BUILD)/cells.v: $(wildcard $(SCAN_CELLS)/*.v)
	@mkdir -p $(@D)
	@cat $(SCAN_CELLS)/*.v > $@
	@for vt in L SL; do cat $(SCAN_CELLS)/*.v | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" | \
	  awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' >> $@; done

# chain lengths as the stitch reported them; they must add up to the netlist's scan flops
scan_lengths = $$(grep -o 'chain [0-9]*: [0-9]* flops' $(PART_PLACE_DIR)/logs/cts.log | \
	  awk '{sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}')

scan_run = $(SIM4) $(SCAN_TB) $(SCAN_BUILD)/cells.v $(1) --top pls_part_scan_tb -nospecify \
	  --seed $(SCAN_SIM_SEED) +seed=$(SCAN_SIM_SEED) $(scan_lengths) > $(2) 2>&1

scan-sim-part: $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v $(SCAN_TB)
	@flops=$$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(SCAN_NETLIST)); \
	total=$$(grep -o 'chain [0-9]*: [0-9]* flops' $(PART_PLACE_DIR)/logs/cts.log | awk '{s += $$3} END {print s}'); \
	if [ "$$flops" != "$$total" ]; then echo "scan-sim-part: $$total flops in the chains, $$flops in the netlist"; exit 1; fi
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/run.log); code=$$?; tail -n 3 $(SCAN_BUILD)/run.log; \
	[ $$code -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/run.log
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_NETLIST) > $(SCAN_BUILD)/cut.v
	@if $(call scan_run,$(SCAN_BUILD)/cut.v,$(SCAN_BUILD)/cut.log) && grep -q '^SCAN PASS' $(SCAN_BUILD)/cut.log; then \
	  echo "scan-sim-part: a chain with a cut passed"; exit 1; \
	else \
	  echo "scan-sim-part: the chain with a cut fails, as it must: $$(grep -m1 -o 'chain [0-9]*, shift.*' $(SCAN_BUILD)/cut.log)"; \
	fi
