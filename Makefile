# Ilorin-MXU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Runs use four threads unless told otherwise
THREADS ?= 4
BUILD := build
PYTHON ?= python3

# Design sources
# Each level's file list comes from its design description, so that synthesis and sign-off read the same RTL.
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/mxu_partition.json)
TOP_RTL := $(call design_files,designs/mxu_top.json)

# Content stamps
# A stage is redone when the contents of its sources or its settings change, not their dates.
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the hash changes, and gives its name
# for the prerequisite list. Outputs of other stages stay ordinary prerequisites, since those are only
# rewritten when their own inputs change.
content_stamp = $(shell mkdir -p $(dir $(1)); hash=$$({ sha256sum $(sort $(2)) 2>&1; echo '$(3)'; } | sha256sum | cut -c1-64); \
  [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ] || echo "$$hash" > $(1); echo $(1))

# Hand-off source
# The top's hand-off set is built from the ECO'd top. Links under the build folder stand for each level's routed
# layout and last sign-off run, so that the hand-off rules name one folder per level.
HANDOFF_TOP_SOURCE ?= mxu_top_eco1
HANDOFF_LAYOUT ?= $(abspath $(BUILD)/handoff-source/layout)
HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/handoff-source/signoff)
TOP_VIEWS ?= $(BUILD)/layout/$(HANDOFF_TOP_SOURCE)/views
handoff_source_links := $(shell for kind in layout signoff; do mkdir -p $(BUILD)/handoff-source/$$kind \
  && ln -sfn $(abspath $(BUILD))/$$kind/mxu_partition $(BUILD)/handoff-source/$$kind/mxu_partition \
  && ln -sfn $(abspath $(BUILD))/$$kind/$(HANDOFF_TOP_SOURCE) $(BUILD)/handoff-source/$$kind/mxu_top; done)

# Tool and flow rules
include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)

# Placed partition, which the early check takes once it exists
PARTITION_PLACED_DEF ?= $(BUILD)/layout/mxu_partition/3_place.def

# Partition timing views at the top
# Sign-off needs all three corners or none. With only some written, the early check leaves them all out.
PARTITION_VIEWS ?= $(BUILD)/layout/mxu_partition/views
partition_view_files = $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/mxu_partition_$(corner).lib)
missing_partition_views = $(if $(wildcard $(partition_view_files)),$(filter-out $(wildcard $(partition_view_files)),$(partition_view_files)))

# Sign-off checks on the sources
# Mutants run since the bench passed, and coverage since RTL freeze.
CHECK_GROUPS ?= lock,design,bench,mutants,coverage
# Every level runs even when one before it fails, and the target fails if any did. The ECO'd top is judged on the
# patched copy of the RTL and the bench.
check: eco1-sources
	@echo "check: mxu_partition"; \
	signoff run signoff/mxu_partition.toml --only $(CHECK_GROUPS) -j $(THREADS) --out $(BUILD)/signoff-check-partition; \
	partition=$$?; \
	echo "check: mxu_top"; \
	signoff run signoff/mxu_top.toml --only $(CHECK_GROUPS) -j $(THREADS) --out $(BUILD)/signoff-check-top; \
	top=$$?; \
	echo "check: mxu_top_eco1"; \
	signoff run signoff/mxu_top_eco1.toml --only $(CHECK_GROUPS) -j $(THREADS) --out $(BUILD)/signoff-check-top-eco1; \
	eco1=$$?; \
	echo "check: mxu_partition exit $$partition, mxu_top exit $$top, mxu_top_eco1 exit $$eco1"; \
	test $$partition = 0 && test $$top = 0 && test $$eco1 = 0

# Early sign-off on every level
# The partition is judged on its placed layout once there is one, else on its synthesized netlist.
# The top and the ECO'd top are judged on their synthesized netlists.
early: synth-partition synth-top synth-eco1
	@partition=$(firstword $(wildcard $(PARTITION_PLACED_DEF)) $(SYNTH_PARTITION_NETLIST)); \
	echo "early: mxu_partition on $$partition"; \
	signoff run signoff/mxu_partition.toml --early $$partition -j $(THREADS) --out $(BUILD)/signoff-early-partition
	@echo "early: mxu_top on $(SYNTH_TOP_NETLIST)"
	$(if $(missing_partition_views),@echo "early: the partition has no $(notdir $(missing_partition_views)) yet and the top is judged without its views")
	signoff run signoff/mxu_top.toml --early $(SYNTH_TOP_NETLIST) -j $(THREADS) --out $(BUILD)/signoff-early-top \
	  $(if $(missing_partition_views),-D partition_views=$(BUILD)/layout/mxu_partition/views-incomplete)
	@echo "early: mxu_top_eco1 on $(SYNTH_ECO1_NETLIST)"
	signoff run signoff/mxu_top_eco1.toml --early $(SYNTH_ECO1_NETLIST) -j $(THREADS) --out $(BUILD)/signoff-early-top-eco1 \
	  $(if $(missing_partition_views),-D partition_views=$(BUILD)/layout/mxu_partition/views-incomplete)

# Lock and design checks and early sign-off of the 1 GHz speed grade
# Each level of the grade reads the RTL and bench of the level that it derives from, whose bench, mutant and coverage
# checks run in check, so its own checks here are the lock and the design file. Its synthesized netlists are judged
# early, the top with the grade's partition views once they exist.
PARTITION_1GHZ_PLACED_DEF ?= $(BUILD)/layout/mxu_partition_1ghz/3_place.def
partition_1ghz_view_files = $(foreach corner,slow typical fast,$(PARTITION_1GHZ_VIEWS)/mxu_partition_$(corner).lib)
missing_partition_1ghz_views = $(filter-out $(wildcard $(partition_1ghz_view_files)),$(partition_1ghz_view_files))

check-1ghz:
	@echo "check-1ghz: mxu_partition_1ghz"; \
	signoff run signoff/mxu_partition_1ghz.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff-check-partition-1ghz; \
	partition=$$?; \
	echo "check-1ghz: mxu_top_1ghz"; \
	signoff run signoff/mxu_top_1ghz.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff-check-top-1ghz; \
	top=$$?; \
	echo "check-1ghz: mxu_partition_1ghz exit $$partition, mxu_top_1ghz exit $$top"; \
	test $$partition = 0 && test $$top = 0

early-1ghz: synth-partition-1ghz synth-top-1ghz
	@echo "early-1ghz: mxu_partition_1ghz on $(SYNTH_PARTITION_1GHZ_NETLIST)"
	signoff run signoff/mxu_partition_1ghz.toml --early $(SYNTH_PARTITION_1GHZ_NETLIST) -j $(THREADS) --out $(BUILD)/signoff-early-partition-1ghz
	@echo "early-1ghz: mxu_top_1ghz on $(SYNTH_TOP_1GHZ_NETLIST)"
	$(if $(missing_partition_1ghz_views),@echo "early-1ghz: the grade's partition has no $(notdir $(missing_partition_1ghz_views)) yet and the top is judged without its views")
	signoff run signoff/mxu_top_1ghz.toml --early $(SYNTH_TOP_1GHZ_NETLIST) -j $(THREADS) --out $(BUILD)/signoff-early-top-1ghz \
	  $(if $(missing_partition_1ghz_views),-D partition_views=$(BUILD)/layout/mxu_partition_1ghz/views-incomplete)

# Lock, design, bench, mutant and coverage checks and early sign-off of ECO 2
# ECO 2's bench is its own patch of the locked bench, so its level runs every source check. Its synthesized netlist
# is judged early with the grade's partition views once they exist.
check-eco2: eco2-sources
	signoff run signoff/mxu_top_1ghz_eco2.toml --only $(CHECK_GROUPS) -j $(THREADS) --out $(BUILD)/signoff-check-top-eco2

early-eco2: synth-eco2
	@echo "early-eco2: mxu_top_1ghz_eco2 on $(SYNTH_ECO2_NETLIST)"
	$(if $(missing_partition_1ghz_views),@echo "early-eco2: the grade's partition has no $(notdir $(missing_partition_1ghz_views)) yet and the top is judged without its views")
	signoff run signoff/mxu_top_1ghz_eco2.toml --early $(SYNTH_ECO2_NETLIST) -j $(THREADS) --out $(BUILD)/signoff-early-top-eco2 \
	  $(if $(missing_partition_1ghz_views),-D partition_views=$(BUILD)/layout/mxu_partition_1ghz/views-incomplete)

# Configuration check
validate:
	signoff validate signoff/mxu_partition.toml
	signoff validate signoff/mxu_top.toml
	signoff validate signoff/mxu_top_eco1.toml
	signoff validate signoff/mxu_partition_1ghz.toml
	signoff validate signoff/mxu_top_1ghz.toml
	signoff validate signoff/mxu_top_1ghz_eco2.toml

# Full sign-off
# Every level is rebuilt to GDS from the sources, ECO 1 on the top included, and sign-off judges the partition, the
# release 1.2 top and the ECO'd top, then the 1 GHz grade's partition and top. The project's own checks run on the
# ECO'd top's and on the 1 GHz top's routed netlists with the parasitics that sign-off extracted (the kit has one set
# of extraction rules, so the slow corner's file serves both corners). Every step runs even when one before it
# fails, and the target fails if any did.
# SIGNOFF_FLAGS passes options to each run, such as --record, which writes its figures to runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory route-partition || failed="$$failed route-partition"; \
	echo "signoff: mxu_partition"; \
	signoff run signoff/mxu_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_partition || failed="$$failed mxu_partition"; \
	$(MAKE) --no-print-directory route-top || failed="$$failed route-top"; \
	echo "signoff: mxu_top"; \
	signoff run signoff/mxu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_top || failed="$$failed mxu_top"; \
	$(MAKE) --no-print-directory route-eco1 eco1-frozen-check || failed="$$failed route-eco1"; \
	echo "signoff: mxu_top_eco1"; \
	signoff run signoff/mxu_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_top_eco1 || failed="$$failed mxu_top_eco1"; \
	$(MAKE) --no-print-directory checks-eco1 || failed="$$failed checks"; \
	$(MAKE) --no-print-directory route-partition-1ghz || failed="$$failed route-partition-1ghz"; \
	echo "signoff: mxu_partition_1ghz"; \
	signoff run signoff/mxu_partition_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_partition_1ghz || failed="$$failed mxu_partition_1ghz"; \
	$(MAKE) --no-print-directory route-top-1ghz || failed="$$failed route-top-1ghz"; \
	echo "signoff: mxu_top_1ghz"; \
	signoff run signoff/mxu_top_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_top_1ghz || failed="$$failed mxu_top_1ghz"; \
	$(MAKE) --no-print-directory checks-1ghz || failed="$$failed checks-1ghz"; \
	$(MAKE) --no-print-directory route-eco2 eco2-spares-check || failed="$$failed route-eco2"; \
	echo "signoff: mxu_top_1ghz_eco2"; \
	signoff run signoff/mxu_top_1ghz_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mxu_top_1ghz_eco2 || failed="$$failed mxu_top_1ghz_eco2"; \
	$(MAKE) --no-print-directory checks-eco2 spare-report-1ghz spare-report-eco2 || failed="$$failed checks-eco2"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, the partition, the top, the ECO'd top, the 1 GHz partition and top, the grade's top after ECO 2, and the project's checks"

# Continuous integration
# Each step runs even when an earlier one failed, so that one run shows every failure.
CI_STEPS ?= check place-partition equiv-partition abstract-partition place-top early floorplan-check floorplan-check-bad \
  check-1ghz early-1ghz check-eco2 early-eco2

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: step $$step failed"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

help:
	@echo "Targets:"
	@echo "  ci               the continuous-integration steps: $(CI_STEPS)"
	@echo "  signoff          every level to GDS with ECO 1 and the 1 GHz grade, sign-off of every level and the project's checks"
	@echo "  checks           the project's own checks; checks-bad shows each failing on a bad input"
	@echo "  mutant-seeds     mutant draws with seeds 2 to 4 on four levels, tabulated (outside CI and signoff)"
	@echo "  mutant-proofs    proofs of the spine's surviving mutants"
	@echo "  handoff          GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of both levels of both grades"
	@echo "  synth-partition  synthesize mxu_partition alone"
	@echo "  synth-top        synthesize mxu_top with the partition as a hardened block"
	@echo "  synth-eco1       synthesize the top with ECO 1's patch applied"
	@echo "  route-eco1       ECO 1 on the routed top of release 1.2, to GDS"
	@echo "  checks-eco1      the project's own checks on the ECO'd top"
	@echo "  route-partition-1ghz, route-top-1ghz  the 1 GHz speed grade's levels to GDS"
	@echo "  checks-1ghz      the project's own checks on the 1 GHz top"
	@echo "  check-1ghz, early-1ghz  lock and design checks and early sign-off of the 1 GHz levels"
	@echo "  synth-eco2, route-eco2  ECO 2 synthesized, and made on the spares of the grade's routed top"
	@echo "  check-eco2, early-eco2  source checks and early sign-off of the grade's top after ECO 2"
	@echo "  checks-eco2      the project's own checks on the grade's top after ECO 2"
	@echo "  spare-report-1ghz  spare cells of both levels of the grade, their share, area, leakage and reach"
	@echo "  equiv-partition  prove the partition's last netlist equal to its RTL"
	@echo "  equiv-top        prove the top's last netlist equal to its RTL, partitions at their pins"
	@echo "  check            sign-off lock, design and bench checks on every level, the ECO'd top included"
	@echo "  early            early sign-off of constraints on every level"
	@echo "  validate         read every sign-off configuration"
	@echo "Tools and their versions are listed in tools/README.rst."

.PHONY: check early validate help ci signoff check-1ghz early-1ghz check-eco2 early-eco2
