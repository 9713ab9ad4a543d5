MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

model_names := pls_issue pls_link

# planted faults, by the MUTANT value, with the message each must raise
pls_issue_mutants := 1 2 3 4 5 6 7
pls_issue_fault_1 := read data is not the latest earlier write
pls_issue_fault_2 := invariant "tile wait bound" failed
pls_issue_fault_3 := response out of order
pls_issue_fault_4 := two accesses to one bank in a cycle
pls_issue_fault_5 := output queue overflow
pls_issue_fault_6 := liveness property "shader request issues" violated
pls_issue_fault_7 := write-back changed a byte outside its variable

pls_link_mutants := 1 2 3 4 5 6 7 8
pls_link_fault_1 := request arrived at a full input queue
pls_link_fault_2 := response arrived at a full top buffer
pls_link_fault_3 := request credit beyond the initial count
pls_link_fault_4 := response credit beyond the initial count
pls_link_fault_5 := invariant "no request or response lost or repeated" failed
pls_link_fault_6 := deadlock
pls_link_fault_7 := liveness property "the top can send" violated
pls_link_fault_8 := liveness property "every request is answered" violated

# liveness faults also stall every transition, so the deadlock check must be off to reach them
MODEL_FLAGS_pls_link_m7 := --deadlock-detection off
MODEL_FLAGS_pls_link_m8 := --deadlock-detection off

.PHONY: model

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

define model_rules
$(MODEL_BUILD)/$(1)_m%.m: model/$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  MUTANT: 0;/  MUTANT: $$*;/' $$< > $$@
	grep -q '^  MUTANT: $$*;' $$@

.PHONY: model-$(1)
model: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s); \
	if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): no error, $$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log), $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  grep -v 'explored\|further liveness' $(MODEL_BUILD)/$(1).log | tail -60; \
	  echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log"; \
	  exit 1; \
	fi

$(foreach n,$($(1)_mutants),$(call mutant_rules,$(1),$(n)))
endef

define mutant_rules
.PHONY: model-$(1)-m$(2)
model: model-$(1)-m$(2)
model-$(1)-m$(2): $(MODEL_BUILD)/$(1)_m$(2)
	@if $(MODEL_BUILD)/$(1)_m$(2) > $(MODEL_BUILD)/$(1)_m$(2).log 2>&1; then \
	  echo "$(1) with fault $(2): passed, but must fail"; \
	  exit 1; \
	elif grep -qF '$($(1)_fault_$(2))' $(MODEL_BUILD)/$(1)_m$(2).log; then \
	  echo '$(1) with fault $(2): fails as it must ($($(1)_fault_$(2)))'; \
	else \
	  grep -v 'explored\|further liveness' $(MODEL_BUILD)/$(1)_m$(2).log | tail -40; \
	  echo '$(1) with fault $(2): failed, but not with $($(1)_fault_$(2))'; \
	  exit 1; \
	fi

endef

$(foreach m,$(model_names),$(eval $(call model_rules,$(m))))

# keep the generated sources, which the error traces point into
.SECONDARY: $(foreach m,$(model_names),$(MODEL_BUILD)/$(m).c \
  $(foreach n,$($(m)_mutants),$(MODEL_BUILD)/$(m)_m$(n).m $(MODEL_BUILD)/$(m)_m$(n).c))
