# ECO 1: full-rate load and drain ports on the routed top of release 1.2
# The release 1.2 sources stay as they are. The patches in eco/eco1 are applied to a copy under the build folder,
# which synthesis, the ECO stage and sign-off of mxu_top_eco1 read.

ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_RTL := $(call design_files,designs/mxu_top_eco1.json)
ECO1_BASE_FILES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh)

# Copy the sources and apply the patches
# The copy is made again whenever a source or a patch changes in content, and a patch that does not apply
# exactly stops the build.
$(ECO1_SOURCES)/applied: $(call content_stamp,$(ECO1)/sources.inputs,$(ECO1_BASE_FILES) $(ECO1_PATCHES),)
	@rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES)
	@cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(sort $(ECO1_PATCHES)); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -F0 -d $(ECO1_SOURCES) < $$patch || { echo "eco1: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO1_RTL): $(ECO1_SOURCES)/applied
	@test -e $@

eco1-sources: $(ECO1_SOURCES)/applied

.PHONY: eco1-sources

# Synthesis of the patched top, with the top's script, constraints and settings
# This netlist is the ECO's synthesized netlist, which sign-off proves the ECO'd layout equal to.
SYNTH_ECO1_NETLIST := $(BUILD)/synth/mxu_top_eco1/mxu_top.v

$(SYNTH_ECO1_NETLIST): $(BUILD)/synth/mxu_top_eco1/run.done
	@test -e $@

$(BUILD)/synth/mxu_top_eco1/run.done: $(ECO1_RTL) $(call content_stamp,$(BUILD)/synth/mxu_top_eco1.inputs,\
    $(ECO1_BASE_FILES) $(ECO1_PATCHES) tools/synth.tcl constraints/mxu_top.sdc $(TOP_MACRO_LIBS) $(partition_view_libs),\
    $(SYNTH_VT) $(SYNTH_LEAK_PRICE) $(partition_boxes) $(TOP_KEEP_MODULES))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_top with ECO 1, $(THREADS) threads, flavors $(SYNTH_VT), black boxes: $(or $(partition_boxes),none)"
	@$(call synthesis_command,mxu_top,$(ECO1_RTL),constraints/mxu_top.sdc,$(TOP_MACRO_LIBS) $(partition_view_libs),$(TOP_MACRO_LEFS) $(partition_view_lefs),$(partition_boxes),$(TOP_KEEP_MODULES)) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_top)

synth-eco1: $(SYNTH_ECO1_NETLIST)

.PHONY: synth-eco1

# Patch of the routed top
# scripts/eco_patch.py compares the two synthesized netlists endpoint by endpoint and writes the edits that bring each
# changed endpoint's cone, the new registers and their clocks and scan order into the routed database.
ECO1_LAYOUT ?= $(LAYOUT)/mxu_top_eco1
eco1_liberty = $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz)) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
eco1_lefs = $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_VIEWS)/mxu_partition.lef

$(ECO1_LAYOUT)/edits.tcl $(ECO1_LAYOUT)/scan_chains.txt $(ECO1_LAYOUT)/patch.json &: $(SYNTH_TOP_NETLIST) $(SYNTH_ECO1_NETLIST) \
    $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/scan_chains.txt scripts/eco_patch.py
	@mkdir -p $(@D)
	@echo "eco1: edits from the synthesized netlists onto the routed top"
	@$(PYTHON) scripts/eco_patch.py --base-synth $(SYNTH_TOP_NETLIST) --patched-synth $(SYNTH_ECO1_NETLIST) \
	  --routed-def $(TOP_LAYOUT)/final.def --chains $(TOP_LAYOUT)/scan_chains.txt --liberty $(eco1_liberty) --lef $(eco1_lefs) \
	  --tcl $(ECO1_LAYOUT)/edits.tcl --report $(ECO1_LAYOUT)/patch.json --new-chains $(ECO1_LAYOUT)/scan_chains.txt

eco1_env = $(subst LAYOUT_DIR=$(TOP_LAYOUT),LAYOUT_DIR=$(ECO1_LAYOUT),$(top_env)) \
  ECO_START_DB=$(TOP_LAYOUT)/final.odb ECO_EDITS=$(ECO1_LAYOUT)/edits.tcl

$(ECO1_LAYOUT)/6_1_patch.odb: $(TOP_LAYOUT)/final.odb $(ECO1_LAYOUT)/edits.tcl $(call content_stamp,$(ECO1_LAYOUT)/patch.inputs,\
    $(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_functional_eco.tcl flow/mxu_top/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(eco1_env) LAYOUT_CORNERS="slow fast",functional_eco,$(@D)/patch.log)

$(ECO1_LAYOUT)/6_2_repair.odb: $(ECO1_LAYOUT)/6_1_patch.odb $(call content_stamp,$(ECO1_LAYOUT)/repair.inputs,\
    $(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_functional_eco_repair.tcl flow/lib/eco_round.tcl flow/mxu_top/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(eco1_env) LAYOUT_CORNER=fast,functional_eco_repair,$(@D)/repair.log)

$(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def &: $(ECO1_LAYOUT)/6_2_repair.odb \
    $(call content_stamp,$(ECO1_LAYOUT)/finish.inputs,$(layout_common) $(top_settings) $(routed_timing) flow/lib/stage_functional_eco_finish.tcl,)
	$(call layout_stage,$(eco1_env) LAYOUT_CORNERS="slow fast",functional_eco_finish,$(@D)/finish.log)

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def $(PARTITION_VIEWS)/mxu_partition.gds flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_top after ECO 1"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_top --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_VIEWS)/mxu_partition.lef \
	  --gds $(kit_gds) $(PARTITION_VIEWS)/mxu_partition.gds --allow-empty 'fakeram7_.*|fakeregfile_.*' \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(ECO1_LAYOUT)/gds.log

eco1-patch: $(ECO1_LAYOUT)/6_1_patch.odb
	@cat $(ECO1_LAYOUT)/6_1_patch.rpt

route-eco1: $(ECO1_LAYOUT)/final.gds
	@cat $(ECO1_LAYOUT)/final.rpt

.PHONY: eco1-patch route-eco1

# Frozen table of the ECO's sign-off configuration
# It lists the cells that the patch removes by name, so it is written from the patch report, committed, and compared
# with the report on every build of the patch.
ECO1_FROZEN := signoff/mxu_top_eco1.frozen.toml
eco1_frozen_command = $(PYTHON) scripts/eco_frozen.py --patch-report $(ECO1_LAYOUT)/patch.json --start '$$start/final.def' \
  --new-sinks 'u_drain_collector.g_entry[4].*' 'u_drain_collector.g_entry[5].*' 'u_drain_collector.g_entry[6].*' 'u_drain_collector.g_entry[7].*' 'u_drain_collector.fifo_count[3]*' 'u_drain_collector.reserved[3]*' \
    'u_drain_collector.read_pointer[2]*' 'u_drain_collector.write_pointer[2]*' \
  --new-tree-cells 'clkbuf_*eco1_n*' --out $(ECO1_FROZEN)

eco1-frozen: $(ECO1_LAYOUT)/patch.json
	@$(eco1_frozen_command)

eco1-frozen-check: $(ECO1_LAYOUT)/patch.json
	@$(eco1_frozen_command) --check

.PHONY: eco1-frozen eco1-frozen-check

# Project checks on the ECO'd top
# The same checks as on the top, on the ECO'd netlist, its scan order and sign-off's parasitics of it, with the
# patched RTL for the four-state simulation, in a folder of their own.
eco1_checks_vars = CHECKS=$(BUILD)/checks-eco1 CHECKS_STAGE=final CHECKS_TOP_NETLIST=$(ECO1_LAYOUT)/final.v \
  CHECKS_TOP_DEF=$(ECO1_LAYOUT)/final.def CHECKS_TOP_SCAN_REPORT=$(ECO1_LAYOUT)/scan_chains.txt CHECKS_TOP_RTL="$(ECO1_RTL)" \
  CHECKS_SIGNOFF_LIBERTY=$(SIGNOFF_OUT)/mxu_top_eco1/liberty \
  CHECKS_PARTITION_SPEF=$(SIGNOFF_OUT)/mxu_partition/parasitics/SS.spef CHECKS_TOP_SPEF=$(SIGNOFF_OUT)/mxu_top_eco1/parasitics/SS.spef

checks-eco1:
	@$(MAKE) --no-print-directory checks $(eco1_checks_vars)

checks-bad-eco1:
	@$(MAKE) --no-print-directory checks-bad $(eco1_checks_vars)

budget-report-eco1:
	@$(MAKE) --no-print-directory budget-report $(eco1_checks_vars)

.PHONY: checks-eco1 checks-bad-eco1 budget-report-eco1

# Bad cases of the ECO's own checks, each of which must be refused
# A new pointer bit clocked from an old entry's gated clock in the patched netlist, which the patch must not take
# for its twin's leaf; and a frozen table that has lost one removed cell.
ECO1_BAD := $(BUILD)/eco1-bad

eco1-patch-bad: $(SYNTH_ECO1_NETLIST) $(SYNTH_TOP_NETLIST) $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/scan_chains.txt
	@mkdir -p $(ECO1_BAD)
	@gated=$$(grep -A1 'g_entry\[0\]\.u_entry_gate\.u_icg ' $(SYNTH_ECO1_NETLIST) | sed -n 's/.*\.GCLK(\(.*\)),/\1/p'); \
	  test -n "$$gated" || { echo "eco1-patch-bad: FAIL, no gated clock of entry 0 in $(SYNTH_ECO1_NETLIST)"; exit 1; }; \
	  sed '/fifo_count\[3\]\$$_SDFF_PP0_ /,/);/ s/\.CLK(clk)/.CLK('"$$gated"')/' $(SYNTH_ECO1_NETLIST) > $(ECO1_BAD)/mxu_top.v
	@! cmp -s $(SYNTH_ECO1_NETLIST) $(ECO1_BAD)/mxu_top.v || { echo "eco1-patch-bad: FAIL, the bad netlist was not changed"; exit 1; }
	@echo "eco1-patch-bad: the patch must refuse a new flop whose twin has another clock"
	@if $(PYTHON) scripts/eco_patch.py --base-synth $(SYNTH_TOP_NETLIST) --patched-synth $(ECO1_BAD)/mxu_top.v \
	  --routed-def $(TOP_LAYOUT)/final.def --chains $(TOP_LAYOUT)/scan_chains.txt --liberty $(eco1_liberty) --lef $(eco1_lefs) \
	  --tcl $(ECO1_BAD)/edits.tcl --report $(ECO1_BAD)/patch.json --new-chains $(ECO1_BAD)/scan_chains.txt > $(ECO1_BAD)/patch.log 2>&1; then \
	  cat $(ECO1_BAD)/patch.log; echo "eco1-patch-bad: FAIL, the bad netlist was patched"; exit 1; fi
	@grep -q "fifo_count\[3\].* have different clocks" $(ECO1_BAD)/patch.log || { cat $(ECO1_BAD)/patch.log; \
	  echo "eco1-patch-bad: FAIL, refused for another reason"; exit 1; }
	@tail -1 $(ECO1_BAD)/patch.log
	@echo "eco1-patch-bad: PASS, the bad netlist was refused"

eco1-frozen-bad: $(ECO1_LAYOUT)/patch.json
	@mkdir -p $(ECO1_BAD)
	@awk '!dropped && /^  "_[0-9]+_",$$/ { dropped = 1; next } { print }' $(ECO1_FROZEN) > $(ECO1_BAD)/frozen.toml
	@test $$(grep -c '^  "' $(ECO1_BAD)/frozen.toml) -lt $$(grep -c '^  "' $(ECO1_FROZEN)) || { echo "eco1-frozen-bad: FAIL, no cell was dropped"; exit 1; }
	@echo "eco1-frozen-bad: the comparison must refuse a frozen table that has lost a removed cell"
	@if $(subst --out $(ECO1_FROZEN),--out $(ECO1_BAD)/frozen.toml,$(eco1_frozen_command)) --check > $(ECO1_BAD)/frozen.log 2>&1; then \
	  cat $(ECO1_BAD)/frozen.log; echo "eco1-frozen-bad: FAIL, the bad table passed"; exit 1; fi
	@cat $(ECO1_BAD)/frozen.log
	@echo "eco1-frozen-bad: PASS, the bad table was refused"

eco1-checks-bad: eco1-patch-bad eco1-frozen-bad

.PHONY: eco1-patch-bad eco1-frozen-bad eco1-checks-bad
