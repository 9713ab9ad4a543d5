# figures of the ECO 5 record: each lever's share of the saving from the sign-off power runs of
# 1.4 and 1.5, and the slack and the endpoints near the margins of both levels before and after
ECO5_RECORDS ?= build/eco5_work/records
ECO5_SIGNOFF ?= build/signoff

.PHONY: eco5-power-levers eco5-power-levers-fault eco5-margins

# $(call eco5_levers,BEFORE RUN,AFTER RUN,STAGE FOLDER,OUT)
eco5_levers = python3 scripts/power_levers.py $(ECO5_SIGNOFF)/$(1)/power/instances.tsv \
	  $(ECO5_SIGNOFF)/$(2)/power/instances.tsv $(3)/reports/power_changes.tsv > $(4)

eco5-power-levers:
	@mkdir -p $(ECO5_RECORDS)
	@$(call eco5_levers,pls_part_eco4,pls_part_eco5,$(ECO5_PART_DIR),$(ECO5_RECORDS)/levers_part.rst)
	@$(call eco5_levers,pls_top_eco4,pls_top_eco5,$(ECO5_DIR),$(ECO5_RECORDS)/levers_top.rst)
	@head -1 $(ECO5_RECORDS)/levers_part.rst $(ECO5_RECORDS)/levers_top.rst

# a power table cut short, and a change list that misses a resized cell, must fail
eco5-power-levers-fault:
	@mkdir -p $(ECO5_RECORDS)/fault
	@head -n -50 $(ECO5_SIGNOFF)/pls_part_eco5/power/instances.tsv > $(ECO5_RECORDS)/fault/cut.tsv
	@grep -v -P '\tsize\t' $(ECO5_PART_DIR)/reports/power_changes.tsv > $(ECO5_RECORDS)/fault/changes.tsv
	@if python3 scripts/power_levers.py $(ECO5_SIGNOFF)/pls_part_eco4/power/instances.tsv $(ECO5_RECORDS)/fault/cut.tsv \
	  $(ECO5_PART_DIR)/reports/power_changes.tsv > $(ECO5_RECORDS)/fault/cut.log 2>&1; then \
	  echo "$@: the cut power table passed"; exit 1; fi
	@echo "$@: the cut power table fails, as it must: $$(tail -1 $(ECO5_RECORDS)/fault/cut.log)"
	@if python3 scripts/power_levers.py $(ECO5_SIGNOFF)/pls_part_eco4/power/instances.tsv \
	  $(ECO5_SIGNOFF)/pls_part_eco5/power/instances.tsv $(ECO5_RECORDS)/fault/changes.tsv \
	  > $(ECO5_RECORDS)/fault/changes.log 2>&1; then \
	  echo "$@: the change list without its resized cells passed"; exit 1; fi
	@echo "$@: the change list without its resized cells fails, as it must: $$(tail -1 $(ECO5_RECORDS)/fault/changes.log)"

# one session a level and release, read from the routed folders
eco5_margin = $(call layout_stage,RELEASE=$(2) MARGIN_TABLE=$(ECO5_RECORDS)/margins_$(3).txt RESULTS=$(ECO5_RECORDS) \
	  HOLD_TABLES= $(1),scripts/endpoint_margins.tcl,$(ECO5_RECORDS)/margins_$(3).log)

eco5-margins: | eco3-src
	@mkdir -p $(ECO5_RECORDS)
	@$(call eco5_margin,LEVEL=part CORNERS=SS SDC=$(PART_SDC),$(ECO4_PART_DIR),part_1.4)
	@$(call eco5_margin,LEVEL=part CORNERS=SS SDC=$(PART_SDC),$(ECO5_PART_DIR),part_1.5)
	@$(call eco5_margin,LEVEL=top SDC=$(ECO3_SDC) PARTITION_VIEWS=$(ECO4_PART_VIEWS),$(ECO4_DIR),top_1.4)
	@$(call eco5_margin,LEVEL=top SDC=$(ECO3_SDC) PARTITION_VIEWS=$(ECO5_PART_VIEWS),$(ECO5_DIR),top_1.5)
	@for run in part_1.4 part_1.5 top_1.4 top_1.5; do echo "== $$run"; cat $(ECO5_RECORDS)/margins_$$run.txt; done
