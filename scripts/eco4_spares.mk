# the spare check of both ECO 4 levels on their routed DEFs, and its fault cases on copies of
# the partition's
ECO4_PART_DIR ?= build/pnr/pls_part_eco4
ECO4_DIR ?= build/pnr/pls_top_eco4
ECO4_FAULT_DIR ?= build/e4check/fault
ECO4_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO4_KIT_LEFS = $(foreach flavour,R L SL,$(ECO4_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO4_CHECK_PART_LEFS ?= $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeram_256x64.lef
ECO4_CHECK_TOP_LEFS ?= $(ECO4_KIT_LEFS) $(ECO4_LEF_DIR)/fakeregfile_128x64.lef $(ECO4_PART_DIR)/abstract/pls_part.lef

.PHONY: eco4-spare-check-part eco4-spare-check-top eco4-spare-check-fault

# The routed DEFs are read as files and never built from here, because each is a layout session
# of its own; a missing one fails the target.
# $(call eco4_def,DEF)
eco4_def = [ -s $(1) ] || { echo "$@: $(1) is missing or empty; the ECO 4 stage writes it"; exit 1; }

# $(call eco4_part_check,DEF,FOLDER)
eco4_part_check = python3 scripts/spare_check.py $(1) flow/spares_part.tcl $(2) $(ECO4_CHECK_PART_LEFS)

eco4-spare-check-part: $(wildcard $(ECO4_PART_DIR)/final.def)
	@$(call eco4_def,$(ECO4_PART_DIR)/final.def)
	@$(call eco4_part_check,$(ECO4_PART_DIR)/final.def,$(ECO4_PART_DIR)/reports)

eco4-spare-check-top: $(wildcard $(ECO4_DIR)/final.def)
	@$(call eco4_def,$(ECO4_DIR)/final.def)
	@python3 scripts/spare_check.py $(ECO4_DIR)/final.def flow/spares_top.tcl $(ECO4_DIR)/reports $(ECO4_CHECK_TOP_LEFS)

# fault cases
# The group taken out is the one that alone reaches the most flops in the good DEF's report,
# so that the reach must fail without it. Its components, its tie nets and any pin of its
# cells on another net go, and both counts are lowered to match.
# $(call eco4_drop_group,GROUP,DEF)
eco4_drop_group = awk -v group=$(1) ' \
	  BEGIN { prefix = "spare_" group "_" } ; \
	  /^COMPONENTS / { section = "components" } ; /^NETS / { section = "nets" } ; /^END / { section = "" } ; \
	  NR == FNR { if ($$1 == "-" && index($$2, prefix) == 1) gone[section]++ ; next } ; \
	  /^COMPONENTS / { print "COMPONENTS", $$2 - gone["components"], ";" ; next } ; \
	  /^NETS / { print "NETS", $$2 - gone["nets"], ";" ; next } ; \
	  section == "components" && $$1 == "-" && index($$2, prefix) == 1 { next } ; \
	  section == "nets" && $$1 == "-" && index($$2, prefix) == 1 { skip = 1 } ; \
	  skip { if (/;[ \t]*$$/) skip = 0 ; next } ; \
	  { gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", "") ; print }' $(2) $(2)

# One input of a logic spare leaves its tie net for the ground net, in whichever section
# lists VSS. The input is the first that the DEF gives for the first tie net of the list.
# $(call eco4_input_to_ground,INSTANCE,PIN,DEF)
eco4_input_to_ground = awk -v instance=$(1) -v name=$(2) ' \
	  BEGIN { pin = "( " instance " " name " )" } ; \
	  /^(SPECIALNETS|NETS) / { section = $$1 } ; /^END / { section = "" } ; \
	  section == "NETS" && index($$0, pin) { sub("\\( " instance " " name " \\) ?", "") ; taken = 1 } ; \
	  section != "" && $$1 == "-" && $$2 == "VSS" { sub(/- VSS /, "- VSS " pin " ") ; moved = 1 } ; \
	  { print } ; END { if (!taken || !moved) { print "no tie pin or no VSS net" > "/dev/stderr" ; exit 1 } }' $(3)

# $(call eco4_first_tie_pin,LIST,DEF): instance and pin
eco4_first_tie_pin = instance=$$(awk -F '\t' 'NR > 1 && $$8 ~ /_low_/ && $$2 !~ /^TIE/ {print $$1; exit}' $(1)); \
	  net=$$(awk -F '\t' -v instance=$$instance '$$1 == instance {print $$8}' $(1)); \
	  pin=$$(awk -v net=$$net -v instance=$$instance '$$1 == "-" && $$2 == net {on = 1} \
	    on {for (i = 1; i < NF; i++) if ($$i == "(" && $$(i + 1) == instance) {print $$(i + 2); exit}} \
	    on && /;[ \t]*$$/ {exit}' $(2))

ECO4_FAULT_DEF = $(ECO4_PART_DIR)/final.def

eco4-spare-check-fault: $(wildcard $(ECO4_FAULT_DEF))
	@$(call eco4_def,$(ECO4_FAULT_DEF))
	rm -rf $(ECO4_FAULT_DIR)
	mkdir -p $(ECO4_FAULT_DIR)/good $(ECO4_FAULT_DIR)/group $(ECO4_FAULT_DIR)/ground $(ECO4_FAULT_DIR)/unread
	@$(call eco4_part_check,$(ECO4_FAULT_DEF),$(ECO4_FAULT_DIR)/good) > $(ECO4_FAULT_DIR)/good/check.log 2>&1 || \
	  { tail -5 $(ECO4_FAULT_DIR)/good/check.log; echo "$@: $(ECO4_FAULT_DEF) fails the check itself"; exit 1; }
	@group=$$(awk 'NF == 6 && $$1 ~ /^g[0-9]+$$/ && $$6 > 0 {print $$6, $$1}' $(ECO4_FAULT_DIR)/good/spare_check.txt \
	  | sort -n | tail -1 | cut -d ' ' -f 2); \
	[ -n "$$group" ] || { echo "$@: no group alone reaches a flop, so none can be taken out"; exit 1; }; \
	echo "$@: group $$group taken out"; \
	$(call eco4_drop_group,$$group,$(ECO4_FAULT_DEF)) > $(ECO4_FAULT_DIR)/group/final.def
	@$(call eco4_first_tie_pin,$(ECO4_FAULT_DIR)/good/spare_list.tsv,$(ECO4_FAULT_DEF)); \
	[ -n "$$pin" ] || { echo "$@: no spare input found on a tie net"; exit 1; }; \
	echo "$$instance/$$pin" > $(ECO4_FAULT_DIR)/ground/pin.txt; \
	echo "$@: $$instance/$$pin moved onto VSS"; \
	$(call eco4_input_to_ground,$$instance,$$pin,$(ECO4_FAULT_DEF)) > $(ECO4_FAULT_DIR)/ground/final.def
	awk '/^COMPONENTS / {on = 1} on && $$2 ~ /^spare_g/ && sub(/\+ (PLACED|FIXED) /, "+ PLACE ") {on = 0} {print}' \
	  $(ECO4_FAULT_DEF) > $(ECO4_FAULT_DIR)/unread/final.def
	@for fault in group ground unread; do \
	  if ( $(call eco4_part_check,$(ECO4_FAULT_DIR)/$$fault/final.def,$(ECO4_FAULT_DIR)/$$fault) ) \
	    > $(ECO4_FAULT_DIR)/$$fault/check.log 2>&1; then \
	    echo "$@: the $$fault fault passed"; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL reach' $(ECO4_FAULT_DIR)/group/check.log && \
	  ! grep '^FAIL' $(ECO4_FAULT_DIR)/group/check.log | grep -vq '^FAIL reach' || \
	  { cat $(ECO4_FAULT_DIR)/group/check.log; echo "$@: the group fault failed, but not on the reach alone"; exit 1; }
	@grep -qF "FAIL input $$(cat $(ECO4_FAULT_DIR)/ground/pin.txt): on the supply net VSS" $(ECO4_FAULT_DIR)/ground/check.log || \
	  { cat $(ECO4_FAULT_DIR)/ground/check.log; echo "$@: the ground fault failed, but not on the moved input"; exit 1; }
	@grep -q '^spare_check: .*unparsed component statement' $(ECO4_FAULT_DIR)/unread/check.log || \
	  { cat $(ECO4_FAULT_DIR)/unread/check.log; echo "$@: the unread fault failed, but not on the statement"; exit 1; }
	@echo "$@: the group fault fails, as it must: $$(grep -m 1 '^FAIL reach' $(ECO4_FAULT_DIR)/group/check.log)"
	@echo "$@: the ground fault fails, as it must: $$(grep -m 1 'on the supply net' $(ECO4_FAULT_DIR)/ground/check.log)"
	@echo "$@: the unread fault fails, as it must: $$(head -1 $(ECO4_FAULT_DIR)/unread/check.log)"

# the spares' share of leakage, from the power of each 1.4 level's whole sign-off run, and the
# 1.0 partition's leakage beside the 1.4 partition's
ECO4_POWER_RUNS ?= build/signoff
.PHONY: eco4-spare-leakage

eco4_leakage = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["leakage_power_mw"]["value"])' $(1)

eco4-spare-leakage:
	@for run in pls_part pls_part_eco4 pls_top_eco4; do \
	  [ -s $(ECO4_POWER_RUNS)/$$run/report.json ] || { echo "$@: no whole run of $$run in $(ECO4_POWER_RUNS)"; exit 1; }; \
	done
	@for run in pls_part_eco4 pls_top_eco4; do \
	  awk -F '\t' -v run=$$run 'NR == 1 {if ($$5 != "leakage_w") {print run ": no leakage column"; exit 1}; next} \
	    NF != 6 {print run ": unparsed line " NR; exit 1} \
	    {total += $$5} $$2 ~ /_ASAP7_/ {cells += $$5} $$1 ~ /(^|\/)spare_g[0-9]+_/ {spare += $$5; count++} \
	    END {if (count == 0) {print run ": no spare cell"; exit 1}; \
	      printf "%s: %d spare cells leak %.4f uW of %.4f uW, %.3f%%; of the standard cells %.4f uW, %.2f%%\n", \
	        run, count, spare * 1e6, total * 1e6, 100 * spare / total, cells * 1e6, 100 * spare / cells}' \
	    $(ECO4_POWER_RUNS)/$$run/power/instances.tsv || exit 1; \
	done
	@echo "pls_part (1.0): leakage $$($(call eco4_leakage,$(ECO4_POWER_RUNS)/pls_part/report.json)) mW; pls_part_eco4: $$($(call eco4_leakage,$(ECO4_POWER_RUNS)/pls_part_eco4/report.json)) mW; pls_top_eco4: $$($(call eco4_leakage,$(ECO4_POWER_RUNS)/pls_top_eco4/report.json)) mW"
