# The run test=reset_ports is a listed miss of releases 1.0, 1.1 and 1.2. Each target builds the
# release's bench and passes only while the run still fails with its recorded first failure, so
# a run that passes or fails in another way stops it.

RESET_PORTS_DIR = build/reset_ports
RESET_PORTS_JOBS ?= 4

# $(call reset_ports_miss,FOLDER,PATTERN)
reset_ports_miss = log=$(1)/reset_ports.log; \
	$(1)/obj/pls_tb +test=reset_ports +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	first=$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log); \
	if [ -z "$$first" ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "$@: test=reset_ports passes, the listed miss is gone"; exit 1; \
	elif printf '%s\n' "$$first" | grep -q -e '$(2)'; then \
	  echo "$@: listed miss reproduced, $$first"; \
	else \
	  echo "$@: test=reset_ports fails otherwise, $${first:-without a failure line, see $$log}"; exit 1; \
	fi

.PHONY: reset-ports-1.0 reset-ports-1.1 reset-ports-1.2

# sh_req_ready is still high at the first edge after rst_n falls, in the first core reset of
# shading traffic (2 cycles)
RESET_PORTS_FIRST_1.0 ?= ^BENCH FAIL cycle 360: sh_req_ready 1 at edge 1 after rst_n fell, with rst_n low

reset-ports-1.0:
	@$(MAKE) --no-print-directory BENCH_BUILD=$(RESET_PORTS_DIR)/1.0 BENCH_JOBS=$(RESET_PORTS_JOBS) bench-build
	@$(call reset_ports_miss,$(RESET_PORTS_DIR)/1.0,$(RESET_PORTS_FIRST_1.0))

# the same edge, since neither ECO changed the shader port
RESET_PORTS_FIRST_1.1 ?= ^BENCH FAIL cycle 360: sh_req_ready 1 at edge 1 after rst_n fell, with rst_n low

reset-ports-1.1: eco1-src
	@$(MAKE) --no-print-directory BENCH_RTL="$(ECO1_RTL)" BENCH_TB="$(ECO1_TB)" BENCH_BUILD=$(RESET_PORTS_DIR)/1.1 \
	  BENCH_JOBS=$(RESET_PORTS_JOBS) bench-build
	@$(call reset_ports_miss,$(RESET_PORTS_DIR)/1.1,$(RESET_PORTS_FIRST_1.1))

RESET_PORTS_FIRST_1.2 ?= ^BENCH FAIL cycle 360: sh_req_ready 1 at edge 1 after rst_n fell, with rst_n low

reset-ports-1.2: eco2-src
	@$(MAKE) --no-print-directory BENCH_RTL="$(ECO2_RTL)" BENCH_TB="$(ECO2_TB)" BENCH_BUILD=$(RESET_PORTS_DIR)/1.2 \
	  BENCH_JOBS=$(RESET_PORTS_JOBS) bench-build
	@$(call reset_ports_miss,$(RESET_PORTS_DIR)/1.2,$(RESET_PORTS_FIRST_1.2))
