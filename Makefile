SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
-include flow/flow.mk
-include flow/eco1.mk
include tools/scan_sim.mk
include tools/scan_sim_top.mk
-include $(wildcard scripts/*.mk)
-include flow/eco2.mk
-include flow/eco3.mk
-include flow/eco4.mk
-include flow/eco5.mk
-include model/model.mk

VERILATOR ?= verilator
SIGNOFF ?= signoff
FORCE:
.PHONY: FORCE ci ci-simulation ci-flow ci-grade signoff signoff-releases release synth-part synth-top eq-part early early-part early-top \
  check-placed-part check-design-files function-part function-top

PART_RTL := $(shell python3 scripts/rtl_files.py pls_part 2>/dev/null)
TOP_RTL := $(shell python3 scripts/rtl_files.py pls_top 2>/dev/null)

# results of the layout flow
PART_PLACE_DIR ?= build/pnr/pls_part
PART_PLACED ?= $(PART_PLACE_DIR)/place_global.odb
PART_PLACED_DEF ?= $(PART_PLACE_DIR)/place_global.def

# stages that the layout flow brings; until it is there they fail
ifeq ($(wildcard flow/flow.mk),)
place-part place-top abstract-part check-floorplan:
	@echo "$@: the layout flow (flow/flow.mk) is not there yet"
	@exit 1
endif

# synthesis, redone when a source, a constraint, the script or the tool changes
synth-part: build/pls_part/synth/pls_part.v
synth-top: build/pls_top/synth/pls_top.v

build/pls_part/synth/inputs.sha: FORCE
	@test -n "$(PART_RTL)" || { echo "synth-part: rtl/pls_part.sv is not there yet"; exit 1; }
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(PART_RTL) constraints/pls_part_func.sdc tools/synth.tcl tools/tools.mk

build/pls_part/synth/pls_part.v: build/pls_part/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_part,$(@D),constraints/pls_part_func.sdc,$(PART_RTL))

build/pls_top/synth/inputs.sha: FORCE
	@test -n "$(TOP_RTL)" || { echo "synth-top: rtl/pls_top.sv is not there yet"; exit 1; }
	@scripts/stamp.sh $@ -s "$(SYNTH_VERSION)" $(TOP_RTL) constraints/pls_top_func.sdc tools/synth.tcl tools/tools.mk

build/pls_top/synth/pls_top.v: build/pls_top/synth/inputs.sha
	mkdir -p $(@D)
	$(call synthesize,pls_top,$(@D),constraints/pls_top_func.sdc,$(TOP_RTL),pls_part)

# the placed partition against the RTL, scan held off, before the chains are stitched
eq-part: build/pls_part/eq/equivalent

build/pls_part/eq.sha: FORCE | place-part
	@scripts/stamp.sh $@ -s "$(EQUIV_VERSION) $(SYNTH_VERSION)" $(PART_PLACED) $(PART_RTL) \
	  $(PROVE_EQUAL_FILES) tools/tools.mk

build/pls_part/eq/equivalent: build/pls_part/eq.sha build/pls_part/synth/pls_part.v
	mkdir -p build/pls_part/placed
	DB=$(PART_PLACED) NETLIST=build/pls_part/placed/pls_part.v \
	  $(call run_layout,scripts/write_netlist.tcl,build/pls_part/placed/write_netlist.log)
	$(call prove_equal,pls_part,build/pls_part/eq,build/pls_part/placed/pls_part.v,build/pls_part/synth/stages,$(PART_RTL))

# constraints, macros and supplies of the placed partition
check-placed-part: | place-part
	mkdir -p build/pls_part/check
	for mode in func shift capture; do \
	  DB=$(PART_PLACED) SDC=constraints/pls_part_$$mode.sdc \
	    $(call run_layout,scripts/check_placed.tcl,build/pls_part/check/$$mode.log) || exit 1; \
	done
	scripts/placed_faults.sh build/pls_part/check/func.log build/pls_part/check/shift.log build/pls_part/check/capture.log

# the design files of both levels list exactly the RTL that each top reaches
check-design-files:
	python3 scripts/rtl_files.py pls_top --check design.json
	python3 scripts/rtl_files.py pls_part --check designs/pls_part.json

# sign-off checks that need only the sources, mutants included
function-top:
	$(SIGNOFF) run signoff/pls_top.toml --only lock,design,bench,mutants,coverage

function-part:
	$(SIGNOFF) run signoff/pls_part.toml --only lock,design,bench,mutants,coverage

# constraints of each level before routing: the partition as placed, the top as synthesized
# with the placed partition's views, so that paths into the partition are judged too
early: early-part early-top

early-part: | place-part
	$(SIGNOFF) run signoff/pls_part.toml --early $(PART_PLACED_DEF)

early-top: build/pls_top/synth/pls_top.v | abstract-part
	$(SIGNOFF) run signoff/pls_top.toml --early build/pls_top/synth/pls_top.v

# what CI runs, in two lanes side by side: the simulations, and the flow with its checks.
# Every step runs, each into its own log, and the summary counts them. The source checks are
# those of the current sources of both levels (the partition and the 1.3 top, whose sources
# release 1.4 keeps); the earlier releases keep their listed misses and smoke runs here, and
# their source checks run in make signoff. The partition's spare stage and its spare check
# run behind the partition route, and the hold-buffer trace of its 1.4 database behind them;
# the top's spare stage, both levels' power recovery (ECO 5), whose partition stage needs the
# 1.4 top, and their checks run in make signoff.
CI_SIMULATION = function-part eco3-function eco7-function-ci conv-test part-test tile-test eco3-bench eco3-bench-four-state \
  eco1-top-smoke eco2-top-smoke eco3-top-smoke reset-entry-1.0 reset-entry-1.1 \
  reset-ports-1.0 reset-ports-1.1 reset-ports-1.2
CI_FLOW = check-design-files synth-part place-part check-placed-part eq-part early-part \
  final-part part-eco4 eco4-spare-check-part eco4-spare-check-fault hold-buffers-part hold-buffers-part-fault scan-sim-part synth-top early-top check-floorplan check-pin-order check-pin-order-fault \
  eco3-mutants-changed
# the 1.12 GHz grade in a lane of its own: its partition through global placement with its
# constraint and supply checks and its equivalence to the grade's RTL, and the early sign-off of
# both grade levels, the top's with the views of the grade's routed partition
CI_GRADE = check-placed-part-grade eq-part-grade early-part-grade early-top-grade
CI_LOGS = build/ci

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j3 ci-simulation ci-flow ci-grade || true
	@scripts/ci_summary.sh $(CI_LOGS) $(CI_SIMULATION) $(CI_FLOW) $(CI_GRADE)

run_steps = for step in $(1); do \
	  MAKEFLAGS= $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; \
	  echo $$? > $(CI_LOGS)/$$step.status; \
	done

ci-simulation:
	@$(call run_steps,$(CI_SIMULATION))

ci-flow:
	@$(call run_steps,$(CI_FLOW))

ci-grade:
	@$(call run_steps,$(CI_GRADE))

# every level from a clean checkout, the 1.0 to 1.4 databases against their releases, the
# project's own checks of every level and release, the source checks of the earlier releases,
# the whole sign-off of both 1.5 levels, of both 1.4 levels and of the 1.0 partition, which the
# release bars of the 1.0 to 1.3 tops need as their level, and the hand-off views, outside CI;
# the runs are recorded in runs/signoff.csv. The partition's power recovery (ECO 5) runs here
# and not in CI, because its port allowances come from the 1.4 top. Then the 1.12 GHz grade:
# both levels built and checked against the 2.0 digests, its RTL proved against 1.5's
# netlists, its function and layout checks, and the whole sign-off of both grade levels, whose
# hand-off views go to build/grade_work/handoff. Last, ECO 6 on both grades' tops: the patched
# sources, their syntheses, both ECO tops and their digests, the source checks and benches of
# the patched RTL, the own checks of both tops with their hand-off views, and the whole sign-off
# of pls_top_eco6 and pls_top_1120mhz_eco6. ECO 7 follows on the ECO 6 tops in the same order.
SIGNOFF_DIR = build/signoff

signoff:
	rm -rf build/pls_part build/pls_top $(PART_PLACE_DIR) $(TOP_PLACE_DIR) $(FLAT_DIR) $(HANDOFF_DIR) build/releases
	rm -rf $(ECO1_BUILD) $(ECO1_DIR) $(ECO1_FLAT_DIR) $(ECO1_HANDOFF_DIR)
	rm -rf $(ECO2_BUILD) $(ECO2_DIR) $(ECO2_FLAT_DIR) $(ECO2_HANDOFF_DIR) $(RESET_ENTRY_DIR)
	rm -rf $(ECO3_BUILD) $(ECO3_DIR) $(ECO3_FLAT_DIR) $(ECO3_HANDOFF_DIR) $(RESET_PORTS_DIR)
	rm -rf $(ECO4_PART_DIR) $(ECO4_DIR) $(ECO4_WORK) $(ECO4_FLAT_DIR) build/e4check
	rm -rf $(ECO5_PART_DIR) $(ECO5_DIR) $(ECO5_WORK) $(ECO5_FLAT_DIR) build/hold_part_fault
	rm -rf $(GRADE_BUILD) $(GRADE_PART_ROUTE) $(GRADE_PART_DIR) $(GRADE_TOP_ROUTE) $(GRADE_TOP_DIR) $(GRADE_WORK) \
	  $(GRADE_FLAT_DIR)
	rm -rf build/eco6 build/eco6_grade $(ECO6_DIR) $(ECO6_GRADE_DIR) build/eco6_work build/eco6_grade_work \
	  build/flat_timing_eco6 build/flat_timing_eco6_grade
	rm -rf build/eco7 build/eco7_grade $(ECO7_DIR) $(ECO7_GRADE_DIR) build/eco7_work build/eco7_grade_work \
	  build/flat_timing_eco7 build/flat_timing_eco7_grade
	$(MAKE) final-part abstract-part final-top
	$(MAKE) eco1-src synth-eco1 eco1-top eco2-src synth-eco2 eco2-top eco3-src synth-eco3 eco3-top
	$(MAKE) part-eco4 abstract-part-eco4 eco4-top
	$(MAKE) hold-buffers-part hold-buffers-part-fault
	$(MAKE) part-eco5 abstract-part-eco5 eco5-top
	$(MAKE) release-digests release-digests-fault
	$(MAKE) function-top eco1-function eco2-function
	$(MAKE) bench-four-state scan-sim-part scan-sim-top flat-timing hold-buffers check-pin-order
	$(MAKE) flat-timing-fault flat-timing-balance-fault hold-buffers-fault check-pin-order-fault
	$(MAKE) handoff
	$(MAKE) eco1-bench-four-state eco1-mutants-changed eco1-top-smoke eco1-checks
	$(MAKE) reset-entry-1.0 reset-entry-1.1 eco2-bench eco2-bench-four-state eco2-mutants-changed eco2-top-smoke
	$(MAKE) eco2-checks
	$(MAKE) reset-ports-1.0 reset-ports-1.1 reset-ports-1.2 eco3-bench eco3-bench-four-state eco3-mutants-changed \
	  eco3-top-smoke
	$(MAKE) eco3-checks
	$(MAKE) eco4-spare-check-part eco4-spare-check-top eco4-spare-check-fault
	$(MAKE) eco4-checks
	$(MAKE) eco5-checks
	$(SIGNOFF) run signoff/pls_part.toml --record --out $(SIGNOFF_DIR)/pls_part
	$(SIGNOFF) run signoff/pls_part_eco4.toml --record --out $(SIGNOFF_DIR)/pls_part_eco4
	$(SIGNOFF) run signoff/pls_top_eco4.toml --record --out $(SIGNOFF_DIR)/pls_top_eco4
	$(SIGNOFF) run signoff/pls_part_eco5.toml --record --out $(SIGNOFF_DIR)/pls_part_eco5
	$(SIGNOFF) run signoff/pls_top_eco5.toml --record --out $(SIGNOFF_DIR)/pls_top_eco5
	$(MAKE) eco5-power-levers eco5-power-levers-fault eco5-margins
	$(MAKE) grade grade-equal-1.5 release-digests-2.0 release-digests-2.0-fault
	$(MAKE) grade-function-checks
	$(MAKE) grade-checks
	$(SIGNOFF) run signoff/pls_part_1120mhz.toml --record --out $(SIGNOFF_DIR)/pls_part_1120mhz
	$(SIGNOFF) run signoff/pls_top_1120mhz.toml --record --out $(SIGNOFF_DIR)/pls_top_1120mhz
	$(MAKE) eco6-src eco6-grade-src synth-eco6 synth-eco6-grade eco6-tops release-digests-eco6 release-digests-eco6-fault
	$(MAKE) eco6-function eco6-grade-function eco6-bench eco6-grade-bench eco6-bench-four-state \
	  eco6-grade-bench-four-state eco6-top-smoke eco6-grade-top-smoke eco6-mutants-changed
	$(MAKE) eco6-checks
	$(MAKE) eco6-grade-checks
	$(SIGNOFF) run signoff/pls_top_eco6.toml --record --out $(SIGNOFF_DIR)/pls_top_eco6
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco6.toml --record --out $(SIGNOFF_DIR)/pls_top_1120mhz_eco6
	$(MAKE) eco7-src eco7-grade-src synth-eco7 synth-eco7-grade eco7-tops release-digests-eco7 release-digests-eco7-fault
	$(MAKE) eco7-function eco7-grade-function eco7-bench eco7-grade-bench eco7-bench-four-state \
	  eco7-grade-bench-four-state eco7-top-smoke eco7-grade-top-smoke eco7-mutants-changed
	$(MAKE) eco7-checks
	$(MAKE) eco7-grade-checks
	$(SIGNOFF) run signoff/pls_top_eco7.toml --record --out $(SIGNOFF_DIR)/pls_top_eco7
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco7.toml --record --out $(SIGNOFF_DIR)/pls_top_1120mhz_eco7

# the whole sign-off of the 1.0 to 1.3 tops, on the layouts that the sign-off target built
signoff-releases:
	$(SIGNOFF) run signoff/pls_top.toml --record --out $(SIGNOFF_DIR)/pls_top
	$(SIGNOFF) run signoff/pls_top_eco1.toml --record --out $(SIGNOFF_DIR)/pls_top_eco1
	$(SIGNOFF) run signoff/pls_top_eco2.toml --record --out $(SIGNOFF_DIR)/pls_top_eco2
	$(SIGNOFF) run signoff/pls_top_eco3.toml --record --out $(SIGNOFF_DIR)/pls_top_eco3

# the release bars on the layouts that the sign-off target built: the 1.0 partition, the 1.0
# top, the ECO tops of releases 1.1, 1.2 and 1.3, both 1.4 and 1.5 levels, both levels of the
# 1.12 GHz grade (release 2.0), the ECO 6 tops of releases 1.6 and 2.1 and the ECO 7 tops of
# releases 1.7 and 2.2
release:
	$(SIGNOFF) run signoff/pls_part.toml --release --out $(SIGNOFF_DIR)/release_pls_part
	$(SIGNOFF) run signoff/pls_top.toml --release --out $(SIGNOFF_DIR)/release_pls_top
	$(SIGNOFF) run signoff/pls_top_eco1.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco1
	$(SIGNOFF) run signoff/pls_top_eco2.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco2
	$(SIGNOFF) run signoff/pls_top_eco3.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco3
	$(SIGNOFF) run signoff/pls_part_eco4.toml --release --out $(SIGNOFF_DIR)/release_pls_part_eco4
	$(SIGNOFF) run signoff/pls_top_eco4.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco4
	$(SIGNOFF) run signoff/pls_part_eco5.toml --release --out $(SIGNOFF_DIR)/release_pls_part_eco5
	$(SIGNOFF) run signoff/pls_top_eco5.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco5
	$(SIGNOFF) run signoff/pls_part_1120mhz.toml --release --out $(SIGNOFF_DIR)/release_pls_part_1120mhz
	$(SIGNOFF) run signoff/pls_top_1120mhz.toml --release --out $(SIGNOFF_DIR)/release_pls_top_1120mhz
	$(SIGNOFF) run signoff/pls_top_eco6.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco6
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco6.toml --release --out $(SIGNOFF_DIR)/release_pls_top_1120mhz_eco6
	$(SIGNOFF) run signoff/pls_top_eco7.toml --release --out $(SIGNOFF_DIR)/release_pls_top_eco7
	$(SIGNOFF) run signoff/pls_top_1120mhz_eco7.toml --release --out $(SIGNOFF_DIR)/release_pls_top_1120mhz_eco7

# the 1.12 GHz grade, last, because its rules name the RTL lists above
-include flow/grade.mk

# ECO 6 and ECO 7 on both grades, after the grade whose names their rules use
-include flow/eco6.mk
-include flow/eco7.mk
