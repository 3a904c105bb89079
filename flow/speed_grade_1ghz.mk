# Synthesis of the 1 GHz speed grade
# The grade's levels read the sources of their 900 MHz levels, the top with ECO 1's patch, and their own constraints.

# Price on the leakier twin of a cell, as at 900 MHz
SYNTH_LEAK_PRICE_1GHZ ?= $(SYNTH_LEAK_PRICE)

SYNTH_PARTITION_1GHZ_NETLIST := $(BUILD)/synth/mxu_partition_1ghz/mxu_partition.v
SYNTH_TOP_1GHZ_NETLIST := $(BUILD)/synth/mxu_top_1ghz/mxu_top.v

# The grade's partition views for the top, once its layout has written them
PARTITION_1GHZ_VIEWS ?= $(BUILD)/layout/mxu_partition_1ghz/views
partition_1ghz_view_libs = $(wildcard $(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.lib)
partition_1ghz_view_lefs = $(if $(partition_1ghz_view_libs),$(wildcard $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef))
partition_1ghz_boxes = $(if $(partition_1ghz_view_libs),,mxu_partition)

$(SYNTH_PARTITION_1GHZ_NETLIST): $(BUILD)/synth/mxu_partition_1ghz/run.done
	@test -e $@
$(SYNTH_TOP_1GHZ_NETLIST): $(BUILD)/synth/mxu_top_1ghz/run.done
	@test -e $@

$(BUILD)/synth/mxu_partition_1ghz/run.done: $(call content_stamp,$(BUILD)/synth/mxu_partition_1ghz.inputs,\
    $(PARTITION_RTL) tools/synth.tcl constraints/mxu_partition_1ghz.sdc $(PARTITION_MACRO_LIBS),$(SYNTH_VT) $(SYNTH_LEAK_PRICE_1GHZ))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_partition at 1 GHz, $(THREADS) threads, flavors $(SYNTH_VT), leak price $(SYNTH_LEAK_PRICE_1GHZ)"
	@$(call synthesis_command,mxu_partition,$(PARTITION_RTL),constraints/mxu_partition_1ghz.sdc,$(PARTITION_MACRO_LIBS),$(PARTITION_MACRO_LEFS),,,$(SYNTH_LEAK_PRICE_1GHZ)) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_partition)

$(BUILD)/synth/mxu_top_1ghz/run.done: $(ECO1_RTL) $(call content_stamp,$(BUILD)/synth/mxu_top_1ghz.inputs,\
    $(ECO1_BASE_FILES) $(ECO1_PATCHES) tools/synth.tcl constraints/mxu_top_1ghz.sdc $(TOP_MACRO_LIBS) $(partition_1ghz_view_libs),\
    $(SYNTH_VT) $(SYNTH_LEAK_PRICE_1GHZ) $(partition_1ghz_boxes) $(TOP_KEEP_MODULES))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_top with ECO 1 at 1 GHz, $(THREADS) threads, flavors $(SYNTH_VT), black boxes: $(or $(partition_1ghz_boxes),none)"
	@$(call synthesis_command,mxu_top,$(ECO1_RTL),constraints/mxu_top_1ghz.sdc,$(TOP_MACRO_LIBS) $(partition_1ghz_view_libs),$(TOP_MACRO_LEFS) $(partition_1ghz_view_lefs),$(partition_1ghz_boxes),$(TOP_KEEP_MODULES),$(SYNTH_LEAK_PRICE_1GHZ)) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_top)

synth-partition-1ghz: $(SYNTH_PARTITION_1GHZ_NETLIST)
synth-top-1ghz: $(SYNTH_TOP_1GHZ_NETLIST)

.PHONY: synth-partition-1ghz synth-top-1ghz

# Layout of the 1 GHz speed grade
# The grade runs the stages of its 900 MHz levels with its own settings (flow/mxu_partition_1ghz, flow/mxu_top_1ghz)
# and constraints. The top takes the pins of the ECO'd top of release 1.3, so that it fits the same slot.
PARTITION_1GHZ_LAYOUT := $(LAYOUT)/mxu_partition_1ghz
TOP_1GHZ_LAYOUT := $(LAYOUT)/mxu_top_1ghz
PARTITION_1GHZ_SDC ?= constraints/mxu_partition_1ghz.sdc
PARTITION_1GHZ_VIEW_SDC ?= constraints/mxu_partition_1ghz_views.sdc
TOP_1GHZ_SDC ?= constraints/mxu_top_1ghz.sdc
TOP_1GHZ_PIN_DEF ?= $(ECO1_LAYOUT)/final.def

partition_1ghz_settings = flow/mxu_partition/setup.tcl flow/mxu_partition_1ghz/setup.tcl $(PARTITION_1GHZ_SDC)
top_1ghz_settings = flow/mxu_top/setup.tcl flow/mxu_top_1ghz/setup.tcl $(TOP_1GHZ_SDC)

partition_1ghz_env = LAYOUT_LEVEL=mxu_partition_1ghz LAYOUT_MODULE=mxu_partition LAYOUT_DIR=$(PARTITION_1GHZ_LAYOUT) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_PYTHON=$(LAYOUT_PYTHON) LAYOUT_HOLD_SETTINGS=$(HOLD_ROUTER_SETTINGS) \
  LAYOUT_NETLIST=$(SYNTH_PARTITION_1GHZ_NETLIST) LAYOUT_SDC=$(PARTITION_1GHZ_SDC) \
  LAYOUT_VIEW_SDC=$(PARTITION_1GHZ_VIEW_SDC) LAYOUT_ABSTRACT_STAGE=final \
  LAYOUT_VIEW_SPEF=$(abspath $(PARTITION_1GHZ_LAYOUT)/views.spef) LAYOUT_VIEW_SETTINGS=$(VIEW_ROUTER_SETTINGS)
top_1ghz_env = LAYOUT_LEVEL=mxu_top_1ghz LAYOUT_MODULE=mxu_top LAYOUT_DIR=$(TOP_1GHZ_LAYOUT) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_PYTHON=$(LAYOUT_PYTHON) LAYOUT_HOLD_SETTINGS=$(HOLD_ROUTER_SETTINGS) \
  LAYOUT_ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS) \
  LAYOUT_NETLIST=$(SYNTH_TOP_1GHZ_NETLIST) LAYOUT_SDC=$(TOP_1GHZ_SDC) LAYOUT_PIN_DEF=$(TOP_1GHZ_PIN_DEF) \
  PARTITION_LEF=$(PARTITION_1GHZ_VIEWS)/mxu_partition.lef PARTITION_SLOW_LIB=$(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.lib \
  PARTITION_FAST_LIB=$(PARTITION_1GHZ_VIEWS)/mxu_partition_fast.lib PARTITION_TYPICAL_LIB=$(PARTITION_1GHZ_VIEWS)/mxu_partition_typical.lib \
  PARTITION_LATENCY=$(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.latency

# Partition
$(PARTITION_1GHZ_LAYOUT)/2_1_floorplan.odb: $(SYNTH_PARTITION_1GHZ_NETLIST) $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/floorplan.inputs,\
    $(layout_common) $(partition_1ghz_settings) flow/lib/stage_floorplan.tcl flow/mxu_partition/floorplan.tcl flow/mxu_partition/pins.tcl \
    flow/mxu_partition_1ghz/floorplan.tcl flow/mxu_partition_1ghz/pins.tcl flow/lib/scan_swap.tcl,$(SYNTH_PARTITION_1GHZ_NETLIST))
	$(call layout_stage,$(partition_1ghz_env),floorplan,$(@D)/floorplan.log)

$(PARTITION_1GHZ_LAYOUT)/2_2_power.odb: $(PARTITION_1GHZ_LAYOUT)/2_1_floorplan.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/power.inputs,\
    $(layout_common) $(partition_1ghz_settings) flow/lib/stage_power.tcl flow/mxu_partition/power.tcl flow/mxu_partition_1ghz/power.tcl,)
	$(call layout_stage,$(partition_1ghz_env),power,$(@D)/power.log)

$(PARTITION_1GHZ_LAYOUT)/3_place.odb: $(PARTITION_1GHZ_LAYOUT)/2_2_power.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/place.inputs,\
    $(layout_common) $(partition_1ghz_settings) flow/lib/stage_place.tcl flow/lib/spare_cells.tcl flow/lib/scan_stitch.tcl \
    flow/lib/port_registers.tcl,)
	$(call layout_stage,$(partition_1ghz_env),place,$(@D)/place.log)

$(PARTITION_1GHZ_LAYOUT)/4_cts.odb: $(PARTITION_1GHZ_LAYOUT)/3_place.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/clock.inputs,\
    $(layout_common) $(partition_1ghz_settings) flow/lib/stage_clock.tcl flow/lib/macro_clocks.tcl flow/lib/scan_reorder.tcl \
    flow/mxu_partition/clock.tcl flow/mxu_partition_1ghz/clock.tcl,)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNERS="slow fast",clock,$(@D)/clock.log)

$(PARTITION_1GHZ_LAYOUT)/5_1_grt.odb: $(PARTITION_1GHZ_LAYOUT)/4_cts.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/global_route.inputs,\
    $(layout_common) $(partition_1ghz_settings) $(routed_timing) flow/lib/stage_global_route.tcl flow/mxu_partition/route.tcl flow/mxu_partition_1ghz/route.tcl,)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNERS="slow fast",global_route,$(@D)/global_route.log)

$(PARTITION_1GHZ_LAYOUT)/5_2_route.odb: $(PARTITION_1GHZ_LAYOUT)/5_1_grt.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/route.inputs,\
    $(layout_common) $(partition_1ghz_settings) $(routed_timing) flow/lib/stage_route.tcl flow/mxu_partition/route.tcl flow/mxu_partition_1ghz/route.tcl,)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNERS="slow fast",route,$(@D)/route.log)

$(PARTITION_1GHZ_LAYOUT)/5_3_eco.odb: $(PARTITION_1GHZ_LAYOUT)/5_2_route.odb $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/eco.inputs,\
    $(layout_common) $(partition_1ghz_settings) $(routed_timing) flow/lib/stage_eco.tcl flow/lib/eco_round.tcl \
    flow/mxu_partition/eco.tcl flow/mxu_partition_1ghz/eco.tcl flow/mxu_partition/route.tcl flow/mxu_partition_1ghz/route.tcl,)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNER=fast,eco,$(@D)/eco.log)

$(PARTITION_1GHZ_LAYOUT)/final.odb $(PARTITION_1GHZ_LAYOUT)/final.def &: $(PARTITION_1GHZ_LAYOUT)/5_3_eco.odb \
    $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/finish.inputs,$(layout_common) $(partition_1ghz_settings) $(routed_timing) flow/lib/stage_finish.tcl,)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNERS="slow fast",finish,$(@D)/finish.log)

$(PARTITION_1GHZ_LAYOUT)/final.gds: $(PARTITION_1GHZ_LAYOUT)/final.def flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_partition at 1 GHz"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_partition --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeregfile_128x64.lef --gds $(kit_gds) --allow-empty 'fakeregfile_.*' \
	  > $(PARTITION_1GHZ_LAYOUT)/gds.log 2>&1 || { tail -20 $(PARTITION_1GHZ_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(PARTITION_1GHZ_LAYOUT)/gds.log

$(PARTITION_1GHZ_VIEWS)/mxu_partition.gds: $(PARTITION_1GHZ_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(PARTITION_1GHZ_LAYOUT)/views.spef: $(PARTITION_1GHZ_LAYOUT)/final.def \
    $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/views_spef.inputs,flow/lib/view_parasitics.tcl,$(partition_view_lefs))
	$(call view_parasitics,$(partition_view_lefs),$(PARTITION_1GHZ_LAYOUT)/view_parasitics.log)

# One corner a session, so that no view takes another corner's delays
$(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.lib $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef $(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.latency &: \
    $(PARTITION_1GHZ_LAYOUT)/final.odb $(PARTITION_1GHZ_LAYOUT)/views.spef $(call content_stamp,$(PARTITION_1GHZ_LAYOUT)/abstract.inputs,\
    $(layout_common) $(partition_1ghz_settings) $(routed_timing) $(PARTITION_1GHZ_VIEW_SDC) flow/lib/stage_abstract.tcl flow/lib/view_derates.py \
    $(VIEW_ROUTER_SETTINGS),final)
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNER=slow,abstract,$(PARTITION_1GHZ_LAYOUT)/abstract_slow.log)

$(PARTITION_1GHZ_VIEWS)/mxu_partition_fast.lib: $(PARTITION_1GHZ_LAYOUT)/final.odb $(PARTITION_1GHZ_LAYOUT)/views.spef $(PARTITION_1GHZ_LAYOUT)/abstract.inputs
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNER=fast,abstract,$(PARTITION_1GHZ_LAYOUT)/abstract_fast.log)

$(PARTITION_1GHZ_VIEWS)/mxu_partition_typical.lib: $(PARTITION_1GHZ_LAYOUT)/final.odb $(PARTITION_1GHZ_LAYOUT)/views.spef $(PARTITION_1GHZ_LAYOUT)/abstract.inputs
	$(call layout_stage,$(partition_1ghz_env) LAYOUT_CORNER=typical,abstract,$(PARTITION_1GHZ_LAYOUT)/abstract_typical.log)

partition_1ghz_views = $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef $(PARTITION_1GHZ_VIEWS)/mxu_partition_slow.latency \
  $(foreach corner,slow fast typical,$(PARTITION_1GHZ_VIEWS)/mxu_partition_$(corner).lib)

# Top
$(TOP_1GHZ_LAYOUT)/2_1_floorplan.odb: $(SYNTH_TOP_1GHZ_NETLIST) $(partition_1ghz_views) $(TOP_1GHZ_PIN_DEF) \
    $(call content_stamp,$(TOP_1GHZ_LAYOUT)/floorplan.inputs,$(layout_common) $(top_1ghz_settings) flow/lib/stage_floorplan.tcl \
    flow/mxu_top/floorplan.tcl flow/mxu_top_1ghz/floorplan.tcl flow/mxu_top_1ghz/pins.tcl flow/lib/scan_swap.tcl,$(SYNTH_TOP_1GHZ_NETLIST))
	$(call layout_stage,$(top_1ghz_env),floorplan,$(@D)/floorplan.log)

$(TOP_1GHZ_LAYOUT)/2_2_power.odb: $(TOP_1GHZ_LAYOUT)/2_1_floorplan.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/power.inputs,\
    $(layout_common) $(top_1ghz_settings) flow/lib/stage_power.tcl flow/mxu_top/power.tcl flow/mxu_top_1ghz/power.tcl,)
	$(call layout_stage,$(top_1ghz_env),power,$(@D)/power.log)

$(TOP_1GHZ_LAYOUT)/3_place.odb: $(TOP_1GHZ_LAYOUT)/2_2_power.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/place.inputs,\
    $(layout_common) $(top_1ghz_settings) flow/lib/stage_place.tcl flow/lib/spare_cells.tcl flow/lib/scan_stitch.tcl \
    flow/lib/port_registers.tcl,)
	$(call layout_stage,$(top_1ghz_env),place,$(@D)/place.log)

$(TOP_1GHZ_LAYOUT)/4_cts.odb: $(TOP_1GHZ_LAYOUT)/3_place.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/clock.inputs,\
    $(layout_common) $(top_1ghz_settings) flow/lib/stage_clock.tcl flow/lib/macro_clocks.tcl flow/lib/scan_reorder.tcl \
    flow/mxu_top/clock.tcl flow/mxu_top_1ghz/clock.tcl,)
	$(call layout_stage,$(top_1ghz_env) LAYOUT_CORNERS="slow fast",clock,$(@D)/clock.log)

$(TOP_1GHZ_LAYOUT)/5_1_grt.odb: $(TOP_1GHZ_LAYOUT)/4_cts.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/global_route.inputs,\
    $(layout_common) $(top_1ghz_settings) $(routed_timing) flow/lib/stage_global_route.tcl flow/mxu_top/route.tcl flow/mxu_top_1ghz/route.tcl \
    $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_1ghz_env) LAYOUT_CORNERS="slow fast",global_route,$(@D)/global_route.log)

$(TOP_1GHZ_LAYOUT)/5_2_route.odb: $(TOP_1GHZ_LAYOUT)/5_1_grt.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/route.inputs,\
    $(layout_common) $(top_1ghz_settings) $(routed_timing) flow/lib/stage_route.tcl flow/mxu_top/route.tcl flow/mxu_top_1ghz/route.tcl \
    $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_1ghz_env) LAYOUT_CORNERS="slow fast",route,$(@D)/route.log)

$(TOP_1GHZ_LAYOUT)/5_3_eco.odb: $(TOP_1GHZ_LAYOUT)/5_2_route.odb $(call content_stamp,$(TOP_1GHZ_LAYOUT)/eco.inputs,\
    $(layout_common) $(top_1ghz_settings) $(routed_timing) flow/lib/stage_eco.tcl flow/lib/eco_round.tcl flow/mxu_top/eco.tcl \
    flow/mxu_top_1ghz/eco.tcl flow/mxu_top_1ghz/output_promises.tcl flow/mxu_top/route.tcl flow/mxu_top_1ghz/route.tcl \
    $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_1ghz_env) LAYOUT_CORNER=fast,eco,$(@D)/eco.log)

$(TOP_1GHZ_LAYOUT)/final.odb $(TOP_1GHZ_LAYOUT)/final.def &: $(TOP_1GHZ_LAYOUT)/5_3_eco.odb \
    $(call content_stamp,$(TOP_1GHZ_LAYOUT)/finish.inputs,$(layout_common) $(top_1ghz_settings) $(routed_timing) flow/lib/stage_finish.tcl,)
	$(call layout_stage,$(top_1ghz_env) LAYOUT_CORNERS="slow fast",finish,$(@D)/finish.log)

$(TOP_1GHZ_LAYOUT)/final.gds: $(TOP_1GHZ_LAYOUT)/final.def $(PARTITION_1GHZ_VIEWS)/mxu_partition.gds flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_top at 1 GHz"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_top --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef \
	  --gds $(kit_gds) $(PARTITION_1GHZ_VIEWS)/mxu_partition.gds --allow-empty 'fakeram7_.*|fakeregfile_.*' \
	  > $(TOP_1GHZ_LAYOUT)/gds.log 2>&1 || { tail -20 $(TOP_1GHZ_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(TOP_1GHZ_LAYOUT)/gds.log

place-partition-1ghz: $(PARTITION_1GHZ_LAYOUT)/3_place.odb
	@cat $(PARTITION_1GHZ_LAYOUT)/3_place.rpt

clock-partition-1ghz: $(PARTITION_1GHZ_LAYOUT)/4_cts.odb
	@cat $(PARTITION_1GHZ_LAYOUT)/4_cts.rpt

global-route-partition-1ghz: $(PARTITION_1GHZ_LAYOUT)/5_1_grt.odb
	@cat $(PARTITION_1GHZ_LAYOUT)/5_1_grt.rpt

route-partition-1ghz: $(PARTITION_1GHZ_LAYOUT)/final.gds $(partition_1ghz_views) $(PARTITION_1GHZ_VIEWS)/mxu_partition.gds
	@cat $(PARTITION_1GHZ_LAYOUT)/final.rpt

place-top-1ghz: $(TOP_1GHZ_LAYOUT)/3_place.odb
	@cat $(TOP_1GHZ_LAYOUT)/3_place.rpt

clock-top-1ghz: $(TOP_1GHZ_LAYOUT)/4_cts.odb
	@cat $(TOP_1GHZ_LAYOUT)/4_cts.rpt

global-route-top-1ghz: $(TOP_1GHZ_LAYOUT)/5_1_grt.odb
	@cat $(TOP_1GHZ_LAYOUT)/5_1_grt.rpt

route-top-1ghz: $(TOP_1GHZ_LAYOUT)/final.gds
	@cat $(TOP_1GHZ_LAYOUT)/final.rpt

.PHONY: place-partition-1ghz clock-partition-1ghz global-route-partition-1ghz route-partition-1ghz \
  place-top-1ghz clock-top-1ghz global-route-top-1ghz route-top-1ghz

# Project checks on the 1 GHz top
# The same checks as on the ECO'd top, on the grade's routed netlists, scan orders and constraints, with sign-off's
# parasitics of both of its levels and the benches' core clock at 1.0 ns, in a folder of their own.
checks_1ghz_vars = CHECKS=$(BUILD)/checks-1ghz CHECKS_STAGE=final \
  CHECKS_PARTITION_NETLIST=$(PARTITION_1GHZ_LAYOUT)/final.v CHECKS_TOP_NETLIST=$(TOP_1GHZ_LAYOUT)/final.v \
  CHECKS_PARTITION_DEF=$(PARTITION_1GHZ_LAYOUT)/final.def CHECKS_TOP_DEF=$(TOP_1GHZ_LAYOUT)/final.def \
  CHECKS_PARTITION_SCAN_REPORT=$(PARTITION_1GHZ_LAYOUT)/scan_chains.txt CHECKS_TOP_SCAN_REPORT=$(TOP_1GHZ_LAYOUT)/scan_chains.txt \
  CHECKS_TOP_RTL="$(ECO1_RTL)" CHECKS_PARTITION_VIEWS=$(PARTITION_1GHZ_VIEWS) CHECKS_CLK_PERIOD_NS=1.0 \
  CHECKS_SDC=$(TOP_1GHZ_SDC) CHECKS_CLOCK_SDC=constraints/mxu_top_1ghz_views.sdc \
  CHECKS_SIGNOFF_LIBERTY=$(SIGNOFF_OUT)/mxu_top_1ghz/liberty \
  CHECKS_PARTITION_SPEF=$(SIGNOFF_OUT)/mxu_partition_1ghz/parasitics/SS.spef CHECKS_TOP_SPEF=$(SIGNOFF_OUT)/mxu_top_1ghz/parasitics/SS.spef

checks-1ghz:
	@$(MAKE) --no-print-directory checks $(checks_1ghz_vars)

checks-bad-1ghz:
	@$(MAKE) --no-print-directory checks-bad $(checks_1ghz_vars)

budget-report-1ghz:
	@$(MAKE) --no-print-directory budget-report $(checks_1ghz_vars)

scan-input-report-1ghz:
	@$(MAKE) --no-print-directory scan-input-report $(checks_1ghz_vars)

xtalk-check-1ghz:
	@$(MAKE) --no-print-directory xtalk-check $(checks_1ghz_vars)

.PHONY: checks-1ghz checks-bad-1ghz budget-report-1ghz scan-input-report-1ghz xtalk-check-1ghz

# Floorplan and scan of the grade's placed levels
# Each level takes its floorplan settings from its 900 MHz level, so the check reads those. The partition keeps the
# 900 MHz partition's outline in place of its planned utilization, and the bad case gives it another outline.
floorplan_check_1ghz = $(floorplan_check) --level $(1) --settings flow/$(1)/setup.tcl \
  --floorplan $(LAYOUT)/$(1)_1ghz/2_1_floorplan.def --placed $(LAYOUT)/$(1)_1ghz/3_place.def --chains $(LAYOUT)/$(1)_1ghz/4_cts.def \
  --partition-lef $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef $(if $(filter mxu_partition,$(1)),--outline-of $(2))

floorplan-check-1ghz: $(foreach level,$(PARTITION_1GHZ_LAYOUT) $(TOP_1GHZ_LAYOUT),$(level)/3_place.odb $(level)/4_cts.odb) \
    $(PARTITION_LAYOUT)/2_1_floorplan.def
	@echo "floorplan-check-1ghz: mxu_partition_1ghz against flow/mxu_partition/setup.tcl and the 900 MHz outline"
	@$(call floorplan_check_1ghz,mxu_partition,$(PARTITION_LAYOUT)/2_1_floorplan.def)
	@echo "floorplan-check-1ghz: mxu_top_1ghz against flow/mxu_top/setup.tcl"
	@$(call floorplan_check_1ghz,mxu_top)

floorplan-check-1ghz-bad: $(PARTITION_1GHZ_LAYOUT)/3_place.odb $(PARTITION_1GHZ_LAYOUT)/4_cts.odb
	@mkdir -p $(LAYOUT)
	@echo "floorplan-check-1ghz-bad: the check must refuse the grade's partition against another outline"
	@if $(call floorplan_check_1ghz,mxu_partition,$(bad_case)/partition.def) > $(LAYOUT)/floorplan_bad_1ghz.txt; then \
	  cat $(LAYOUT)/floorplan_bad_1ghz.txt; echo "floorplan-check-1ghz-bad: FAIL, the other outline passed"; exit 1; fi
	@grep ": FAIL outline:" $(LAYOUT)/floorplan_bad_1ghz.txt || { cat $(LAYOUT)/floorplan_bad_1ghz.txt; \
	  echo "floorplan-check-1ghz-bad: FAIL, refused for another reason"; exit 1; }
	@echo "floorplan-check-1ghz-bad: PASS, the other outline was refused"

.PHONY: floorplan-check-1ghz floorplan-check-1ghz-bad
