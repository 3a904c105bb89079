# Timing views against the routed levels
# Each level's Liberty is placed as one cell in a wrapper netlist and timed with the level's port constraints in
# each mode at each corner, with 1.0 on the cell as the core sets it. The routed level is timed on sign-off's
# parasitics with the same constraints, and each port group's largest difference must stay within 5 ps or be an
# accepted finding in scripts/view_findings.tsv within its bound. make handoff-views-bad shows the check refusing
# moved views.

# Read the rules once, whether the Makefile or the hand-off rules include them
ifndef handoff_views_included
handoff_views_included := 1

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_LAYOUT ?= $(abspath $(BUILD)/layout)
HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/signoff)
HANDOFF_TIMER ?= sta
TOP_VIEWS ?= $(BUILD)/layout/mxu_top/views
HANDOFF_VIEWS_LIMIT ?= 5
HANDOFF_VIEWS_FINDINGS ?= scripts/view_findings.tsv
HANDOFF_VIEWS_WORK ?= $(HANDOFF_WORK)/views
HANDOFF_VIEWS_SDC ?= constraints
HANDOFF_VIEWS_TIMEOUT ?= 1800

view_levels := mxu_partition mxu_top
view_modes := func mbist shift
view_corners := slow typical fast
view_spef_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_partition_views = $(HANDOFF_LAYOUT)/mxu_partition/views
view_latency = $(if $(filter mxu_top,$(1)),$(TOP_VIEWS),$(view_partition_views))/$(1)_$(2).latency
view_macros = $(if $(filter mxu_top,$(1)),fakeram7_64x256 fakeram7_256x32,fakeregfile_128x64)
view_blocks = $(if $(filter mxu_top,$(1)),$(view_partition_views)/mxu_partition_$(2).lib)
view_extraction = $(if $(filter mxu_top,$(1)),$(TOP_VIEWS),$(HANDOFF_LAYOUT)/mxu_partition)/views.spef
view_seq_dir = $(HANDOFF_SIGNOFF)/$(1)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
view_seq_libs = $(foreach flavor,LVT RVT SLVT,$(call view_seq_dir,$(1))/asap7sc7p5t_SEQ_$(flavor)_$(call view_spef_tag,$(2))_nldm_220123.lib)
view_reports := $(foreach level,$(view_levels),$(HANDOFF)/$(level)/$(level)_view_compare.txt)

# Cell delay derates of the view, early and late, as the core sets them: the view's arcs hold the sign-off derates
view_derate_view := 1.0 1.0

# Allow the warnings of fill and tap cells, which have no timing, and of the macros and blocks that the
# constraints derate, which the wrapper does not hold
view_expected_warnings := Warning 198: .* module (FILLER|TAPCELL)\w* not found|Warning 354: .* cell '(fakeram7|fakeregfile|mxu_partition)\w*' not found

# $(call view_timing,LEVEL,MODE,CORNER,SESSION,SETTINGS,OUT) runs one timer session
define view_timing
@mkdir -p $(@D)
@echo "handoff-views: $(1) $(4), mode $(2), $(3) corner"
@start=$$(date +%s); env COMPARE_LEVEL=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SESSION=$(4) COMPARE_OUT=$(6).partial \
  COMPARE_SDC=$(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix)_views.sdc COMPARE_LATENCY=$(call view_latency,$(1),$(3)) $(5) \
  timeout $(HANDOFF_VIEWS_TIMEOUT) $(HANDOFF_TIMER) -no_init -exit -threads 1 scripts/view_timing.tcl > $(6).log 2>&1 \
  || { tail -20 $(6).log; echo "handoff-views: FAIL, $(1) $(4) session, mode $(2), $(3) corner"; exit 1; }; \
  echo "handoff-views: $(1) $(4), mode $(2), $(3) corner, took $$(( $$(date +%s) - start )) s"
@grep -q "^view_timing: [0-9]* ports timed" $(6).log \
  || { tail -20 $(6).log; echo "handoff-views: FAIL, $(1) $(4) session ended without its count, see $(6).log"; exit 1; }
@! grep -iE "warning|error" $(6).log | grep -vE "$(view_expected_warnings)" \
  || { echo "handoff-views: FAIL, $(1) $(4) session gave the warnings above, see $(6).log"; exit 1; }
@mv $(6).partial $(6)
endef

# Wrapper netlist of each level, from its slow view
define view_wrapper
$(HANDOFF_VIEWS_WORK)/$(1)_wrapper.v: $(HANDOFF)/$(1)/$(1)_slow.lib scripts/view_wrapper.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/view_wrapper.py --liberty $$< --cell $(1) --module $(1)_wrapper --out $$@
endef

$(foreach level,$(view_levels),$(eval $(call view_wrapper,$(level))))

# Timer sessions of each mode and corner
# The routed level is timed on sign-off's parasitics, and again on the wires that the view was written from. The
# view is timed with 1.0 on its cell as the core sets it. A group beyond the limit must be listed as an accepted
# finding, within its bound.
define view_sessions
$(HANDOFF_VIEWS_WORK)/$(1)_$(2)_$(3)_routed.tsv: $(HANDOFF_LAYOUT)/$(1)/final.v \
    $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call view_spef_tag,$(3)).spef $(call view_seq_libs,$(1),$(3)) $(call view_blocks,$(1),$(3)) \
    $(call view_latency,$(1),$(3)) $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix).sdc $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix)_views.sdc scripts/view_timing.tcl
	$$(call view_timing,$(1),$(2),$(3),routed,COMPARE_NETLIST=$(HANDOFF_LAYOUT)/$(1)/final.v \
	  COMPARE_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call view_spef_tag,$(3)).spef \
	  COMPARE_SEQ_DIR=$(call view_seq_dir,$(1)) COMPARE_MACROS="$(call view_macros,$(1))" COMPARE_BLOCK_LIBS="$(call view_blocks,$(1),$(3))",$$@)

$(HANDOFF_VIEWS_WORK)/$(1)_$(2)_$(3)_extracted.tsv: $(HANDOFF_LAYOUT)/$(1)/final.v $(call view_extraction,$(1),$(3)) \
    $(call view_seq_libs,$(1),$(3)) $(call view_blocks,$(1),$(3)) \
    $(call view_latency,$(1),$(3)) $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix).sdc $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix)_views.sdc scripts/view_timing.tcl
	$$(call view_timing,$(1),$(2),$(3),extracted,COMPARE_NETLIST=$(HANDOFF_LAYOUT)/$(1)/final.v \
	  COMPARE_SPEF=$(call view_extraction,$(1),$(3)) \
	  COMPARE_SEQ_DIR=$(call view_seq_dir,$(1)) COMPARE_MACROS="$(call view_macros,$(1))" COMPARE_BLOCK_LIBS="$(call view_blocks,$(1),$(3))",$$@)

$(HANDOFF_VIEWS_WORK)/$(1)_$(2)_$(3)_view.tsv: $(HANDOFF)/$(1)/$(1)_$(3).lib $(HANDOFF_VIEWS_WORK)/$(1)_wrapper.v \
    $(call view_latency,$(1),$(3)) $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix).sdc $(HANDOFF_VIEWS_SDC)/$(1)$(handoff_suffix)_views.sdc scripts/view_timing.tcl
	$$(call view_timing,$(1),$(2),$(3),view,COMPARE_VIEW=$$< COMPARE_WRAPPER=$(HANDOFF_VIEWS_WORK)/$(1)_wrapper.v \
	  COMPARE_CELL_DERATE="$(view_derate_view)",$$@)
endef

$(foreach level,$(view_levels),$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
  $(eval $(call view_sessions,$(level),$(mode),$(corner))))))

# Report of each level, which the manifest lists
view_tables = $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
  $(foreach session,routed view extracted,$(HANDOFF_VIEWS_WORK)/$(1)_$(mode)_$(corner)_$(session).tsv)))
view_runs = $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
  --run $(mode) $(corner) $(foreach session,routed view extracted,$(HANDOFF_VIEWS_WORK)/$(1)_$(mode)_$(corner)_$(session).tsv)))

define view_report
$(HANDOFF)/$(1)/$(1)_view_compare.txt: $(call view_tables,$(1)) $(HANDOFF_VIEWS_FINDINGS) scripts/view_compare.py
	@mkdir -p $$(@D)
	@echo "handoff-views: comparing $(1) in $(words $(view_modes)) modes at $(words $(view_corners)) corners"
	@$(PYTHON) scripts/view_compare.py --level $(1) --limit $(HANDOFF_VIEWS_LIMIT) --findings $(HANDOFF_VIEWS_FINDINGS) \
	  --out $$@.partial $(call view_runs,$(1)) || { echo "handoff-views: FAIL, $(1), see $$@.partial"; exit 1; }
	@mv $$@.partial $$@
	@echo "handoff-views: wrote $$@"
endef

$(foreach level,$(view_levels),$(eval $(call view_report,$(level))))

handoff-views: $(view_reports)

# The hand-off takes each level's comparison, which the manifest lists with the views
handoff_files += $(view_reports)
$(HANDOFF)/MANIFEST.tsv: $(view_reports)

# Refuse a view with one group's arcs moved by 20 ps
# Each copy of the partition's slow view is timed in functional mode against the routed partition. Moving the op_*
# setup arcs puts an unlisted group beyond the limit. Moving the drain_data clock-to-output arcs 20 ps earlier,
# against a list that accepts that group within 10 ps, puts a listed group beyond its bound.
view_bad := $(HANDOFF_VIEWS_WORK)/bad
view_bad_cases := op_setup drain_bound
view_bad_op_setup := --pins 'op_*' --type setup_rising --shift 20
view_bad_op_setup_findings := $(HANDOFF_VIEWS_FINDINGS)
view_bad_op_setup_reason := func slow op_\* setup: [-+][0-9.]* ps at .*not listed
view_bad_drain_bound := --pins 'drain_data*' --type rising_edge --shift -20
view_bad_drain_bound_findings := tests/cases/views_bad/drain_bound_findings.tsv
view_bad_drain_bound_reason := func slow drain_data late: [-+][0-9.]* ps at .*beyond the listed 10 ps

define view_bad_case
$(view_bad)/$(1)/mxu_partition_slow.lib: $(HANDOFF)/mxu_partition/mxu_partition_slow.lib scripts/view_shift.py
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/view_shift.py --liberty $$< $(view_bad_$(1)) --out $$@

$(view_bad)/$(1)/mxu_partition_func_slow_view.tsv: $(view_bad)/$(1)/mxu_partition_slow.lib $(HANDOFF_VIEWS_WORK)/mxu_partition_wrapper.v \
    $(call view_latency,mxu_partition,slow) $(HANDOFF_VIEWS_SDC)/mxu_partition$(handoff_suffix).sdc $(HANDOFF_VIEWS_SDC)/mxu_partition$(handoff_suffix)_views.sdc scripts/view_timing.tcl
	$$(call view_timing,mxu_partition,func,slow,view,COMPARE_VIEW=$$< COMPARE_WRAPPER=$(HANDOFF_VIEWS_WORK)/mxu_partition_wrapper.v \
	  COMPARE_CELL_DERATE="$(view_derate_view)",$$@)

handoff-views-bad-$(1): $(HANDOFF_VIEWS_WORK)/mxu_partition_func_slow_routed.tsv $(HANDOFF_VIEWS_WORK)/mxu_partition_func_slow_extracted.tsv \
    $(view_bad)/$(1)/mxu_partition_func_slow_view.tsv $(view_bad_$(1)_findings) scripts/view_compare.py
	@echo "handoff-views-bad: the check must refuse the partition's slow view with $(view_bad_$(1))"
	@if $(PYTHON) scripts/view_compare.py --level mxu_partition --limit $(HANDOFF_VIEWS_LIMIT) --findings $(view_bad_$(1)_findings) \
	    --out $(view_bad)/$(1)/mxu_partition_view_compare.txt --run func slow $(HANDOFF_VIEWS_WORK)/mxu_partition_func_slow_routed.tsv \
	    $(view_bad)/$(1)/mxu_partition_func_slow_view.tsv $(HANDOFF_VIEWS_WORK)/mxu_partition_func_slow_extracted.tsv > $(view_bad)/$(1)/compare.log 2>&1; then \
	  cat $(view_bad)/$(1)/compare.log; echo "handoff-views-bad: FAIL, the bad view passed"; exit 1; fi
	@grep -E "FAIL" $(view_bad)/$(1)/compare.log
	@grep -qE "$(view_bad_$(1)_reason)" $(view_bad)/$(1)/compare.log \
	  || { echo "handoff-views-bad: FAIL, refused for another reason than the moved arcs"; exit 1; }
	@echo "handoff-views-bad: PASS, the view with $(view_bad_$(1)) was refused"
endef

$(foreach case,$(view_bad_cases),$(eval $(call view_bad_case,$(case))))

handoff-views-bad: $(foreach case,$(view_bad_cases),handoff-views-bad-$(case))

.PHONY: handoff-views handoff-views-bad $(foreach case,$(view_bad_cases),handoff-views-bad-$(case))

endif
