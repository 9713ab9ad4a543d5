VERILATOR ?= verilator
PYTHON ?= python3
CONV_BUILD ?= build/conv

CONV_RTL := rtl/pls_pkg.sv rtl/pls_clock_gate.sv rtl/pls_pack_channel.sv rtl/pls_unpack_channel.sv
CONV_MODELS := macros/asap7_cells.v
CONV_SOURCES := $(CONV_RTL) $(CONV_MODELS) tb/pls_conv_tb.sv
CONV_VECTORS := tests/cases/conv_pack.hex tests/cases/conv_unpack.hex

.PHONY: conv-test conv-lint conv-model conv-vectors

# warnings in the package and the cell models are not the converters' own
$(CONV_BUILD)/waivers.vlt: scripts/conv_test.mk
	@mkdir -p $(CONV_BUILD)
	@printf '%s\n' '`verilator_config' 'lint_off -file "*macros/*"' 'lint_off -file "*pls_pkg.sv"' > $@

$(CONV_BUILD)/obj/Vpls_conv_tb: $(CONV_SOURCES) $(CONV_BUILD)/waivers.vlt
	$(VERILATOR) --binary --timing --top-module pls_conv_tb -Mdir $(CONV_BUILD)/obj \
	  $(CONV_BUILD)/waivers.vlt $(CONV_SOURCES) > $(CONV_BUILD)/build.log 2>&1 \
	  || (tail -n 30 $(CONV_BUILD)/build.log; exit 1)

# the bench reads the vectors from tests/cases at run time
conv-test: $(CONV_BUILD)/obj/Vpls_conv_tb $(CONV_VECTORS)
	@$(CONV_BUILD)/obj/Vpls_conv_tb > $(CONV_BUILD)/run.log 2>&1; code=$$?; \
	grep -v '^- ' $(CONV_BUILD)/run.log | tail -n 30; \
	[ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(CONV_BUILD)/run.log | tail -n 1)" = "BENCH PASS" ]

conv-lint: $(CONV_BUILD)/waivers.vlt
	$(VERILATOR) --lint-only -Wall --top-module pls_pack_channel $(CONV_BUILD)/waivers.vlt $(CONV_RTL) $(CONV_MODELS)
	$(VERILATOR) --lint-only -Wall --top-module pls_unpack_channel $(CONV_BUILD)/waivers.vlt $(CONV_RTL) $(CONV_MODELS)

# the model's own checks, and the committed vectors must be what the model gives now
conv-model:
	@mkdir -p $(CONV_BUILD)/cases
	$(PYTHON) model/pls_model.py --self-test
	$(PYTHON) model/gen_conv_vectors.py --out $(CONV_BUILD)/cases
	cmp $(CONV_BUILD)/cases/conv_pack.hex tests/cases/conv_pack.hex
	cmp $(CONV_BUILD)/cases/conv_unpack.hex tests/cases/conv_unpack.hex

conv-vectors:
	$(PYTHON) model/gen_conv_vectors.py
