# Layout stages
# Each stage reads the database of the one before and writes its own, with a DEF and a netlist, so a change
# reruns only the stage whose scripts or settings changed and those after it.

LAYOUT ?= $(BUILD)/layout
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_VIEWER ?= openroad
PARTITION_LAYOUT := $(LAYOUT)/mxu_partition
TOP_LAYOUT := $(LAYOUT)/mxu_top
PARTITION_LAYOUT_NETLIST ?= $(SYNTH_PARTITION_NETLIST)
TOP_LAYOUT_NETLIST ?= $(SYNTH_TOP_NETLIST)
PARTITION_VIEWS := $(PARTITION_LAYOUT)/views

# The partition's views come from its routed layout, which the top's tree is balanced to.
# An early placement (3_place) or clock tree stage (4_cts) can stand in while the partition is not routed.
PARTITION_ABSTRACT_STAGE ?= final
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
kit_gds = $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

PARTITION_SDC ?= constraints/mxu_partition.sdc
PARTITION_VIEW_SDC ?= constraints/mxu_partition_views.sdc
TOP_SDC ?= constraints/mxu_top.sdc

layout_common = flow/lib/setup.tcl $(HOLD_ROUTER_SETTINGS)
routed_timing = flow/lib/routed_timing.tcl
partition_settings = flow/mxu_partition/setup.tcl $(PARTITION_SDC)
top_settings = flow/mxu_top/setup.tcl $(TOP_SDC)

partition_env = LAYOUT_LEVEL=mxu_partition LAYOUT_DIR=$(PARTITION_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_PYTHON=$(LAYOUT_PYTHON) \
  LAYOUT_HOLD_SETTINGS=$(HOLD_ROUTER_SETTINGS) \
  LAYOUT_NETLIST=$(PARTITION_LAYOUT_NETLIST) LAYOUT_SDC=$(PARTITION_SDC) \
  LAYOUT_VIEW_SDC=$(PARTITION_VIEW_SDC) LAYOUT_ABSTRACT_STAGE=$(PARTITION_ABSTRACT_STAGE) \
  LAYOUT_VIEW_SPEF=$(abspath $(PARTITION_LAYOUT)/views.spef) LAYOUT_VIEW_SETTINGS=$(VIEW_ROUTER_SETTINGS)
top_env = LAYOUT_LEVEL=mxu_top LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_PYTHON=$(LAYOUT_PYTHON) \
  LAYOUT_HOLD_SETTINGS=$(HOLD_ROUTER_SETTINGS) \
  LAYOUT_ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS) \
  LAYOUT_NETLIST=$(TOP_LAYOUT_NETLIST) LAYOUT_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_VIEWS)/mxu_partition.lef PARTITION_SLOW_LIB=$(PARTITION_VIEWS)/mxu_partition_slow.lib \
  PARTITION_FAST_LIB=$(PARTITION_VIEWS)/mxu_partition_fast.lib PARTITION_TYPICAL_LIB=$(PARTITION_VIEWS)/mxu_partition_typical.lib \
  PARTITION_LATENCY=$(PARTITION_VIEWS)/mxu_partition_slow.latency

# $(call view_parasitics,LEFS,LOG) extracts the routed DEF beside the target as sign-off extracts it
# The router's own extraction gives other wires than sign-off's, and the views are written on sign-off's.
VIEW_EXTRACTOR ?= openroad
define view_parasitics
@echo "layout: wires of $(<D) for its views, extracted as sign-off extracts them"
@env VIEW_PARASITICS_DEF=$< VIEW_PARASITICS_SPEF=$@.partial VIEW_PARASITICS_LEFS="$(1)" \
  $(VIEW_EXTRACTOR) -no_splash -no_init -threads $(LAYOUT_THREADS) -exit flow/lib/view_parasitics.tcl > $(2) 2>&1 \
  || { tail -20 $(2); echo "layout: FAIL, extraction for the views, see $(2)"; exit 1; }
@grep -q "^view_parasitics: wrote" $(2) || { tail -20 $(2); echo "layout: FAIL, extraction for the views ended early, see $(2)"; exit 1; }
@! grep -E "^\[(ERROR|WARNING)" $(2) || { echo "layout: FAIL, extraction for the views warned, see $(2)"; exit 1; }
@mv $@.partial $@
endef

# The partition's views are written on sign-off's extraction once it is routed
partition_view_lefs = $(platform_lefs) $(kit_lefs)/fakeregfile_128x64.lef
partition_view_spef = $(if $(filter final,$(PARTITION_ABSTRACT_STAGE)),$(PARTITION_LAYOUT)/views.spef)

# $(call layout_stage,ENVIRONMENT,STAGE,LOG)
# A stage passes only if the router ends cleanly and its log holds no error and no constraint that matches nothing.
define layout_stage
@mkdir -p $(@D)
@echo "layout: $(2) into $(@D), $(LAYOUT_THREADS) threads"
@start=$$(date +%s); env $(1) $(call router_command,$(3),flow/lib/stage_$(2).tcl) > $(3).out 2>&1; status=$$?; \
  echo "layout: $(2) took $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || grep -qE "^\[ERROR|^\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(3); then \
  grep -E "ERROR|Error|not found|does nothing" $(3).out | head -20; \
  echo "layout: $(2) failed, see $(3)"; exit 1; fi
endef

# Partition
$(PARTITION_LAYOUT)/2_1_floorplan.odb: $(PARTITION_LAYOUT_NETLIST) $(call content_stamp,$(PARTITION_LAYOUT)/floorplan.inputs,\
    $(layout_common) $(partition_settings) flow/lib/stage_floorplan.tcl flow/mxu_partition/floorplan.tcl flow/mxu_partition/pins.tcl flow/lib/scan_swap.tcl,\
    $(PARTITION_LAYOUT_NETLIST))
	$(call layout_stage,$(partition_env),floorplan,$(@D)/floorplan.log)

$(PARTITION_LAYOUT)/2_2_power.odb: $(PARTITION_LAYOUT)/2_1_floorplan.odb $(call content_stamp,$(PARTITION_LAYOUT)/power.inputs,\
    $(layout_common) $(partition_settings) flow/lib/stage_power.tcl flow/mxu_partition/power.tcl,)
	$(call layout_stage,$(partition_env),power,$(@D)/power.log)

$(PARTITION_LAYOUT)/3_place.odb: $(PARTITION_LAYOUT)/2_2_power.odb $(call content_stamp,$(PARTITION_LAYOUT)/place.inputs,\
    $(layout_common) $(partition_settings) flow/lib/stage_place.tcl flow/lib/scan_stitch.tcl flow/lib/port_registers.tcl,)
	$(call layout_stage,$(partition_env),place,$(@D)/place.log)

$(PARTITION_LAYOUT)/4_cts.odb: $(PARTITION_LAYOUT)/3_place.odb $(call content_stamp,$(PARTITION_LAYOUT)/clock.inputs,\
    $(layout_common) $(partition_settings) flow/lib/stage_clock.tcl flow/lib/macro_clocks.tcl flow/lib/scan_reorder.tcl flow/mxu_partition/clock.tcl,)
	$(call layout_stage,$(partition_env) LAYOUT_CORNERS="slow fast",clock,$(@D)/clock.log)

$(PARTITION_LAYOUT)/5_1_grt.odb: $(PARTITION_LAYOUT)/4_cts.odb $(call content_stamp,$(PARTITION_LAYOUT)/global_route.inputs,\
    $(layout_common) $(partition_settings) $(routed_timing) flow/lib/stage_global_route.tcl flow/mxu_partition/route.tcl,)
	$(call layout_stage,$(partition_env) LAYOUT_CORNERS="slow fast",global_route,$(@D)/global_route.log)

$(PARTITION_LAYOUT)/5_2_route.odb: $(PARTITION_LAYOUT)/5_1_grt.odb $(call content_stamp,$(PARTITION_LAYOUT)/route.inputs,\
    $(layout_common) $(partition_settings) $(routed_timing) flow/lib/stage_route.tcl flow/mxu_partition/route.tcl,)
	$(call layout_stage,$(partition_env) LAYOUT_CORNERS="slow fast",route,$(@D)/route.log)

$(PARTITION_LAYOUT)/5_3_eco.odb: $(PARTITION_LAYOUT)/5_2_route.odb $(call content_stamp,$(PARTITION_LAYOUT)/eco.inputs,\
    $(layout_common) $(partition_settings) $(routed_timing) flow/lib/stage_eco.tcl flow/lib/eco_round.tcl flow/mxu_partition/eco.tcl,)
	$(call layout_stage,$(partition_env) LAYOUT_CORNER=fast,eco,$(@D)/eco.log)

$(PARTITION_LAYOUT)/final.odb $(PARTITION_LAYOUT)/final.def &: $(PARTITION_LAYOUT)/5_3_eco.odb \
    $(call content_stamp,$(PARTITION_LAYOUT)/finish.inputs,$(layout_common) $(partition_settings) $(routed_timing) flow/lib/stage_finish.tcl,)
	$(call layout_stage,$(partition_env) LAYOUT_CORNERS="slow fast",finish,$(@D)/finish.log)

# The accumulators have no GDS in the kit, so they stay empty cells, taken as black boxes
$(PARTITION_LAYOUT)/final.gds: $(PARTITION_LAYOUT)/final.def flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_partition"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_partition --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeregfile_128x64.lef --gds $(kit_gds) --allow-empty 'fakeregfile_.*' \
	  > $(PARTITION_LAYOUT)/gds.log 2>&1 || { tail -20 $(PARTITION_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(PARTITION_LAYOUT)/gds.log

$(PARTITION_VIEWS)/mxu_partition.gds: $(PARTITION_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Wires of the routed partition for its views, extracted as sign-off extracts them (flow/lib/view_parasitics.tcl)
$(PARTITION_LAYOUT)/views.spef: $(PARTITION_LAYOUT)/final.def \
    $(call content_stamp,$(PARTITION_LAYOUT)/views_spef.inputs,flow/lib/view_parasitics.tcl,$(partition_view_lefs))
	$(call view_parasitics,$(partition_view_lefs),$(PARTITION_LAYOUT)/view_parasitics.log)

$(PARTITION_VIEWS)/mxu_partition_slow.lib $(PARTITION_VIEWS)/mxu_partition.lef $(PARTITION_VIEWS)/mxu_partition_slow.latency &: \
    $(PARTITION_LAYOUT)/$(PARTITION_ABSTRACT_STAGE).odb $(partition_view_spef) $(call content_stamp,$(PARTITION_LAYOUT)/abstract.inputs,\
    $(layout_common) $(partition_settings) $(routed_timing) $(PARTITION_VIEW_SDC) flow/lib/stage_abstract.tcl flow/lib/view_derates.py \
    $(VIEW_ROUTER_SETTINGS),\
    $(PARTITION_ABSTRACT_STAGE))
	$(call layout_stage,$(partition_env) LAYOUT_CORNER=slow,abstract,$(PARTITION_LAYOUT)/abstract_slow.log)

$(PARTITION_VIEWS)/mxu_partition_fast.lib: $(PARTITION_LAYOUT)/$(PARTITION_ABSTRACT_STAGE).odb $(partition_view_spef) $(PARTITION_LAYOUT)/abstract.inputs
	$(call layout_stage,$(partition_env) LAYOUT_CORNER=fast,abstract,$(PARTITION_LAYOUT)/abstract_fast.log)

$(PARTITION_VIEWS)/mxu_partition_typical.lib: $(PARTITION_LAYOUT)/$(PARTITION_ABSTRACT_STAGE).odb $(partition_view_spef) $(PARTITION_LAYOUT)/abstract.inputs
	$(call layout_stage,$(partition_env) LAYOUT_CORNER=typical,abstract,$(PARTITION_LAYOUT)/abstract_typical.log)

# Top
partition_views = $(PARTITION_VIEWS)/mxu_partition.lef $(PARTITION_VIEWS)/mxu_partition_slow.latency \
  $(foreach corner,slow fast typical,$(PARTITION_VIEWS)/mxu_partition_$(corner).lib)

$(TOP_LAYOUT)/2_1_floorplan.odb: $(TOP_LAYOUT_NETLIST) $(partition_views) $(call content_stamp,$(TOP_LAYOUT)/floorplan.inputs,\
    $(layout_common) $(top_settings) flow/lib/stage_floorplan.tcl flow/mxu_top/floorplan.tcl flow/mxu_top/pins.tcl flow/lib/scan_swap.tcl,\
    $(TOP_LAYOUT_NETLIST))
	$(call layout_stage,$(top_env),floorplan,$(@D)/floorplan.log)

$(TOP_LAYOUT)/2_2_power.odb: $(TOP_LAYOUT)/2_1_floorplan.odb $(call content_stamp,$(TOP_LAYOUT)/power.inputs,\
    $(layout_common) $(top_settings) flow/lib/stage_power.tcl flow/mxu_top/power.tcl,)
	$(call layout_stage,$(top_env),power,$(@D)/power.log)

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_2_power.odb $(call content_stamp,$(TOP_LAYOUT)/place.inputs,\
    $(layout_common) $(top_settings) flow/lib/stage_place.tcl flow/lib/scan_stitch.tcl flow/lib/port_registers.tcl,)
	$(call layout_stage,$(top_env),place,$(@D)/place.log)

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.odb $(call content_stamp,$(TOP_LAYOUT)/clock.inputs,\
    $(layout_common) $(top_settings) flow/lib/stage_clock.tcl flow/lib/macro_clocks.tcl flow/lib/scan_reorder.tcl flow/mxu_top/clock.tcl,)
	$(call layout_stage,$(top_env) LAYOUT_CORNERS="slow fast",clock,$(@D)/clock.log)

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_cts.odb $(call content_stamp,$(TOP_LAYOUT)/global_route.inputs,\
    $(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_global_route.tcl flow/mxu_top/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_env) LAYOUT_CORNERS="slow fast",global_route,$(@D)/global_route.log)

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/5_1_grt.odb $(call content_stamp,$(TOP_LAYOUT)/route.inputs,\
    $(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_route.tcl flow/mxu_top/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_env) LAYOUT_CORNERS="slow fast",route,$(@D)/route.log)

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb $(call content_stamp,$(TOP_LAYOUT)/eco.inputs,\
    $(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_eco.tcl flow/lib/eco_round.tcl flow/mxu_top/eco.tcl flow/mxu_top/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(top_env) LAYOUT_CORNER=fast,eco,$(@D)/eco.log)

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def &: $(TOP_LAYOUT)/5_3_eco.odb \
    $(call content_stamp,$(TOP_LAYOUT)/finish.inputs,$(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_finish.tcl,)
	$(call layout_stage,$(top_env) LAYOUT_CORNERS="slow fast",finish,$(@D)/finish.log)

# The partition's GDS fills its four instances, and the banks stay empty cells, taken as black boxes
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(PARTITION_VIEWS)/mxu_partition.gds flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_top"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_top --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_VIEWS)/mxu_partition.lef \
	  --gds $(kit_gds) $(PARTITION_VIEWS)/mxu_partition.gds --allow-empty 'fakeram7_.*|fakeregfile_.*' \
	  > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -20 $(TOP_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(TOP_LAYOUT)/gds.log

place-partition: $(PARTITION_LAYOUT)/3_place.odb
	@cat $(PARTITION_LAYOUT)/3_place.rpt

abstract-partition: $(partition_views)

clock-partition: $(PARTITION_LAYOUT)/4_cts.odb
	@cat $(PARTITION_LAYOUT)/4_cts.rpt

place-top: $(TOP_LAYOUT)/3_place.odb
	@cat $(TOP_LAYOUT)/3_place.rpt

clock-top: $(TOP_LAYOUT)/4_cts.odb
	@cat $(TOP_LAYOUT)/4_cts.rpt

global-route-partition: $(PARTITION_LAYOUT)/5_1_grt.odb
	@cat $(PARTITION_LAYOUT)/5_1_grt.rpt

route-partition: $(PARTITION_LAYOUT)/final.gds $(partition_views) $(PARTITION_VIEWS)/mxu_partition.gds
	@cat $(PARTITION_LAYOUT)/final.rpt

global-route-top: $(TOP_LAYOUT)/5_1_grt.odb
	@cat $(TOP_LAYOUT)/5_1_grt.rpt

route-top: $(TOP_LAYOUT)/final.gds
	@cat $(TOP_LAYOUT)/final.rpt

# Floorplan and scan targets
# The check holds each placed level, its floorplan and its chains to the plan. The bad case must fail it.
floorplan_check = $(PYTHON) scripts/check_floorplan.py
FLOORPLAN_CHECK_LEVELS ?= mxu_partition mxu_top

# The chains are traced where the clock tree stage has ordered them again behind the tree.
floorplan-check: $(foreach level,$(FLOORPLAN_CHECK_LEVELS),$(LAYOUT)/$(level)/3_place.odb $(LAYOUT)/$(level)/4_cts.odb)
	@for level in $(FLOORPLAN_CHECK_LEVELS); do \
	  $(floorplan_check) --level $$level --settings flow/$$level/setup.tcl \
	    --floorplan $(LAYOUT)/$$level/2_1_floorplan.def --placed $(LAYOUT)/$$level/3_place.def \
	    --chains $(LAYOUT)/$$level/4_cts.def \
	    --partition-lef $(PARTITION_VIEWS)/mxu_partition.lef || exit 1; \
	done

bad_case = tests/cases/floorplan_bad

floorplan-check-bad:
	@mkdir -p $(LAYOUT)
	@for level in partition top; do \
	  echo "floorplan-check-bad: the check must refuse $(bad_case)/$$level.def for each listed fault"; \
	  report=$(LAYOUT)/floorplan_bad_$$level.txt; \
	  if $(floorplan_check) --level mxu_$$level --settings $(bad_case)/$${level}_setup.tcl \
	      --floorplan $(bad_case)/$$level.def --placed $(bad_case)/$$level.def \
	      --partition-lef $(bad_case)/partition.lef > $$report; then \
	    cat $$report; echo "floorplan-check-bad: FAIL, the bad $$level passed"; exit 1; fi; \
	  cat $$report; \
	  while read -r fault; do \
	    grep -q ": $$fault:" $$report || { echo "floorplan-check-bad: FAIL, not refused: $$fault"; exit 1; }; \
	  done < $(bad_case)/$${level}_expected_failures.txt; \
	done
	@echo "floorplan-check-bad: PASS, every listed fault was refused"

# Pictures of the placed levels
kit_lefs = $(FLOW_HOME)/platforms/asap7/lef
platform_lefs = $(kit_lefs)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(kit_lefs)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

runs/mxu_partition_place.png: $(PARTITION_LAYOUT)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=520 PICTURE_DEF=$(PARTITION_LAYOUT)/3_place.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(platform_lefs) $(kit_lefs)/fakeregfile_128x64.lef" \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/lib/picture.tcl > $(PARTITION_LAYOUT)/picture.log 2>&1 \
	  || { tail $(PARTITION_LAYOUT)/picture.log; exit 1; }

runs/mxu_top_place.png: $(TOP_LAYOUT)/3_place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_DEF=$(TOP_LAYOUT)/3_place.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_VIEWS)/mxu_partition.lef" \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 \
	  || { tail $(TOP_LAYOUT)/picture.log; exit 1; }

# Pictures of the routed levels; the small one of the top opens the README
runs/mxu_partition_final.png: $(PARTITION_LAYOUT)/final.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=520 PICTURE_DEF=$(PARTITION_LAYOUT)/final.def PICTURE_FILE=$@ \
	  PICTURE_LEFS="$(platform_lefs) $(kit_lefs)/fakeregfile_128x64.lef" \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/lib/picture.tcl > $(PARTITION_LAYOUT)/picture_final.log 2>&1 \
	  || { tail $(PARTITION_LAYOUT)/picture_final.log; exit 1; }

# The small one is the delivered top's floorplan (the ECO'd top), drawn without wiring at the README's width. It
# reads the routed layouts by absolute path, where no layout rule applies, so drawing it never reruns a stage.
# PICTURE_LAYOUT can name another build's.
PICTURE_LAYOUT ?= $(abspath $(LAYOUT))
floorplan_picture_lefs = $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef \
  $(kit_lefs)/fakeregfile_128x64.lef $(PICTURE_LAYOUT)/mxu_partition/views/mxu_partition.lef

runs/mxu_top_small.png: $(PICTURE_LAYOUT)/mxu_top_eco1/final.def $(PICTURE_LAYOUT)/mxu_partition/final.def flow/lib/floorplan_picture.py
	$(LAYOUT_PYTHON) flow/lib/floorplan_picture.py --def $(PICTURE_LAYOUT)/mxu_top_eco1/final.def \
	  --partition-def $(PICTURE_LAYOUT)/mxu_partition/final.def --lef $(floorplan_picture_lefs) --width 900 --out $@

pictures: runs/mxu_partition_place.png runs/mxu_top_place.png runs/mxu_partition_final.png runs/mxu_top_small.png

.PHONY: place-partition abstract-partition clock-partition place-top clock-top global-route-partition route-partition \
  global-route-top route-top floorplan-check floorplan-check-bad pictures
