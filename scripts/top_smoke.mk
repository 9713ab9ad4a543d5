# smoke bench of the top on Verilator; TOP_SMOKE_RTL points the bench at another copy of rtl/

TOP_SMOKE_DIR ?= build/top/smoke
TOP_SMOKE_RTL ?= rtl
TOP_SMOKE_SEED ?= 1
TOP_SMOKE_TB ?= tb/pls_top_smoke_tb.sv

TOP_SMOKE_SOURCES = $(TOP_SMOKE_RTL)/pls_pkg.sv \
  $(filter-out $(TOP_SMOKE_RTL)/pls_pkg.sv,$(sort $(wildcard $(TOP_SMOKE_RTL)/*.sv))) \
  $(sort $(wildcard macros/*.v)) \
  $(TOP_SMOKE_TB)

.PHONY: top-smoke
top-smoke:
	mkdir -p $(TOP_SMOKE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pls_top_smoke_tb \
	  -Mdir $(TOP_SMOKE_DIR)/obj -o pls_top_smoke_tb $(TOP_SMOKE_SOURCES) \
	  > $(TOP_SMOKE_DIR)/build.log 2>&1 || (tail -40 $(TOP_SMOKE_DIR)/build.log; exit 1)
	$(TOP_SMOKE_DIR)/obj/pls_top_smoke_tb +verilator+seed+$(TOP_SMOKE_SEED) | tee $(TOP_SMOKE_DIR)/run.log
	grep -q '^[0-9]* passed, 0 failed$$' $(TOP_SMOKE_DIR)/run.log
