# Synthesis with gatesyn and equivalence with eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Threshold flavors offered to synthesis: LVT, RVT and SLVT
SYNTH_VT ?= L R SL

# Price on the leakier twin of a cell, five times the tool's default, which holds SLVT near a quarter of the cells
SYNTH_LEAK_PRICE ?= 0.2
synth_cell_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

# Macro views (the kit ships typical-only views for these)
PARTITION_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
PARTITION_MACRO_LEFS := $(ASAP7)/lef/fakeregfile_128x64.lef
TOP_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_256x32.lib
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram7_256x32.lef

# Hardened partition views for the top, once the layout has written them
# Without them the partition is a black box, whose pins synthesis times at 60% and 40% of the period.
PARTITION_SLOW_LIB ?= $(BUILD)/layout/mxu_partition/views/mxu_partition_slow.lib
PARTITION_LEF ?= $(BUILD)/layout/mxu_partition/views/mxu_partition.lef
partition_view_libs = $(wildcard $(PARTITION_SLOW_LIB))
partition_view_lefs = $(if $(partition_view_libs),$(wildcard $(PARTITION_LEF)))
partition_boxes = $(if $(partition_view_libs),,mxu_partition)

# Modules built apart at the top: the reset synchronizers, whose test bypass must stay a plain choice
TOP_KEEP_MODULES := mxu_reset_sync

SYNTH_PARTITION_NETLIST := $(BUILD)/synth/mxu_partition/mxu_partition.v
SYNTH_TOP_NETLIST := $(BUILD)/synth/mxu_top/mxu_top.v

synth-partition: $(SYNTH_PARTITION_NETLIST)
synth-top: $(SYNTH_TOP_NETLIST)

# Synthesis of one level by tools/synth.tcl
# $(1) top, $(2) sources, $(3) SDC, $(4) macro libs, $(5) macro LEFs, $(6) black boxes, $(7) modules built apart,
# $(8) price on leaky cells where the level has its own
synthesis_command = env PLATFORM_DIR=$(ASAP7) SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_NETLIST=$(@D)/new.v SYNTH_THREADS=$(THREADS) \
  SYNTH_VT="$(SYNTH_VT)" SYNTH_LEAK_PRICE=$(or $(8),$(SYNTH_LEAK_PRICE)) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_MACRO_LEFS="$(5)" \
  SYNTH_BLACKBOXES="$(6)" SYNTH_KEEP_MODULES="$(7)" $(GATESYN) tools/synth.tcl

# Finish a run: keep the old netlist where the new one is the same, so that an edit that changes
# no logic leaves the layout as it is, then summarize the tool's own estimate and the run time
define synthesis_finish
@if cmp -s $(@D)/new.v $(@D)/$(1).v; then rm $(@D)/new.v; echo "synthesis: $(1) netlist unchanged"; \
  else mv $(@D)/new.v $(@D)/$(1).v; fi
@grep -o "FLOW-040\] .*" $(@D)/log.txt | sed 's/^FLOW-040\] /estimate /' >> $(@D)/summary.txt
@echo "seconds $$(( $$(date +%s) - $$(cat $(@D)/start) ))" >> $(@D)/summary.txt
@cat $(@D)/summary.txt
@touch $@
endef

# The netlist is rewritten only when it changes, and make sees that by its date
$(SYNTH_PARTITION_NETLIST): $(BUILD)/synth/mxu_partition/run.done
	@test -e $@
$(SYNTH_TOP_NETLIST): $(BUILD)/synth/mxu_top/run.done
	@test -e $@

$(BUILD)/synth/mxu_partition/run.done: $(call content_stamp,$(BUILD)/synth/mxu_partition.inputs,\
    $(PARTITION_RTL) tools/synth.tcl constraints/mxu_partition.sdc $(PARTITION_MACRO_LIBS),$(SYNTH_VT) $(SYNTH_LEAK_PRICE))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_partition, $(THREADS) threads, flavors $(SYNTH_VT)"
	@$(call synthesis_command,mxu_partition,$(PARTITION_RTL),constraints/mxu_partition.sdc,$(PARTITION_MACRO_LIBS),$(PARTITION_MACRO_LEFS),,) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_partition)

$(BUILD)/synth/mxu_top/run.done: $(call content_stamp,$(BUILD)/synth/mxu_top.inputs,\
    $(TOP_RTL) tools/synth.tcl constraints/mxu_top.sdc $(TOP_MACRO_LIBS) $(partition_view_libs),$(SYNTH_VT) $(SYNTH_LEAK_PRICE) $(partition_boxes) $(TOP_KEEP_MODULES))
	@mkdir -p $(@D) && date +%s > $(@D)/start
	@echo "synthesis: mxu_top, $(THREADS) threads, flavors $(SYNTH_VT), black boxes: $(or $(partition_boxes),none)"
	@$(call synthesis_command,mxu_top,$(TOP_RTL),constraints/mxu_top.sdc,$(TOP_MACRO_LIBS) $(partition_view_libs),$(TOP_MACRO_LEFS) $(partition_view_lefs),$(partition_boxes),$(TOP_KEEP_MODULES)) \
	  > $(@D)/log.txt 2>&1 || { grep -E "ERROR|Warning" $(@D)/log.txt | head -20; echo "synthesis: failed, see $(@D)/log.txt"; exit 1; }
	$(call synthesis_finish,mxu_top)

# Equivalence of each level's last netlist against its RTL
# Until a level is placed, its last netlist is the synthesized one. A placed netlist carries scan, so
# scan_en is held at 0 and the scan outputs come off both designs. At the top the partitions are
# compared at their pins, since each is proved at its own level.
PARTITION_PLACED_NETLIST ?= $(BUILD)/layout/mxu_partition/3_place.v
TOP_PLACED_NETLIST ?= $(BUILD)/layout/mxu_top/3_place.v
EQUIV_BUDGET_S ?= 3600

last_netlist = $(firstword $(wildcard $(1)) $(2))
netlist_kind = $(if $(wildcard $(1)),scan,plain)
partition_equiv_netlist = $(call last_netlist,$(PARTITION_PLACED_NETLIST),$(SYNTH_PARTITION_NETLIST))
partition_equiv_kind = $(call netlist_kind,$(PARTITION_PLACED_NETLIST))
top_equiv_netlist = $(call last_netlist,$(TOP_PLACED_NETLIST),$(SYNTH_TOP_NETLIST))
top_equiv_kind = $(call netlist_kind,$(TOP_PLACED_NETLIST))

equiv-partition: $(BUILD)/equiv/mxu_partition/result.txt
equiv-top: $(BUILD)/equiv/mxu_top/result.txt

# $(1) level, $(2) netlist, $(3) plain or scan, $(4) clocks, $(5) macro libs, $(6) black boxes, $(7) synthesized netlist
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder behind build/ with every input one folder below.
define equivalence_recipe
@if [ $(2) -ot $(7) ]; then \
  echo "equivalence: $(2) is older than the synthesized netlist, so it would be"; \
  echo "compared with RTL that it was not built from; place $(1) again first"; exit 1; fi
@rm -rf $(@D) && mkdir -p $(@D)/in && date +%s > $(@D)/start
@echo "equivalence: $(1), $(2) against the RTL ($(3) netlist)"
@$(GATESYN) ref --top $(1) $(foreach lib,$(synth_cell_libs) $(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
  $(if $(filter scan,$(3)),--remove-port scan_out) \
  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $($(1)_rtl) > $(@D)/ref.log 2>&1 \
  || { tail $(@D)/ref.log; exit 1; }
@$(PYTHON) tools/strip_ports.py $(2) $(@D)/in/net.v $(if $(filter scan,$(3)),scan_out)
@cp -r $(BUILD)/synth/$(1)/stages $(@D)/in/stages
@tools/equiv_job.sh $(1) "$(4)" $(3) $(EQUIV_BUDGET_S) $(THREADS) \
  $(foreach lib,$(synth_cell_libs) $(5),$(realpath $(lib))) > $(@D)/job.yaml
@cd "$$(realpath $(@D))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
@echo "exit $$(cat $(@D)/exit_code), $$(( $$(date +%s) - $$(cat $(@D)/start) )) seconds" > $(@D)/status.txt
@tail -3 $(@D)/eqcheck.log
@test "$$(cat $(@D)/exit_code)" = 0 || { echo "equivalence: $(1) not proved, $$(cat $(@D)/status.txt)"; exit 1; }
@echo "equivalence: $(1) proved equal, $$(cat $(@D)/status.txt)" | tee $@
endef

mxu_partition_rtl = $(PARTITION_RTL)
mxu_top_rtl = $(TOP_RTL)

$(BUILD)/equiv/mxu_partition/result.txt: $(partition_equiv_netlist) $(SYNTH_PARTITION_NETLIST) \
    $(call content_stamp,$(BUILD)/equiv/mxu_partition.inputs,\
      $(PARTITION_RTL) tools/equiv_job.sh tools/strip_ports.py,$(partition_equiv_kind) $(EQUIV_BUDGET_S) $(SYNTH_VT))
	$(call equivalence_recipe,mxu_partition,$(partition_equiv_netlist),$(partition_equiv_kind),clk,$(PARTITION_MACRO_LIBS),,$(SYNTH_PARTITION_NETLIST))

$(BUILD)/equiv/mxu_top/result.txt: $(top_equiv_netlist) $(SYNTH_TOP_NETLIST) \
    $(call content_stamp,$(BUILD)/equiv/mxu_top.inputs,\
      $(TOP_RTL) tools/equiv_job.sh tools/strip_ports.py,$(top_equiv_kind) $(EQUIV_BUDGET_S) $(SYNTH_VT))
	$(call equivalence_recipe,mxu_top,$(top_equiv_netlist),$(top_equiv_kind),clk pclk,$(TOP_MACRO_LIBS),mxu_partition,$(SYNTH_TOP_NETLIST))

.PHONY: synth-partition synth-top equiv-partition equiv-top
