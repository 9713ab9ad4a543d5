# ECO 2 on release 1.1: reset entry of the L2 link and STATUS at the end of a job after a
# register reset (specification, section "ECO 2: L2 reset entry and STATUS"). The released
# sources stay as they are; ECO 1's patches and then ECO 2's are applied to a copy under
# build/eco2/src, which the ECO's design file names.

ECO2_BUILD = build/eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_COPIED = $(ECO1_COPIED) $(wildcard constraints/pls_top_*.sdc)
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))
ECO2_SDC = $(ECO2_SRC)/constraints/pls_top_func.sdc
ECO2_SYNTH = $(ECO2_BUILD)/synth/pls_top.v

.PHONY: eco2-src synth-eco2

eco2-src: $(ECO2_SRC)/applied

$(ECO2_BUILD)/src.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO2_COPIED) $(ECO2_PATCHES)

# a fresh copy of the released sources with ECO 1's patches and then ECO 2's applied, each
# set in name order; a patch that does not apply exactly stops the build
$(ECO2_SRC)/applied: $(ECO2_BUILD)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/model $(ECO2_SRC)/constraints
	cp -r rtl tb $(ECO2_SRC)/
	cp model/pls_model.py $(ECO2_SRC)/model/
	cp constraints/pls_top_*.sdc $(ECO2_SRC)/constraints/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

$(ECO2_RTL) $(ECO2_SRC)/constraints/pls_top_shift.sdc $(ECO2_SRC)/constraints/pls_top_capture.sdc $(ECO2_SDC): \
  $(ECO2_SRC)/applied ;

# synthesis of the patched RTL, with the released script and the patched constraints
synth-eco2: $(ECO2_SYNTH)

$(ECO2_BUILD)/synth/inputs.sha: $(ECO2_SRC)/applied FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(ECO2_RTL) $(ECO2_SDC) tools/synth.tcl tools/tools.mk

$(ECO2_SYNTH): $(ECO2_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),$(ECO2_SDC),$(ECO2_RTL),pls_part)
