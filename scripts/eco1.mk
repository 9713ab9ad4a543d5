# ECO 1 on release 1.0: TILE_PITCH widened to bits 19:4 (specification, section "ECO 1:
# TILE_PITCH bits 19:4"). The released RTL, bench and model stay as they are; the patches in
# eco/ are applied to a copy under build/eco1/src, which the ECO's design file names.

ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) model/pls_model.py
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))
ECO1_SYNTH = $(ECO1_BUILD)/synth/pls_top.v

.PHONY: eco1-src synth-eco1

eco1-src: $(ECO1_SRC)/applied

$(ECO1_BUILD)/src.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO1_COPIED) $(ECO1_PATCHES)

# a fresh copy of the released sources with every patch applied in name order; a patch that
# does not apply exactly stops the build
$(ECO1_SRC)/applied: $(ECO1_BUILD)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/model
	cp -r rtl tb $(ECO1_SRC)/
	cp model/pls_model.py $(ECO1_SRC)/model/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	find $(ECO1_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied ;

# synthesis of the patched RTL, with the released script and constraints
synth-eco1: $(ECO1_SYNTH)

$(ECO1_BUILD)/synth/inputs.sha: $(ECO1_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO1_RTL) constraints/pls_top_func.sdc tools/synth.tcl tools/tools.mk

$(ECO1_SYNTH): $(ECO1_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),constraints/pls_top_func.sdc,$(ECO1_RTL),pls_part)
