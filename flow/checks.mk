# Project checks at sign-off
# They read the placed netlists until the layout writes routed ones; CHECKS_STAGE names the stage to read.

CHECKS := $(BUILD)/checks
CHECKS_STAGE ?= 3_place
CHECKS_PARTITION_NETLIST ?= $(PARTITION_LAYOUT)/$(CHECKS_STAGE).v
CHECKS_TOP_NETLIST ?= $(TOP_LAYOUT)/$(CHECKS_STAGE).v
CHECKS_PARTITION_DEF ?= $(PARTITION_LAYOUT)/$(CHECKS_STAGE).def
CHECKS_TOP_DEF ?= $(TOP_LAYOUT)/$(CHECKS_STAGE).def
CHECKS_PARTITION_SCAN_REPORT ?= $(PARTITION_LAYOUT)/scan_chains.txt
CHECKS_TOP_SCAN_REPORT ?= $(TOP_LAYOUT)/scan_chains.txt
CHECKS_TIMEOUT ?= 1800
CHECKS_BAD := tests/cases/checks_bad

checks_kit := $(FLOW_HOME)/platforms/asap7
checks_cell_libs = $(filter-out %250407.lib.gz,$(wildcard $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(foreach flavor,L R SL,$(checks_kit)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_2*.lib*))))
checks_macros := fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64
checks_macro_models := $(foreach macro,$(checks_macros),models/$(macro).sv)
checks_netlists = $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST)
checks_cell_models = $(PYTHON) scripts/cell_models.py --liberty $(checks_cell_libs) --skip $(checks_macros)

# Core clock period of the benches, where the level's differs from the 900 MHz levels' 1.111 ns
CHECKS_CLK_PERIOD_NS ?=
checks_clock_define = $(if $(CHECKS_CLK_PERIOD_NS),CLK_PERIOD_NS=$(CHECKS_CLK_PERIOD_NS))

# $(call checks_require,FILES) fails on the first file that is missing or empty
checks_require = for file in $(1); do test -s $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done

# $(call checks_bench,TOP,SOURCES,DEFINES,PLUSARGS,LOG,CLOSING LINE)
# A run passes only if the simulator ends cleanly within CHECKS_TIMEOUT and the log holds the bench's closing line.
checks_bench = $(call checks_simulation,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
  if [ $$status -eq 124 ]; then echo "$@: FAIL, $(1) timed out after $(CHECKS_TIMEOUT) s, see $(5)"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q "$(6)" $(5); then grep -v "^ *$$" $(5) | tail -12; \
    echo "$@: FAIL, $(1) exit $$status, see $(5)"; exit 1; fi

# All checks
# Every check runs even when one before it fails, and the target fails if any did.
CHECKS_LIST := scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check

checks:
	@failed=""; \
	for check in $(CHECKS_LIST); do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS, $(CHECKS_LIST) on stage $(CHECKS_STAGE)"

# Scan shift through every chain
# Each chain takes random bits for twice the chain limit and more, and must give them back after exactly its length.
CHECKS_SCAN_LIMIT ?= 350
CHECKS_PARTITION_CHAINS ?= 8
CHECKS_TOP_CHAINS ?= 48
scan_cycles = $(shell echo $$(( 2 * $(CHECKS_SCAN_LIMIT) + 100 )))

scan-check:
	@$(call checks_require,$(checks_netlists) $(CHECKS_PARTITION_SCAN_REPORT) $(CHECKS_TOP_SCAN_REPORT))
	@mkdir -p $(CHECKS)/scan
	@echo "scan-check: cell models from the kit's Liberty views"
	@$(checks_cell_models) --netlist $(checks_netlists) --out $(CHECKS)/scan/cells.v
	@echo "scan-check: shifting mxu_partition ($(CHECKS_PARTITION_NETLIST))"
	@$(call checks_bench,scan_shift_tb,tests/scan_shift_tb.sv $(CHECKS)/scan/cells.v $(checks_macro_models) $(CHECKS_PARTITION_NETLIST),\
	  SCAN_CHAINS=$(CHECKS_PARTITION_CHAINS) SCAN_CYCLES=$(scan_cycles) SCAN_MODULE=mxu_partition,\
	  +trace=$(CHECKS)/scan/mxu_partition.trace,$(CHECKS)/scan/mxu_partition.log,scan_shift_tb: done)
	@$(PYTHON) scripts/scan_check.py --level mxu_partition --trace $(CHECKS)/scan/mxu_partition.trace \
	  --chains $(CHECKS_PARTITION_CHAINS) --limit $(CHECKS_SCAN_LIMIT) \
	  --report $(CHECKS_PARTITION_SCAN_REPORT) --netlist $(CHECKS_PARTITION_NETLIST)
	@echo "scan-check: shifting mxu_top with the partition under its four instances ($(CHECKS_TOP_NETLIST))"
	@$(call checks_bench,scan_shift_tb,tests/scan_shift_tb.sv $(CHECKS)/scan/cells.v $(checks_macro_models) $(checks_netlists),\
	  SCAN_CHAINS=$(CHECKS_TOP_CHAINS) SCAN_CYCLES=$(scan_cycles) SCAN_TOP_LEVEL,\
	  +trace=$(CHECKS)/scan/mxu_top.trace,$(CHECKS)/scan/mxu_top.log,scan_shift_tb: done)
	@$(PYTHON) scripts/scan_check.py --level mxu_top --trace $(CHECKS)/scan/mxu_top.trace \
	  --chains $(CHECKS_TOP_CHAINS) --limit $(CHECKS_SCAN_LIMIT) \
	  --report $(CHECKS_TOP_SCAN_REPORT) --netlist $(CHECKS_TOP_NETLIST) \
	  --partitions 4 --partition-chains $(CHECKS_PARTITION_CHAINS) \
	  --partition-report $(CHECKS_PARTITION_SCAN_REPORT) --partition-netlist $(CHECKS_PARTITION_NETLIST)
	@echo "scan-check: PASS, every chain of both levels"

# Four-state simulation after reset, on the RTL and on the netlist
# The RTL instantiates kit clock gates, whose models come from Liberty like the netlist's cells. An ECO'd top names
# its patched copy of the RTL in CHECKS_TOP_RTL.
CHECKS_TOP_RTL ?= $(TOP_RTL)
rtl_kit_cells = $(sort $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $(CHECKS_TOP_RTL)))

reset-check:
	@$(call checks_require,$(CHECKS_TOP_RTL) $(checks_netlists))
	@mkdir -p $(CHECKS)/reset
	@$(checks_cell_models) --cells $(rtl_kit_cells) --out $(CHECKS)/reset/rtl_cells.v
	@echo "reset-check: mxu_top RTL"
	@$(call checks_bench,reset_x_tb,$(CHECKS_TOP_RTL) $(checks_macro_models) $(CHECKS)/reset/rtl_cells.v tests/reset_x_tb.sv,$(checks_clock_define),\
	  +seed=1,$(CHECKS)/reset/rtl.log,reset_x: PASS)
	@grep "^reset_x:" $(CHECKS)/reset/rtl.log
	@echo "reset-check: mxu_top netlist ($(CHECKS_TOP_NETLIST))"
	@$(checks_cell_models) --netlist $(checks_netlists) --out $(CHECKS)/reset/cells.v
	@$(call checks_bench,reset_x_tb,$(CHECKS)/reset/cells.v $(checks_macro_models) $(checks_netlists) tests/reset_x_tb.sv,RESET_NETLIST $(checks_clock_define),\
	  +seed=1,$(CHECKS)/reset/netlist.log,reset_x: PASS)
	@grep "^reset_x:" $(CHECKS)/reset/netlist.log
	@echo "reset-check: PASS, no control unknown after reset in the RTL or the netlist"

# SLVT share of each level
CHECKS_SLVT_LIMIT ?= 35

slvt-check:
	@$(call checks_require,$(checks_netlists))
	@$(PYTHON) scripts/slvt_share.py --limit $(CHECKS_SLVT_LIMIT) --blocks $(checks_macros) mxu_partition \
	  --level mxu_partition $(CHECKS_PARTITION_NETLIST) --level mxu_top $(CHECKS_TOP_NETLIST)

# Flat timing across both levels
# Routed SPEF is read where CHECKS_PARTITION_SPEF and CHECKS_TOP_SPEF name it, for every corner since the kit has one
# set of wire rules, or where sign-off wrote it for both levels and every corner. Else each level's wires are
# estimated from its DEF. The partition's parasitics are joined to the top's at each instance's pins into one flat
# SPEF, because the timer does not join files read under separate paths and left the partitions' port wires out.
CHECKS_MODES ?= func mbist shift
CHECKS_CORNERS ?= slow fast
CHECKS_SDC ?= constraints/mxu_top.sdc
CHECKS_SIGNOFF ?= $(BUILD)/signoff
CHECKS_SIGNOFF_LIBERTY ?= $(CHECKS_SIGNOFF)/mxu_top/liberty
CHECKS_PARTITION_SPEF ?=
CHECKS_TOP_SPEF ?=
TIMING_ANALYZER ?= sta
PARASITICS_ESTIMATOR ?= openroad
checks_partition_instances := u_partition_nw u_partition_ne u_partition_sw u_partition_se
CHECKS_PARTITION_VIEWS ?= $(PARTITION_VIEWS)
checks_partition_lef = $(CHECKS_PARTITION_VIEWS)/mxu_partition.lef
checks_partition_lib = $(CHECKS_PARTITION_VIEWS)/mxu_partition_slow.lib

timing-check:
	@$(call checks_require,$(checks_netlists) $(CHECKS_PARTITION_DEF) $(CHECKS_TOP_DEF) $(CHECKS_SDC) $(checks_partition_lef) $(checks_partition_lib) $(CHECKS_PARTITION_SPEF) $(CHECKS_TOP_SPEF))
	@mkdir -p $(CHECKS)/timing
	@routed_spef() { if [ -n "$(CHECKS_PARTITION_SPEF)" ] && [ -n "$(CHECKS_TOP_SPEF)" ]; then \
	    if [ $$1 = mxu_partition ]; then ls $(CHECKS_PARTITION_SPEF); else ls $(CHECKS_TOP_SPEF); fi; \
	  else tag=$$(case $$2 in slow) echo SS;; fast) echo FF;; *) echo TT;; esac); \
	    ls $(CHECKS_SIGNOFF)/$$1/parasitics/$$tag.spef $(CHECKS_SIGNOFF)/$$1/*/parasitics/$$tag.spef 2>/dev/null | head -1; fi; }; \
	parasitics=routed; \
	for level in mxu_partition mxu_top; do for corner in $(CHECKS_CORNERS); do \
	  [ -n "$$(routed_spef $$level $$corner)" ] || parasitics=placement; \
	done; done; \
	if [ $$parasitics = placement ]; then \
	  echo "timing-check: no routed SPEF of both levels, so wires are estimated from the DEFs"; \
	  for level in mxu_partition mxu_top; do \
	    if [ $$level = mxu_partition ]; then def=$(CHECKS_PARTITION_DEF); \
	      lefs="$(checks_kit)/lef/fakeregfile_128x64.lef"; libs="$(checks_kit)/lib/NLDM/fakeregfile_128x64.lib"; \
	    else def=$(CHECKS_TOP_DEF); \
	      lefs="$(checks_kit)/lef/fakeram7_64x256.lef $(checks_kit)/lef/fakeram7_256x32.lef $(checks_partition_lef)"; \
	      libs="$(checks_kit)/lib/NLDM/fakeram7_64x256.lib $(checks_kit)/lib/NLDM/fakeram7_256x32.lib $(checks_partition_lib)"; fi; \
	    echo "timing-check: placement parasitics of $$level from $$def"; \
	    CHECKS_DEF=$$def CHECKS_SPEF=$(CHECKS)/timing/$$level.spef CHECKS_BLOCK_LEFS="$$lefs" CHECKS_BLOCK_LIBS="$$libs" \
	      timeout $(CHECKS_TIMEOUT) $(PARASITICS_ESTIMATOR) -no_init -no_splash -exit -threads $(THREADS) scripts/placement_parasitics.tcl \
	      > $(CHECKS)/timing/parasitics_$$level.log 2>&1 \
	      && grep -q "placement_parasitics: wrote" $(CHECKS)/timing/parasitics_$$level.log \
	      || { tail -5 $(CHECKS)/timing/parasitics_$$level.log; echo "timing-check: FAIL, no parasitics for $$level"; exit 1; }; \
	  done; \
	fi; \
	for corner in $(CHECKS_CORNERS); do \
	  if [ $$parasitics = routed ]; then partition_spef=$$(routed_spef mxu_partition $$corner); top_spef=$$(routed_spef mxu_top $$corner); \
	  else partition_spef=$(CHECKS)/timing/mxu_partition.spef; top_spef=$(CHECKS)/timing/mxu_top.spef; fi; \
	  echo "timing-check: joining $$top_spef and $$partition_spef under the four instances"; \
	  $(PYTHON) scripts/flat_spef.py --top $$top_spef --partition $$partition_spef --instances $(checks_partition_instances) \
	    --out $(CHECKS)/timing/flat_$$corner.spef || exit 1; \
	done; \
	failed=0; \
	for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS)/timing/$${mode}_$$corner.log; \
	  echo "timing-check: mode $$mode, corner $$corner"; \
	  CHECKS_MODE=$$mode CHECKS_CORNER=$$corner CHECKS_PARASITICS=$$parasitics CHECKS_SDC=$(CHECKS_SDC) CHECKS_SIGNOFF_LIBERTY=$(CHECKS_SIGNOFF_LIBERTY) \
	    CHECKS_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	    CHECKS_SPEF=$(CHECKS)/timing/flat_$$corner.spef \
	    timeout $(CHECKS_TIMEOUT) $(TIMING_ANALYZER) -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^flat_timing: (no routed|linked|result|FAIL|[0-9]+ drivers|every sequential)" $$log; \
	  if ! grep -q "^flat_timing: result" $$log; then \
	    grep -iE "error" $$log | head -5; echo "timing-check: FAIL, no result for $$mode at $$corner (exit $$status), see $$log"; failed=1; \
	  elif [ $$status -ne 0 ]; then failed=1; fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "timing-check: FAIL, see $(CHECKS)/timing"; exit 1; fi; \
	echo "timing-check: PASS, no negative setup or hold slack in $(CHECKS_MODES) at $(CHECKS_CORNERS), $$parasitics parasitics"

# BIST session on the flat netlist
# Each fault run plants a stuck bit in the memory that it names, which BIST_RESULT must show in that memory's bit
# alone. The abort run resets the core domain during a session with u_bank_b1 faulted, whose result must read zero,
# and then runs a second session to its end.
CHECKS_BIST_FAULTS ?= u_bank_b1:00000008 u_scale_b:00000020 u_partition_se.u_accumulator1:00002000
CHECKS_BIST_ABORT_FAULT ?= u_bank_b1:00000008
CHECKS_BIST_ABORT_AT ?= 1200
bist_sources = $(CHECKS)/bist/cells.v $(checks_macro_models) $(checks_netlists) tests/bist_netlist_tb.sv

bist-check:
	@$(call checks_require,$(checks_netlists))
	@mkdir -p $(CHECKS)/bist
	@$(checks_cell_models) --netlist $(checks_netlists) --out $(CHECKS)/bist/cells.v
	@echo "bist-check: session without faults on $(CHECKS_TOP_NETLIST) and $(CHECKS_PARTITION_NETLIST)"
	@$(call checks_bench,bist_netlist_tb,$(bist_sources),$(checks_clock_define),+expect_result=00000000,$(CHECKS)/bist/clean.log,bist_netlist: PASS)
	@grep "^bist_netlist:" $(CHECKS)/bist/clean.log
	@for fault in $(CHECKS_BIST_FAULTS); do \
	  name=$${fault%%:*}; result=$${fault##*:}; \
	  echo "bist-check: session with a fault in $$name"; \
	  $(call checks_bench,bist_netlist_tb,$(bist_sources),$(checks_clock_define),+memory_fault=$$name +expect_result=$$result,$(CHECKS)/bist/fault_$$name.log,bist_netlist: PASS); \
	  grep "stuck\|^bist_netlist:" $(CHECKS)/bist/fault_$$name.log; \
	done
	@fault=$(CHECKS_BIST_ABORT_FAULT); name=$${fault%%:*}; result=$${fault##*:}; \
	echo "bist-check: core reset $(CHECKS_BIST_ABORT_AT) core cycles into a session with a fault in $$name"; \
	$(call checks_bench,bist_netlist_tb,$(bist_sources),$(checks_clock_define),+memory_fault=$$name +abort_at=$(CHECKS_BIST_ABORT_AT) +expect_result=$$result,$(CHECKS)/bist/abort.log,bist_netlist: PASS); \
	grep "^bist_netlist:" $(CHECKS)/bist/abort.log
	@echo "bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session"

# Memories inert during scan shift
# The flat netlist runs random traffic or a BIST session, then enters scan mode and shifts every chain, while the
# enable pins of every macro are sampled at each rising edge of its own clock pins.
shift_inert_log = $(CHECKS)/shift_inert/shift.log

shift-inert-check:
	@$(call checks_require,$(checks_netlists))
	@mkdir -p $(CHECKS)/shift_inert
	@$(checks_cell_models) --netlist $(checks_netlists) --out $(CHECKS)/shift_inert/cells.v
	@echo "shift-inert-check: shift after traffic and BIST on $(CHECKS_TOP_NETLIST) and $(CHECKS_PARTITION_NETLIST)"
	@($(call checks_bench,shift_inert_tb,$(CHECKS)/shift_inert/cells.v $(checks_macro_models) $(checks_netlists) tests/shift_inert_tb.sv,\
	  SHIFT_CYCLES=$(scan_cycles) $(checks_clock_define),,$(shift_inert_log),shift_inert: PASS)) \
	  || { grep "^shift_inert: FAIL" $(shift_inert_log); echo "$@: FAIL, see $(shift_inert_log)"; exit 1; }
	@grep "^shift_inert:" $(shift_inert_log) | grep -v "cycles shifted"
	@echo "shift-inert-check: PASS, no memory enable active in $(scan_cycles) shift cycles of each episode"

# Bad cases
# Each check must refuse its bad input, for the reason that the case names.
# $(call expect_refusal,COMMAND,LOG,REASONS) runs COMMAND, which must fail and print every line of REASONS.
define expect_refusal
@mkdir -p $(CHECKS)/bad
@if $(1) > $(2) 2>&1; then cat $(2); echo "$@: FAIL, the bad case passed"; exit 1; fi
@grep -v "^ *$$" $(2) | tail -15
@while read -r reason; do grep -qF "$$reason" $(2) || { echo "$@: FAIL, not refused for: $$reason"; exit 1; }; done < $(3)
@echo "$@: PASS, refused as expected"
endef

scan-check-bad:
	@mkdir -p $(CHECKS)/bad
	@$(checks_cell_models) --netlist $(CHECKS_BAD)/scan_bad.v --out $(CHECKS)/bad/scan_cells.v
	@$(call checks_bench,scan_shift_tb,tests/scan_shift_tb.sv $(CHECKS)/bad/scan_cells.v $(CHECKS_BAD)/scan_bad.v,\
	  SCAN_CHAINS=4 SCAN_CYCLES=$(scan_cycles) SCAN_MODULE=scan_bad,+trace=$(CHECKS)/bad/scan_bad.trace,$(CHECKS)/bad/scan_sim.log,scan_shift_tb: done)
	$(call expect_refusal,$(PYTHON) scripts/scan_check.py --level scan_bad --trace $(CHECKS)/bad/scan_bad.trace --chains 4 \
	  --limit $(CHECKS_SCAN_LIMIT) --report $(CHECKS_BAD)/scan_bad_chains.txt --netlist $(CHECKS_BAD)/scan_bad.v,\
	  $(CHECKS)/bad/scan.log,$(CHECKS_BAD)/scan_bad_expected.txt)

reset-check-bad:
	@mkdir -p $(CHECKS)/bad/rtl
	@cp $(filter %/mxu_apb_registers.sv,$(CHECKS_TOP_RTL)) $(CHECKS)/bad/rtl/ && patch -s $(CHECKS)/bad/rtl/mxu_apb_registers.sv $(CHECKS_BAD)/bist_done_unreset.patch
	@$(checks_cell_models) --cells $(rtl_kit_cells) --out $(CHECKS)/bad/rtl_cells.v
	$(call expect_refusal,($(call checks_simulation,reset_x_tb,$(patsubst %/mxu_apb_registers.sv,$(CHECKS)/bad/rtl/mxu_apb_registers.sv,$(CHECKS_TOP_RTL)) \
	  $(checks_macro_models) $(CHECKS)/bad/rtl_cells.v tests/reset_x_tb.sv,,+seed=1,$(CHECKS)/bad/reset_sim.log); status=$$?; cat $(CHECKS)/bad/reset_sim.log; exit $$status),\
	  $(CHECKS)/bad/reset.log,$(CHECKS_BAD)/reset_bad_expected.txt)

slvt-check-bad:
	$(call expect_refusal,$(PYTHON) scripts/slvt_share.py --limit $(CHECKS_SLVT_LIMIT) --level slvt_bad $(CHECKS_BAD)/slvt_bad.v,\
	  $(CHECKS)/bad/slvt.log,$(CHECKS_BAD)/slvt_bad_expected.txt)

timing-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory timing-check CHECKS=$(CHECKS)/bad CHECKS_SDC=$(CHECKS_BAD)/mxu_top_tight.sdc CHECKS_MODES=func CHECKS_CORNERS=slow,\
	  $(CHECKS)/bad/timing.log,$(CHECKS_BAD)/timing_bad_expected.txt)

# Refuse shift timed with the kit's sequential views, which stop the clock at every gate
shift-views-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory timing-check CHECKS=$(CHECKS)/bad CHECKS_SIGNOFF_LIBERTY=$(CHECKS)/bad/no-views \
	  CHECKS_MODES=shift CHECKS_CORNERS=fast,$(CHECKS)/bad/shift_views.log,$(CHECKS_BAD)/shift_views_bad_expected.txt)

bist-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory bist-check CHECKS=$(CHECKS)/bad CHECKS_BIST_FAULTS=u_partition_sw:00000000,\
	  $(CHECKS)/bad/bist.log,$(CHECKS_BAD)/bist_bad_expected.txt)

shift-inert-check-bad:
	@mkdir -p $(CHECKS)/bad/shift_inert
	@sed -f $(CHECKS_BAD)/shift_inert_bad.sed $(CHECKS_TOP_NETLIST) > $(CHECKS)/bad/shift_inert/mxu_top.v
	@test "$$(grep -cF ".ce_in(1'b1)" $(CHECKS)/bad/shift_inert/mxu_top.v)" = 1 \
	  || { echo "$@: FAIL, the bank A0 enable was not tied in the copy of $(CHECKS_TOP_NETLIST)"; exit 1; }
	$(call expect_refusal,$(MAKE) --no-print-directory shift-inert-check CHECKS=$(CHECKS)/bad \
	  CHECKS_TOP_NETLIST=$(CHECKS)/bad/shift_inert/mxu_top.v,$(CHECKS)/bad/shift_inert.log,$(CHECKS_BAD)/shift_inert_bad_expected.txt)

# The partition's netlist is named outright, since a level's checks may name both netlists rather than a stage
missing-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory slvt-check CHECKS=$(CHECKS)/bad CHECKS_STAGE=no_such_stage \
	  CHECKS_PARTITION_NETLIST=$(CHECKS)/bad/no_such_stage.v,\
	  $(CHECKS)/bad/missing.log,$(CHECKS_BAD)/missing_bad_expected.txt)

simulator-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory scan-check CHECKS=$(CHECKS)/bad CHECKS_SIMULATOR=no_such_simulator,\
	  $(CHECKS)/bad/simulator.log,$(CHECKS_BAD)/simulator_bad_expected.txt)

timeout-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory scan-check CHECKS=$(CHECKS)/bad CHECKS_TIMEOUT=0.05,\
	  $(CHECKS)/bad/timeout.log,$(CHECKS_BAD)/timeout_bad_expected.txt)

CHECKS_BAD_LIST := scan-check-bad reset-check-bad slvt-check-bad timing-check-bad shift-views-check-bad bist-check-bad \
  shift-inert-check-bad clock-check-bad xtalk-check-bad missing-check-bad simulator-check-bad timeout-check-bad

checks-bad:
	@failed=""; \
	for check in $(CHECKS_BAD_LIST); do \
	  echo "checks-bad: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: FAIL:$$failed"; exit 1; fi; \
	echo "checks-bad: PASS, every check refused its bad case"

.PHONY: signoff checks $(CHECKS_LIST) checks-bad $(CHECKS_BAD_LIST)
