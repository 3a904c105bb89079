# Hand-off views
# The hand-off takes the routed layouts and the last sign-off run as they stand, after make signoff. They are
# named by absolute path, where no layout rule applies, so that a script changed since sign-off never reruns a
# layout stage here, and a missing one stops the target.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_LAYOUT ?= $(abspath $(BUILD)/layout)
HANDOFF_SIGNOFF ?= $(abspath $(BUILD)/signoff)
HANDOFF_TIMER ?= sta
TOP_VIEWS ?= $(BUILD)/layout/mxu_top/views
TOP_VIEW_SDC ?= constraints/mxu_top_views.sdc

handoff_levels := mxu_partition mxu_top

# Speed grade of the set, empty for 900 MHz; the grade's constraints and settings carry its name
HANDOFF_GRADE ?=
handoff_suffix = $(if $(HANDOFF_GRADE),_$(HANDOFF_GRADE))
handoff_modes := func mbist shift
handoff_corners := slow typical fast
handoff_spef_corners := SS TT FF
handoff_partition_views := $(HANDOFF_LAYOUT)/mxu_partition/views
handoff_spef_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Timing views and abstract of the top
# They are written like the partition's, one corner a session, from constraints without the driving cell.
top_view_scripts := flow/lib/setup.tcl flow/mxu_top/setup.tcl $(if $(HANDOFF_GRADE),flow/mxu_top$(handoff_suffix)/setup.tcl) \
  flow/lib/routed_timing.tcl flow/lib/stage_abstract.tcl flow/lib/view_derates.py \
  constraints/mxu_top$(handoff_suffix).sdc $(TOP_VIEW_SDC) $(VIEW_ROUTER_SETTINGS)
top_view_env = $(if $(HANDOFF_GRADE),$(top_$(HANDOFF_GRADE)_env),$(top_env)) LAYOUT_DIR=$(HANDOFF_LAYOUT)/mxu_top LAYOUT_VIEW_SDC=$(TOP_VIEW_SDC) LAYOUT_ABSTRACT_STAGE=final LAYOUT_VIEWS=$(TOP_VIEWS) \
  LAYOUT_VIEW_SPEF=$(abspath $(TOP_VIEWS)/views.spef) LAYOUT_VIEW_SETTINGS=$(VIEW_ROUTER_SETTINGS)
top_view_inputs := $(HANDOFF_LAYOUT)/mxu_top/final.odb $(foreach corner,$(handoff_corners),$(handoff_partition_views)/mxu_partition_$(corner).lib) \
  $(TOP_VIEWS)/views.spef
top_view_lefs = $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(handoff_partition_views)/mxu_partition.lef

# Wires of the routed top for its views, extracted as sign-off extracts them
$(TOP_VIEWS)/views.spef: $(HANDOFF_LAYOUT)/mxu_top/final.def $(handoff_partition_views)/mxu_partition.lef flow/lib/view_parasitics.tcl
	@mkdir -p $(@D)
	$(call view_parasitics,$(top_view_lefs),$(TOP_VIEWS)/view_parasitics.log)

$(TOP_VIEWS)/mxu_top_slow.lib $(TOP_VIEWS)/mxu_top.lef $(TOP_VIEWS)/mxu_top_slow.latency &: $(top_view_inputs) $(top_view_scripts)
	$(call layout_stage,$(top_view_env) LAYOUT_CORNER=slow,abstract,$(TOP_VIEWS)/abstract_slow.log)

$(TOP_VIEWS)/mxu_top_typical.lib $(TOP_VIEWS)/mxu_top_typical.latency &: $(top_view_inputs) $(top_view_scripts)
	$(call layout_stage,$(top_view_env) LAYOUT_CORNER=typical,abstract,$(TOP_VIEWS)/abstract_typical.log)

$(TOP_VIEWS)/mxu_top_fast.lib $(TOP_VIEWS)/mxu_top_fast.latency &: $(top_view_inputs) $(top_view_scripts)
	$(call layout_stage,$(top_view_env) LAYOUT_CORNER=fast,abstract,$(TOP_VIEWS)/abstract_fast.log)

top-views: $(foreach corner,$(handoff_corners),$(TOP_VIEWS)/mxu_top_$(corner).lib)

# Copied files
# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

handoff_view_source = $(if $(filter mxu_top,$(1)),$(TOP_VIEWS),$(handoff_partition_views))

$(foreach level,$(handoff_levels),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,$(HANDOFF_LAYOUT)/$(level)/final.gds))\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).def,$(HANDOFF_LAYOUT)/$(level)/final.def))\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).lef,$(call handoff_view_source,$(level))/$(level).lef))\
  $(foreach corner,$(handoff_corners),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).lib,$(call handoff_view_source,$(level))/$(level)_$(corner).lib)))\
  $(foreach corner,$(handoff_spef_corners),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef))))

# Routed netlists, with and without supply pins
define handoff_netlists
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supply.v &: $(HANDOFF_LAYOUT)/$(1)/final.odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: netlists of $(1)"
	@env HANDOFF_DB=$(HANDOFF_LAYOUT)/$(1)/final.odb HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/$(1)/$(1)_supply.v \
	  $$(call router_command,$(HANDOFF_WORK)/$(1)_netlist.log,scripts/handoff_netlist.tcl) > $(HANDOFF_WORK)/$(1)_netlist.out 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_netlist.out; echo "handoff: FAIL, netlists of $(1)"; exit 1; }
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_netlists,$(level))))

# Check of the stand-alone constraints
# The timer writes what it holds after reading the project's constraints, so a file sources nothing and every
# budget is a number. The check refuses a source command or an absolute path.
handoff_sdc_check = ! grep -nE '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[^[:space:]}"]+' $(1) \
  || { echo "handoff: FAIL, $(1) sources a file or names an absolute path"; exit 1; }

# Refuse a written file that sources another or names a path of this machine
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_WORK)
	@printf 'source /opt/signoff/sdc.tcl\nread_sdc /work/constraints/extra.sdc\n' > $(HANDOFF_WORK)/bad.sdc
	@echo "handoff-sdc-bad: the check must refuse $(HANDOFF_WORK)/bad.sdc"
	@if ( $(call handoff_sdc_check,$(HANDOFF_WORK)/bad.sdc) ); then \
	  echo "handoff-sdc-bad: FAIL, the bad file passed"; exit 1; fi
	@echo "handoff-sdc-bad: PASS, the bad file was refused"

# Scan chains and pin order
$(HANDOFF)/mxu_partition/mxu_partition_scan.txt: $(HANDOFF_LAYOUT)/mxu_partition/scan_chains.txt \
    $(HANDOFF)/mxu_partition/mxu_partition.v scripts/scan_description.py
	$(PYTHON) scripts/scan_description.py --level mxu_partition --chains $< --netlist $(HANDOFF)/mxu_partition/mxu_partition.v --out $@

$(HANDOFF)/mxu_top/mxu_top_scan.txt: $(HANDOFF_LAYOUT)/mxu_top/scan_chains.txt $(HANDOFF)/mxu_top/mxu_top.v \
    $(HANDOFF_LAYOUT)/mxu_partition/scan_chains.txt $(HANDOFF)/mxu_partition/mxu_partition.v scripts/scan_description.py
	$(PYTHON) scripts/scan_description.py --level mxu_top --chains $< --netlist $(HANDOFF)/mxu_top/mxu_top.v \
	  --partition-chains $(HANDOFF_LAYOUT)/mxu_partition/scan_chains.txt --partition-netlist $(HANDOFF)/mxu_partition/mxu_partition.v \
	  --out $@

$(HANDOFF)/%.pins: $(HANDOFF)/%.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< --out $@

# The hand-off folder and its manifest
handoff_files := $(foreach level,$(handoff_levels),$(addprefix $(HANDOFF)/$(level)/$(level),\
  .gds .lef .def .v _supply.v .pins _scan.txt $(foreach corner,$(handoff_corners),_$(corner).lib) \
  $(foreach corner,$(handoff_spef_corners),_$(corner).spef)))
handoff_reports := $(foreach level,$(handoff_levels),$(HANDOFF_SIGNOFF)/$(level)/report.json)

$(HANDOFF)/MANIFEST.tsv: $(handoff_files) $(handoff_reports) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --out $@ \
	  $(foreach level,$(handoff_levels),--run $(level)=$(HANDOFF_SIGNOFF)/$(level)/report.json)

# The 900 MHz set first, then the 1 GHz grade's
handoff: $(HANDOFF)/MANIFEST.tsv
	@echo "handoff: $(words $(handoff_files)) files of both levels in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.tsv"
	$(if $(HANDOFF_GRADE),,@$(MAKE) --no-print-directory handoff-1ghz)

# Every bad case of the hand-off checks, each of which must be refused
handoff-bad: handoff-sdc-bad handoff-sdc-readback-bad handoff-netlist-bad handoff-views-bad
	$(if $(HANDOFF_GRADE),,@$(MAKE) --no-print-directory handoff-bad-1ghz)

.PHONY: handoff handoff-bad handoff-sdc-bad top-views
