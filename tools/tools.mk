SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads 8 -exit
SIM4 = poppy sim
EQCHECK = eqcheck

# versions, so that a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)

# $(call synthesize,TOP,FOLDER,SDC,SOURCES[,BLACKBOX])
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(if $(5),-blackbox $(5)) $(4) > $(2)/synth.log 2>&1

# $(call prove_equal,TOP,FOLDER,NETLIST,HINTS,SOURCES)
PROVE_EQUAL_FILES = tools/eqcheck/job.yaml tools/eqcheck/prove.sh
prove_equal = EQCHECK="$(EQCHECK)" SYNTH="$(SYNTH)" bash tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5)

# $(call run_layout,SCRIPT,LOG); the hooks give the layout scripts laypnr's own commands
LAYOUT_HOOKS = tools/layout_hooks.tcl
run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -log $(2) $(1) > /dev/null
