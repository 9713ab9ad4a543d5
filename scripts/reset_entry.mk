# The run test=reset_entry is a listed miss of releases 1.0 and 1.1. Each target builds the
# release's bench and passes only while the run still fails with its recorded first failure, so
# a run that passes or fails in another way stops it.

RESET_ENTRY_DIR = build/reset_entry
RESET_ENTRY_JOBS ?= 4

# $(call reset_entry_miss,FOLDER,PATTERN)
reset_entry_miss = log=$(1)/reset_entry.log; \
	$(1)/obj/pls_tb +test=reset_entry +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	first=$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log); \
	if [ -z "$$first" ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "$@: test=reset_entry passes, the listed miss is gone"; exit 1; \
	elif printf '%s\n' "$$first" | grep -q -e '$(2)'; then \
	  echo "$@: listed miss reproduced, $$first"; \
	else \
	  echo "$@: test=reset_entry fails otherwise, $${first:-without a failure line, see $$log}"; exit 1; \
	fi

.PHONY: reset-entry-1.0 reset-entry-1.1

# STATUS reads neither busy nor done at edge 3592, in the first pass across the end of the store
RESET_ENTRY_FIRST_1.0 ?= ^BENCH FAIL cycle 3594: STATUS 0x00000000 taken at edge 3592, neither busy nor done

reset-entry-1.0:
	@$(MAKE) --no-print-directory BENCH_BUILD=$(RESET_ENTRY_DIR)/1.0 BENCH_JOBS=$(RESET_ENTRY_JOBS) bench-build
	@$(call reset_entry_miss,$(RESET_ENTRY_DIR)/1.0,$(RESET_ENTRY_FIRST_1.0))

# the same read, since ECO 1 left the reset entry and STATUS as they were
RESET_ENTRY_FIRST_1.1 ?= ^BENCH FAIL cycle 3594: STATUS 0x00000000 taken at edge 3592, neither busy nor done

reset-entry-1.1: eco1-src
	@$(MAKE) --no-print-directory BENCH_RTL="$(ECO1_RTL)" BENCH_TB="$(ECO1_TB)" BENCH_BUILD=$(RESET_ENTRY_DIR)/1.1 \
	  BENCH_JOBS=$(RESET_ENTRY_JOBS) bench-build
	@$(call reset_entry_miss,$(RESET_ENTRY_DIR)/1.1,$(RESET_ENTRY_FIRST_1.1))
