# Spare cell reports

# Reach limits in um, the plan's figure on both levels (Implementation plan, section Count and reach)
SPARE_REACH_PARTITION_1GHZ ?= 35
SPARE_REACH_TOP_1GHZ ?= 35

SPARE_REPORTS ?= $(BUILD)/reports/spares

# Name the grade's layouts through LAYOUT
# This file is read before the grade's rules set PARTITION_1GHZ_LAYOUT and TOP_1GHZ_LAYOUT, and a prerequisite is
# expanded where it is read, so those two would still be empty here.
spare_partition_def := $(LAYOUT)/mxu_partition_1ghz/final.def
spare_top_def := $(LAYOUT)/mxu_top_1ghz/final.def

spare_liberty = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavor,RVT LVT SLVT,\
  $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_*.lib*)))
spare_report = $(PYTHON) scripts/spare_report.py --liberty $(spare_liberty) --level $(1) --def $(2) \
  --settings flow/$(1)/setup.tcl --reach-limit $(3) --out $(4).txt --json $(4).json

# Report both levels of the grade
# The top runs even when the partition fails, and the target fails if either did.
spare-report-1ghz: $(spare_partition_def) $(spare_top_def)
	@mkdir -p $(SPARE_REPORTS)
	@status=0; \
	$(call spare_report,mxu_partition_1ghz,$(spare_partition_def),$(SPARE_REACH_PARTITION_1GHZ),$(SPARE_REPORTS)/mxu_partition_1ghz) \
	  || status=1; \
	$(call spare_report,mxu_top_1ghz,$(spare_top_def),$(SPARE_REACH_TOP_1GHZ),$(SPARE_REPORTS)/mxu_top_1ghz) \
	  || status=1; \
	exit $$status

# Report the grade's top after ECO 2, with the spares that the change took
spare_eco2_def := $(LAYOUT)/mxu_top_1ghz_eco2/final.def

spare-report-eco2: $(spare_eco2_def)
	@mkdir -p $(SPARE_REPORTS)
	@$(call spare_report,mxu_top_1ghz,$(spare_eco2_def),$(SPARE_REACH_TOP_1GHZ),$(SPARE_REPORTS)/mxu_top_1ghz_eco2)

# Bad cases on copies of the top
# Each copy of the top's final DEF is altered in one way, and the report must exit non-zero with the FAIL line given.
#   far    group 04, which serves the top's farthest cell, moved 60 um (60000 DEF units) to the right
#   loose  the B input of spare_00_nand2_0 moved off its tie net onto the scan net of spare_00_ff_1, output still open
#   slvt   spare_00_inv_0 swapped to its SLVT twin
spare_bad = $(SPARE_REPORTS)/bad
spare_bad_far = awk '$$1 == "-" && $$2 ~ /^spare_04_/ && $$5 ~ /^(PLACED|FIXED)$$/ { $$7 += 60000 } 1'
spare_bad_loose = sed -e 's/ ( spare_00_nand2_0 B )//' -e 's/^\(\s*- spare_00_ff_1_scan \)/\1( spare_00_nand2_0 B ) /'
spare_bad_slvt = sed -e 's/^\(\s*- spare_00_inv_0 INVx1_ASAP7_75t_\)R /\1SL /'

# Alter the copy, check that it differs, and expect the report to refuse it
define spare_bad_case
@echo "spare-report-bad: $(1), expecting \"$(2)\""
@$(spare_bad_$(1)) $(spare_top_def) > $(spare_bad)/$(1).def
@! cmp -s $(spare_top_def) $(spare_bad)/$(1).def || { echo "spare-report-bad: FAIL, the $(1) change did not apply"; exit 1; }
@if $(call spare_report,mxu_top_1ghz,$(spare_bad)/$(1).def,$(SPARE_REACH_TOP_1GHZ),$(spare_bad)/$(1)) > $(spare_bad)/$(1).log; then \
	  cat $(spare_bad)/$(1).log; echo "spare-report-bad: FAIL, the $(1) case passed"; exit 1; fi
@grep -F "$(2)" $(spare_bad)/$(1).log || { tail -20 $(spare_bad)/$(1).log; \
	  echo "spare-report-bad: FAIL, the $(1) case was refused for another reason"; exit 1; }
endef

spare-report-bad: $(spare_top_def)
	@mkdir -p $(spare_bad)
	$(call spare_bad_case,far,check reach: FAIL)
	$(call spare_bad_case,loose,check tie: FAIL)
	$(call spare_bad_case,slvt,check slvt: FAIL)
	@echo "spare-report-bad: PASS, every bad case was refused"

.PHONY: spare-report-1ghz spare-report-bad
