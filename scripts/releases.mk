# The released databases of 1.0 (both levels), 1.1, 1.2, 1.3, 1.4 and 1.5 (both levels) must come out of every build unchanged:
# runs/release_digests.txt holds their SHA-256 digests, written by release-digests-write from
# the release builds.
RELEASE_DIGESTS = runs/release_digests.txt
ECO2_DIR ?= build/pnr/pls_top_eco2
ECO3_DIR ?= build/pnr/pls_top_eco3
ECO4_PART_DIR ?= build/pnr/pls_part_eco4
ECO4_DIR ?= build/pnr/pls_top_eco4
ECO5_PART_DIR ?= build/pnr/pls_part_eco5
ECO5_DIR ?= build/pnr/pls_top_eco5
RELEASE_FILES = \
  1.0=$(PART_PLACE_DIR)/final.def 1.0=$(PART_PLACE_DIR)/final.v 1.0=$(PART_PLACE_DIR)/final.odb \
  1.0=$(TOP_PLACE_DIR)/final.def 1.0=$(TOP_PLACE_DIR)/final.v 1.0=$(TOP_PLACE_DIR)/final.odb \
  1.1=$(ECO1_DIR)/final.def 1.1=$(ECO1_DIR)/final.v 1.1=$(ECO1_DIR)/final.odb \
  1.2=$(ECO2_DIR)/final.def 1.2=$(ECO2_DIR)/final.v 1.2=$(ECO2_DIR)/final.odb \
  1.3=$(ECO3_DIR)/final.def 1.3=$(ECO3_DIR)/final.v 1.3=$(ECO3_DIR)/final.odb \
  1.4=$(ECO4_PART_DIR)/final.def 1.4=$(ECO4_PART_DIR)/final.v 1.4=$(ECO4_PART_DIR)/final.odb \
  1.4=$(ECO4_DIR)/final.def 1.4=$(ECO4_DIR)/final.v 1.4=$(ECO4_DIR)/final.odb \
  1.5=$(ECO5_PART_DIR)/final.def 1.5=$(ECO5_PART_DIR)/final.v 1.5=$(ECO5_PART_DIR)/final.odb \
  1.5=$(ECO5_DIR)/final.def 1.5=$(ECO5_DIR)/final.v 1.5=$(ECO5_DIR)/final.odb

.PHONY: release-digests release-digests-fault release-digests-write

# $(call digests_check,LIST): each line "RELEASE FILE DIGEST" below the comments, every file
# present with that digest
digests_check = awk '/^\#/ {next} NF != 3 || $$3 !~ /^[0-9a-f]{64}$$/ {print FILENAME ": unparsed line " FNR ": " $$0 > "/dev/stderr"; \
	  bad = 1; next} {print $$3 "  " $$2} END {exit bad}' $(1) > $(1).sha256 \
	  && sha256sum --strict --check $(1).sha256

release-digests: $(PART_PLACE_DIR)/final.odb $(TOP_PLACE_DIR)/final.odb $(ECO1_DIR)/final.odb $(ECO2_DIR)/final.odb \
  $(ECO3_DIR)/final.odb $(ECO4_PART_DIR)/final.odb $(ECO4_DIR)/final.odb $(ECO5_PART_DIR)/final.odb $(ECO5_DIR)/final.odb
	@mkdir -p build/releases
	@cp $(RELEASE_DIGESTS) build/releases/digests.txt
	@$(call digests_check,build/releases/digests.txt) > build/releases/check.log 2>&1 \
	  || { cat build/releases/check.log; echo "$@: a released database differs from its release"; exit 1; }
	@sed 's/^/  /' build/releases/check.log
	@echo "$@: the 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 databases equal their releases'"

# a list with one digest changed, and one with a line that does not read, must fail
release-digests-fault: $(PART_PLACE_DIR)/final.odb $(TOP_PLACE_DIR)/final.odb $(ECO1_DIR)/final.odb $(ECO2_DIR)/final.odb \
  $(ECO3_DIR)/final.odb $(ECO4_PART_DIR)/final.odb $(ECO4_DIR)/final.odb $(ECO5_PART_DIR)/final.odb $(ECO5_DIR)/final.odb
	@rm -rf build/releases/fault
	@mkdir -p build/releases/fault
	@awk '!/^#/ && !done {$$3 = substr($$3, 1, 63) (substr($$3, 64) == "0" ? "1" : "0"); done = 1} {print}' \
	  $(RELEASE_DIGESTS) > build/releases/fault/changed.txt
	@sed '0,/^[0-9]/ s/^\([0-9.]*\) /\1 extra /' $(RELEASE_DIGESTS) > build/releases/fault/unread.txt
	@for fault in changed unread; do \
	  if ( $(call digests_check,build/releases/fault/$$fault.txt) ) > build/releases/fault/$$fault.log 2>&1; then \
	    echo "$@: the $$fault list passed"; exit 1; \
	  fi; \
	done
	@grep -q 'FAILED$$' build/releases/fault/changed.log || { echo "$@: the changed list failed, but not on a digest"; exit 1; }
	@grep -q 'unparsed line' build/releases/fault/unread.log || { echo "$@: the unread list failed, but not on the line"; exit 1; }
	@echo "$@: the changed digest fails, as it must: $$(grep -m 1 'FAILED$$' build/releases/fault/changed.log)"
	@echo "$@: the unread line fails, as it must: $$(grep -m 1 'unparsed' build/releases/fault/unread.log)"

# the generator, run once on the release builds: RELEASE_BUILD names the build folder of each
# release, as in RELEASE_BUILD_1.0=/path/to/build RELEASE_BUILD_1.1=/path/to/build
# RELEASE_BUILD_1.2=/path/to/build RELEASE_BUILD_1.3=/path/to/build RELEASE_BUILD_1.4=/path/to/build
# RELEASE_BUILD_1.5=/path/to/build
release-digests-write:
	@test -n "$(RELEASE_BUILD_1.0)" -a -n "$(RELEASE_BUILD_1.1)" -a -n "$(RELEASE_BUILD_1.2)" \
	  -a -n "$(RELEASE_BUILD_1.3)" -a -n "$(RELEASE_BUILD_1.4)" -a -n "$(RELEASE_BUILD_1.5)" \
	  || { echo "$@: set RELEASE_BUILD_1.0 to RELEASE_BUILD_1.5"; exit 1; }
	@{ echo "# SHA-256 of the released databases: release, file, digest"; \
	  echo "# written by 'make release-digests-write' (scripts/releases.mk) from the release builds"; \
	  for entry in $(RELEASE_FILES); do \
	    release=$${entry%%=*}; file=$${entry#*=}; \
	    case $$release in 1.0) root="$(RELEASE_BUILD_1.0)";; 1.1) root="$(RELEASE_BUILD_1.1)";; 1.2) root="$(RELEASE_BUILD_1.2)";; 1.3) root="$(RELEASE_BUILD_1.3)";; 1.4) root="$(RELEASE_BUILD_1.4)";; *) root="$(RELEASE_BUILD_1.5)";; esac; \
	    source=$$root/$${file#build/}; \
	    [ -s $$source ] || { echo "$@: $$source is missing" >&2; exit 1; }; \
	    echo "$$release $$file $$(sha256sum $$source | cut -d ' ' -f 1)"; \
	  done; } > $(RELEASE_DIGESTS).new && mv $(RELEASE_DIGESTS).new $(RELEASE_DIGESTS)
	@cat $(RELEASE_DIGESTS)

# Release 2.0, the 1.12 GHz grade: both levels' databases must come out of every build of the
# grade unchanged too. runs/release_digests_2.0.txt holds their digests, written by
# release-digests-2.0-write from a grade build; make signoff checks them after the grade's build.
GRADE_DIGESTS = runs/release_digests_2.0.txt
GRADE_DIGEST_PART = build/pnr/pls_part_1120mhz
GRADE_DIGEST_TOP = build/pnr/pls_top_1120mhz
GRADE_RELEASE_FILES = $(foreach dir,$(GRADE_DIGEST_PART) $(GRADE_DIGEST_TOP),$(foreach file,final.def final.v final.odb,$(dir)/$(file)))

.PHONY: release-digests-2.0 release-digests-2.0-fault release-digests-2.0-write

release-digests-2.0: $(GRADE_DIGEST_PART)/final.odb $(GRADE_DIGEST_TOP)/final.odb
	@mkdir -p build/releases
	@cp $(GRADE_DIGESTS) build/releases/digests_2.0.txt
	@$(call digests_check,build/releases/digests_2.0.txt) > build/releases/check_2.0.log 2>&1 \
	  || { cat build/releases/check_2.0.log; echo "$@: a database of the grade differs from release 2.0"; exit 1; }
	@sed 's/^/  /' build/releases/check_2.0.log
	@echo "$@: both levels of the 1.12 GHz grade equal release 2.0's databases"

# the 2.0 list with its last digest changed must fail, on that digest
release-digests-2.0-fault: $(GRADE_DIGEST_PART)/final.odb $(GRADE_DIGEST_TOP)/final.odb
	@rm -rf build/releases/fault_2.0
	@mkdir -p build/releases/fault_2.0
	@awk '{line[NR] = $$0} !/^#/ {last = NR} END {for (n = 1; n <= NR; n++) {if (n == last) {split(line[n], f, " "); \
	  d = f[3]; d = substr(d, 1, 63) (substr(d, 64) == "0" ? "1" : "0"); print f[1] " " f[2] " " d} else print line[n]}}' \
	  $(GRADE_DIGESTS) > build/releases/fault_2.0/changed.txt
	@if ( $(call digests_check,build/releases/fault_2.0/changed.txt) ) > build/releases/fault_2.0/changed.log 2>&1; then \
	  echo "$@: the changed list passed"; exit 1; \
	fi
	@grep -q 'FAILED$$' build/releases/fault_2.0/changed.log || { echo "$@: the changed list failed, but not on a digest"; exit 1; }
	@echo "$@: the changed digest fails, as it must: $$(grep -m 1 'FAILED$$' build/releases/fault_2.0/changed.log)"

# the generator, run once on a grade build: RELEASE_BUILD_2.0 names its build folder
release-digests-2.0-write:
	@test -n "$(RELEASE_BUILD_2.0)" || { echo "$@: set RELEASE_BUILD_2.0"; exit 1; }
	@{ echo "# SHA-256 of the released databases of release 2.0, the 1.12 GHz grade: release, file, digest"; \
	  echo "# written by 'make release-digests-2.0-write' (scripts/releases.mk) from a grade build"; \
	  for file in $(GRADE_RELEASE_FILES); do \
	    source=$(RELEASE_BUILD_2.0)/$${file#build/}; \
	    [ -s $$source ] || { echo "$@: $$source is missing" >&2; exit 1; }; \
	    echo "2.0 $$file $$(sha256sum $$source | cut -d ' ' -f 1)"; \
	  done; } > $(GRADE_DIGESTS).new && mv $(GRADE_DIGESTS).new $(GRADE_DIGESTS)
	@cat $(GRADE_DIGESTS)

# Releases 1.6 and 2.1, ECO 6 on the 1.5 and the 2.0 top: both ECO tops' databases must come
# out of every build unchanged. runs/release_digests_eco6.txt holds their digests, written by
# release-digests-eco6-write from a build; make signoff checks them after both ECO tops.
ECO6_DIGESTS = runs/release_digests_eco6.txt
ECO6_RELEASE_FILES = $(foreach file,final.def final.v final.odb,1.6=build/pnr/pls_top_eco6/$(file)) \
  $(foreach file,final.def final.v final.odb,2.1=build/pnr/pls_top_1120mhz_eco6/$(file))

.PHONY: release-digests-eco6 release-digests-eco6-fault release-digests-eco6-write

release-digests-eco6: build/pnr/pls_top_eco6/final.def build/pnr/pls_top_1120mhz_eco6/final.def
	@mkdir -p build/releases
	@cp $(ECO6_DIGESTS) build/releases/digests_eco6.txt
	@$(call digests_check,build/releases/digests_eco6.txt) > build/releases/check_eco6.log 2>&1 \
	  || { cat build/releases/check_eco6.log; echo "$@: an ECO 6 top differs from its release"; exit 1; }
	@sed 's/^/  /' build/releases/check_eco6.log
	@echo "$@: both ECO 6 tops equal the databases of releases 1.6 and 2.1"

# the list with its last digest changed must fail, on that digest
release-digests-eco6-fault: build/pnr/pls_top_eco6/final.def build/pnr/pls_top_1120mhz_eco6/final.def
	@rm -rf build/releases/fault_eco6
	@mkdir -p build/releases/fault_eco6
	@awk '{line[NR] = $$0} !/^#/ {last = NR} END {for (n = 1; n <= NR; n++) {if (n == last) {split(line[n], f, " "); \
	  d = f[3]; d = substr(d, 1, 63) (substr(d, 64) == "0" ? "1" : "0"); print f[1] " " f[2] " " d} else print line[n]}}' \
	  $(ECO6_DIGESTS) > build/releases/fault_eco6/changed.txt
	@if ( $(call digests_check,build/releases/fault_eco6/changed.txt) ) > build/releases/fault_eco6/changed.log 2>&1; then \
	  echo "$@: the changed list passed"; exit 1; \
	fi
	@grep -q 'FAILED$$' build/releases/fault_eco6/changed.log || { echo "$@: the changed list failed, but not on a digest"; exit 1; }
	@echo "$@: the changed digest fails, as it must: $$(grep -m 1 'FAILED$$' build/releases/fault_eco6/changed.log)"

# the generator, run once on a build: RELEASE_BUILD_ECO6 names its build folder
release-digests-eco6-write:
	@test -n "$(RELEASE_BUILD_ECO6)" || { echo "$@: set RELEASE_BUILD_ECO6"; exit 1; }
	@{ echo "# SHA-256 of the released databases of releases 1.6 and 2.1 (ECO 6): release, file, digest"; \
	  echo "# written by 'make release-digests-eco6-write' (scripts/releases.mk) from a build"; \
	  for entry in $(ECO6_RELEASE_FILES); do \
	    release=$${entry%%=*}; file=$${entry#*=}; source=$(RELEASE_BUILD_ECO6)/$${file#build/}; \
	    [ -s $$source ] || { echo "$@: $$source is missing" >&2; exit 1; }; \
	    echo "$$release $$file $$(sha256sum $$source | cut -d ' ' -f 1)"; \
	  done; } > $(ECO6_DIGESTS).new && mv $(ECO6_DIGESTS).new $(ECO6_DIGESTS)
	@cat $(ECO6_DIGESTS)

# Releases 1.7 and 2.2, ECO 7 on the 1.6 and the 2.1 top: both ECO tops' databases must come
# out of every build unchanged. runs/release_digests_eco7.txt holds their digests, written by
# release-digests-eco7-write from a build; make signoff checks them after both ECO tops.
ECO7_DIGESTS = runs/release_digests_eco7.txt
ECO7_RELEASE_FILES = $(foreach file,final.def final.v final.odb,1.7=build/pnr/pls_top_eco7/$(file)) \
  $(foreach file,final.def final.v final.odb,2.2=build/pnr/pls_top_1120mhz_eco7/$(file))

.PHONY: release-digests-eco7 release-digests-eco7-fault release-digests-eco7-write

release-digests-eco7: build/pnr/pls_top_eco7/final.def build/pnr/pls_top_1120mhz_eco7/final.def
	@mkdir -p build/releases
	@cp $(ECO7_DIGESTS) build/releases/digests_eco7.txt
	@$(call digests_check,build/releases/digests_eco7.txt) > build/releases/check_eco7.log 2>&1 \
	  || { cat build/releases/check_eco7.log; echo "$@: an ECO 7 top differs from its release"; exit 1; }
	@sed 's/^/  /' build/releases/check_eco7.log
	@echo "$@: both ECO 7 tops equal the databases of releases 1.7 and 2.2"

# the list with its last digest changed must fail, on that digest
release-digests-eco7-fault: build/pnr/pls_top_eco7/final.def build/pnr/pls_top_1120mhz_eco7/final.def
	@rm -rf build/releases/fault_eco7
	@mkdir -p build/releases/fault_eco7
	@awk '{line[NR] = $$0} !/^#/ {last = NR} END {for (n = 1; n <= NR; n++) {if (n == last) {split(line[n], f, " "); \
	  d = f[3]; d = substr(d, 1, 63) (substr(d, 64) == "0" ? "1" : "0"); print f[1] " " f[2] " " d} else print line[n]}}' \
	  $(ECO7_DIGESTS) > build/releases/fault_eco7/changed.txt
	@if ( $(call digests_check,build/releases/fault_eco7/changed.txt) ) > build/releases/fault_eco7/changed.log 2>&1; then \
	  echo "$@: the changed list passed"; exit 1; \
	fi
	@grep -q 'FAILED$$' build/releases/fault_eco7/changed.log || { echo "$@: the changed list failed, but not on a digest"; exit 1; }
	@echo "$@: the changed digest fails, as it must: $$(grep -m 1 'FAILED$$' build/releases/fault_eco7/changed.log)"

# the generator, run once on a build: RELEASE_BUILD_ECO7 names its build folder
release-digests-eco7-write:
	@test -n "$(RELEASE_BUILD_ECO7)" || { echo "$@: set RELEASE_BUILD_ECO7"; exit 1; }
	@{ echo "# SHA-256 of the released databases of releases 1.7 and 2.2 (ECO 7): release, file, digest"; \
	  echo "# written by 'make release-digests-eco7-write' (scripts/releases.mk) from a build"; \
	  for entry in $(ECO7_RELEASE_FILES); do \
	    release=$${entry%%=*}; file=$${entry#*=}; source=$(RELEASE_BUILD_ECO7)/$${file#build/}; \
	    [ -s $$source ] || { echo "$@: $$source is missing" >&2; exit 1; }; \
	    echo "$$release $$file $$(sha256sum $$source | cut -d ' ' -f 1)"; \
	  done; } > $(ECO7_DIGESTS).new && mv $(ECO7_DIGESTS).new $(ECO7_DIGESTS)
	@cat $(ECO7_DIGESTS)
