# ECO 3 on release 1.2: reset entry of the shader port and the register link, and
# STATUS.error held (specification, section "ECO 3: shader port and register link reset
# entry"). The released sources stay as they are; the patches of ECO 1, ECO 2 and then
# ECO 3 are applied to a copy under build/eco3/src, which the ECO's design file names.

ECO3_BUILD = build/eco3
ECO3_SRC = $(ECO3_BUILD)/src
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_COPIED = $(ECO2_COPIED)
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(TOP_RTL))
ECO3_SDC = $(ECO3_SRC)/constraints/pls_top_func.sdc
ECO3_SYNTH = $(ECO3_BUILD)/synth/pls_top.v

.PHONY: eco3-src synth-eco3

eco3-src: $(ECO3_SRC)/applied

$(ECO3_BUILD)/src.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO3_COPIED) $(ECO3_PATCHES)

# a fresh copy of the released sources with the patches of ECO 1, ECO 2 and ECO 3 applied, each
# set in name order; a patch that does not apply exactly stops the build
$(ECO3_SRC)/applied: $(ECO3_BUILD)/src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/model $(ECO3_SRC)/constraints
	cp -r rtl tb $(ECO3_SRC)/
	cp model/pls_model.py $(ECO3_SRC)/model/
	cp constraints/pls_top_*.sdc $(ECO3_SRC)/constraints/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	find $(ECO3_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

$(ECO3_RTL) $(ECO3_SRC)/constraints/pls_top_shift.sdc $(ECO3_SRC)/constraints/pls_top_capture.sdc $(ECO3_SDC): \
  $(ECO3_SRC)/applied ;

# synthesis of the patched RTL, with the released script and the patched constraints
synth-eco3: $(ECO3_SYNTH)

$(ECO3_BUILD)/synth/inputs.sha: $(ECO3_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO3_RTL) $(ECO3_SDC) tools/synth.tcl tools/tools.mk

$(ECO3_SYNTH): $(ECO3_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO3_SDC),$(ECO3_RTL),pls_part)
