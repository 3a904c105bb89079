# ECO 2: load enable and revision, in metal and via layers alone, on the routed top of the 1 GHz speed grade
# The sources stay as they are. ECO 1's patches and then ECO 2's (eco/eco2) are applied to a copy under the build
# folder, which synthesis, the bench and sign-off of mxu_top_1ghz_eco2 read.

ECO2 := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2/*.patch)
ECO2_RTL := $(call design_files,designs/mxu_top_1ghz_eco2.json)

# Copy the sources and apply both ECOs' patches, ECO 1's first
# The copy is made again whenever a source or a patch changes in content, and a patch that does not apply
# exactly stops the build.
$(ECO2_SOURCES)/applied: $(call content_stamp,$(ECO2)/sources.inputs,$(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES),)
	@rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	@cp -r rtl tb $(ECO2_SOURCES)/
	@for patch in $(sort $(ECO1_PATCHES)) $(sort $(ECO2_PATCHES)); do \
	  echo "eco2: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -F0 -d $(ECO2_SOURCES) < $$patch || { echo "eco2: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO2_RTL): $(ECO2_SOURCES)/applied
	@test -e $@

eco2-sources: $(ECO2_SOURCES)/applied

.PHONY: eco2-sources

# Synthesis of the doubly patched top, with the grade's script, constraints and settings
# This netlist is the ECO's synthesized netlist, which sign-off proves the ECO'd layout equal to.
SYNTH_ECO2_NETLIST := $(BUILD)/synth/mxu_top_1ghz_eco2/mxu_top.v

$(SYNTH_ECO2_NETLIST): $(BUILD)/synth/mxu_top_1ghz_eco2/run.done
	@test -e $@

$(BUILD)/synth/mxu_top_1ghz_eco2/run.done: $(ECO2_RTL) $(call content_stamp,$(BUILD)/synth/mxu_top_1ghz_eco2.inputs,\
    $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) tools/synth.tcl constraints/mxu_top_1ghz.sdc $(TOP_MACRO_LIBS) \
    $(partition_1ghz_view_libs),$(SYNTH_VT) $(SYNTH_LEAK_PRICE_1GHZ) $(partition_1ghz_boxes) $(TOP_KEEP_MODULES))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_top with ECO 1 and ECO 2 at 1 GHz, $(THREADS) threads, flavors $(SYNTH_VT), black boxes: $(or $(partition_1ghz_boxes),none)"
	@$(call synthesis_command,mxu_top,$(ECO2_RTL),constraints/mxu_top_1ghz.sdc,$(TOP_MACRO_LIBS) $(partition_1ghz_view_libs),$(TOP_MACRO_LEFS) $(partition_1ghz_view_lefs),$(partition_1ghz_boxes),$(TOP_KEEP_MODULES),$(SYNTH_LEAK_PRICE_1GHZ)) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_top)

synth-eco2: $(SYNTH_ECO2_NETLIST)

.PHONY: synth-eco2

# Change on the spares of the grade's routed top
# scripts/eco_spares.py finds the base's nets for the change's signals by simulation, puts each flop and gate of
# eco/eco2/change.toml onto the nearest free spare of its kind, compares the patched netlist with the synthesized
# one on random vectors, and writes the connections that the stage makes.
ECO2_LAYOUT ?= $(LAYOUT)/mxu_top_1ghz_eco2
eco2_lefs = $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef
eco2_patch = $(PYTHON) scripts/eco_spares.py --routed-verilog $(TOP_1GHZ_LAYOUT)/final.v --routed-def $(TOP_1GHZ_LAYOUT)/final.def \
  --chains $(TOP_1GHZ_LAYOUT)/scan_chains.txt --reach $(SPARE_REACH_TOP_1GHZ) --liberty $(eco1_liberty) --lef $(eco2_lefs)

$(ECO2_LAYOUT)/edits.tcl $(ECO2_LAYOUT)/patch.json $(ECO2_LAYOUT)/spares.toml &: eco/eco2/change.toml $(SYNTH_ECO2_NETLIST) \
    $(TOP_1GHZ_LAYOUT)/final.def $(TOP_1GHZ_LAYOUT)/scan_chains.txt scripts/eco_spares.py scripts/eco_patch.py
	@mkdir -p $(@D)
	@echo "eco2: change onto the spares of the grade's routed top"
	@$(eco2_patch) --change eco/eco2/change.toml --patched-synth $(SYNTH_ECO2_NETLIST) \
	  --tcl $(ECO2_LAYOUT)/edits.tcl --report $(ECO2_LAYOUT)/patch.json --signoff $(ECO2_LAYOUT)/spares.toml

# Sign-off names the spares that the change takes, in a file that the patch script writes
# The committed copy must equal what the script writes for the base that is built.
eco2-spares-check: $(ECO2_LAYOUT)/spares.toml
	@diff $< signoff/mxu_top_1ghz_eco2.spares.toml || { echo "eco2-spares-check: FAIL, signoff/mxu_top_1ghz_eco2.spares.toml is not what the change takes on this base; copy $< over it"; exit 1; }
	@echo "eco2-spares-check: PASS, signoff/mxu_top_1ghz_eco2.spares.toml names the spares that the change takes"

eco2_env = $(subst LAYOUT_DIR=$(TOP_1GHZ_LAYOUT),LAYOUT_DIR=$(ECO2_LAYOUT),$(top_1ghz_env)) \
  ECO_START_DB=$(TOP_1GHZ_LAYOUT)/final.odb ECO_EDITS=$(ECO2_LAYOUT)/edits.tcl

$(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def &: $(TOP_1GHZ_LAYOUT)/final.odb $(ECO2_LAYOUT)/edits.tcl \
    $(call content_stamp,$(ECO2_LAYOUT)/eco.inputs,$(layout_common) $(top_1ghz_settings) $(routed_timing) \
    flow/lib/stage_spare_eco.tcl flow/mxu_top/route.tcl flow/mxu_top_1ghz/route.tcl $(TOP_ROUTER_SETTINGS),)
	$(call layout_stage,$(eco2_env) LAYOUT_CORNERS="slow fast",spare_eco,$(ECO2_LAYOUT)/eco.log)

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def $(PARTITION_1GHZ_VIEWS)/mxu_partition.gds flow/lib/merge_gds.py
	@echo "layout: GDS of mxu_top at 1 GHz after ECO 2"
	@$(LAYOUT_PYTHON) flow/lib/merge_gds.py --def $< --top mxu_top --out $@ \
	  --lef $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef $(PARTITION_1GHZ_VIEWS)/mxu_partition.lef \
	  --gds $(kit_gds) $(PARTITION_1GHZ_VIEWS)/mxu_partition.gds --allow-empty 'fakeram7_.*|fakeregfile_.*' \
	  > $(ECO2_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/gds.log; exit 1; }
	@tail -3 $(ECO2_LAYOUT)/gds.log

# Keep the base's scan order, which the change leaves as it is, beside the ECO'd layout for the checks and hand-off
$(ECO2_LAYOUT)/scan_chains.txt: $(TOP_1GHZ_LAYOUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

route-eco2: $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/scan_chains.txt
	@cat $(ECO2_LAYOUT)/final.rpt

# The patch script must refuse a change that differs from the patched RTL
# The bad change takes ID bit 0's clear from the ID decode itself rather than its complement.
ECO2_BAD := $(BUILD)/eco2-bad
eco2-patch-bad: $(SYNTH_ECO2_NETLIST) $(TOP_1GHZ_LAYOUT)/final.def
	@mkdir -p $(ECO2_BAD)
	@sed 's/A2 = "word_id_n", B = "prdata0_old"/A2 = "word_id", B = "prdata0_old"/' eco/eco2/change.toml > $(ECO2_BAD)/change.toml
	@cmp -s eco/eco2/change.toml $(ECO2_BAD)/change.toml && { echo "eco2-patch-bad: FAIL, the bad change equals the change"; exit 1; } || true
	@if $(eco2_patch) --change $(ECO2_BAD)/change.toml --patched-synth $(SYNTH_ECO2_NETLIST) \
	  --tcl $(ECO2_BAD)/edits.tcl --report $(ECO2_BAD)/patch.json > $(ECO2_BAD)/log.txt 2>&1; then \
	  tail -5 $(ECO2_BAD)/log.txt; echo "eco2-patch-bad: FAIL, the bad change passed"; exit 1; fi
	@grep "differs from the patched netlist" $(ECO2_BAD)/log.txt || { tail -5 $(ECO2_BAD)/log.txt; \
	  echo "eco2-patch-bad: FAIL, refused for another reason"; exit 1; }
	@echo "eco2-patch-bad: PASS, the bad change was refused"

.PHONY: route-eco2 eco2-patch-bad eco2-spares-check

# Project checks on the ECO'd grade top
# The same checks as on the grade's top, on the ECO'd netlist and layout with the base's scan order, which the change
# keeps, the doubly patched RTL and sign-off's parasitics of the ECO'd top.
checks_eco2_vars = $(subst $(TOP_1GHZ_LAYOUT)/,$(ECO2_LAYOUT)/,$(checks_1ghz_vars)) CHECKS=$(BUILD)/checks-eco2 \
  CHECKS_TOP_RTL="$(ECO2_RTL)" CHECKS_SIGNOFF_LIBERTY=$(SIGNOFF_OUT)/mxu_top_1ghz_eco2/liberty \
  CHECKS_TOP_SPEF=$(SIGNOFF_OUT)/mxu_top_1ghz_eco2/parasitics/SS.spef

checks-eco2: eco2-sources
	@$(MAKE) --no-print-directory checks $(checks_eco2_vars)

checks-bad-eco2: eco2-sources
	@$(MAKE) --no-print-directory checks-bad $(checks_eco2_vars)

budget-report-eco2:
	@$(MAKE) --no-print-directory budget-report $(checks_eco2_vars)

xtalk-check-eco2:
	@$(MAKE) --no-print-directory xtalk-check $(checks_eco2_vars)

.PHONY: checks-eco2 checks-bad-eco2 budget-report-eco2 xtalk-check-eco2

# Picture of the grade's top after ECO 2: the floorplan with every spare group of both levels framed and the spares
# that the change took marked. Like the README's picture it reads the routed layouts by absolute path, so drawing it
# never reruns a stage; PICTURE_LAYOUT can name another build's.
runs/mxu_top_1ghz_eco2_spares.png: $(PICTURE_LAYOUT)/mxu_top_1ghz_eco2/final.def $(PICTURE_LAYOUT)/mxu_partition_1ghz/final.def \
    $(PICTURE_LAYOUT)/mxu_top_1ghz_eco2/patch.json flow/lib/floorplan_picture.py
	$(LAYOUT_PYTHON) flow/lib/floorplan_picture.py --def $(PICTURE_LAYOUT)/mxu_top_1ghz_eco2/final.def \
	  --partition-def $(PICTURE_LAYOUT)/mxu_partition_1ghz/final.def \
	  --lef $(platform_lefs) $(kit_lefs)/fakeram7_64x256.lef $(kit_lefs)/fakeram7_256x32.lef \
	  $(kit_lefs)/fakeregfile_128x64.lef $(PICTURE_LAYOUT)/mxu_partition_1ghz/views/mxu_partition.lef \
	  --spares --used $(PICTURE_LAYOUT)/mxu_top_1ghz_eco2/patch.json --width 900 --out $@

picture-eco2: runs/mxu_top_1ghz_eco2_spares.png

.PHONY: picture-eco2
