# Flat clock, crosstalk and partition budget reports
# They read the routed netlists of both levels with routed parasitics only, because their figures come from the
# built clock tree. The parasitics are those named by CHECKS_PARTITION_SPEF and CHECKS_TOP_SPEF, or else those
# that sign-off extracted for each level at each corner.

timing_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
timing_level_spef = $(if $(and $(CHECKS_PARTITION_SPEF),$(CHECKS_TOP_SPEF)),$(if $(filter mxu_partition,$(1)),$(CHECKS_PARTITION_SPEF),$(CHECKS_TOP_SPEF)),$(CHECKS_SIGNOFF)/$(1)/parasitics/$(2).spef)
timing_level_spefs = $(foreach corner,$(1),$(call timing_level_spef,mxu_top,$(call timing_corner_tag,$(corner))) \
  $(call timing_level_spef,mxu_partition,$(call timing_corner_tag,$(corner))))
timing_flat_spef = $(CHECKS)/flat/$(call timing_corner_tag,$(1))_coupling$(2).spef

# Flat SPEF of each corner, with coupling capacitors grounded at 0, 1 or 2 times their value
define timing_flat_spef_rule
$(CHECKS)/flat/$(1)_coupling$(2).spef: $(call timing_level_spef,mxu_top,$(1)) $(call timing_level_spef,mxu_partition,$(1)) scripts/flat_spef.py
	@mkdir -p $$(@D)
	@echo "flat SPEF: joining $$(word 1,$$^) and $$(word 2,$$^) under the four instances, coupling at $(2) times"
	@$(PYTHON) scripts/flat_spef.py --top $$(word 1,$$^) --partition $$(word 2,$$^) \
	  --instances $(checks_partition_instances) --coupling-scale $(2) --out $$@ > $$@.log 2>&1 \
	  || { cat $$@.log; rm -f $$@; exit 1; }
endef

# $(call timing_session,SCRIPT,MODE,CORNER,SPEF,LOG,SETTINGS) runs one timer session on the flat design
timing_session = CHECKS_MODE=$(2) CHECKS_CORNER=$(3) CHECKS_PARASITICS=routed CHECKS_SDC=$(CHECKS_SDC) CHECKS_SIGNOFF_LIBERTY=$(CHECKS_SIGNOFF_LIBERTY) \
  CHECKS_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECKS_SPEF=$(4) $(6) \
  timeout $(CHECKS_TIMEOUT) $(TIMING_ANALYZER) -no_init -exit -threads $(THREADS) $(1) > $(5) 2>&1

# Clock tree across both levels
# Insertion delay, skew and transition at every sink of clk and pclk, one corner a session. The transition limit
# binds at the typical corner. The constraints are those of the timing views, without the driving cell, so that the
# insertion counts from an ideal edge at the clock pin, as the views' clock tree paths do.
CHECKS_CLOCK_CORNERS ?= slow fast typical
CHECKS_CLOCK_SLEW_LIMIT ?= 60
CHECKS_CLOCK_SLEW_CORNER ?= typical
CHECKS_CLOCK_SDC ?= constraints/mxu_top_views.sdc

clock-check:
	@$(call checks_require,$(checks_netlists) $(CHECKS_CLOCK_SDC) $(call timing_level_spefs,$(CHECKS_CLOCK_CORNERS)))
	@$(MAKE) --no-print-directory $(foreach corner,$(CHECKS_CLOCK_CORNERS),$(call timing_flat_spef,$(corner),1))
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock/clock.txt; \
	failed=0; \
	for corner in $(CHECKS_CLOCK_CORNERS); do \
	  case $$corner in slow) tag=SS;; fast) tag=FF;; *) tag=TT;; esac; \
	  log=$(CHECKS)/clock/$$corner.log; \
	  echo "clock-check: corner $$corner"; \
	  $(call timing_session,scripts/flat_clock.tcl,func,$$corner,$(CHECKS)/flat/$${tag}_coupling1.spef,$$log,\
	    CHECKS_SDC=$(CHECKS_CLOCK_SDC) CHECKS_CLOCK_SLEW_LIMIT=$(CHECKS_CLOCK_SLEW_LIMIT) CHECKS_CLOCK_SLEW_CORNER=$(CHECKS_CLOCK_SLEW_CORNER)); \
	  status=$$?; \
	  grep -E "^flat_(timing|clock): (linked|class|skew|path|transition|result|FAIL)" $$log | tee -a $(CHECKS)/clock/clock.txt; \
	  if ! grep -q "^flat_clock: result" $$log; then \
	    grep -iE "error" $$log | head -5; echo "clock-check: FAIL, no clock report at $$corner (exit $$status), see $$log"; failed=1; \
	  elif [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-check: FAIL, see $(CHECKS)/clock"; exit 1; fi; \
	echo "clock-check: PASS, every class of sinks clocked, transition within $(CHECKS_CLOCK_SLEW_LIMIT) ps at the $(CHECKS_CLOCK_SLEW_CORNER) corner"

clock-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory clock-check CHECKS=$(CHECKS)/bad CHECKS_CLOCK_CORNERS=typical CHECKS_CLOCK_SLEW_LIMIT=30,\
	  $(CHECKS)/bad/clock.log,$(CHECKS_BAD)/clock_bad_expected.txt)

# Crosstalk bound
# No crosstalk analysis is run. Setup is timed with every coupling capacitor grounded at twice its value and hold
# with none, which bounds the delay that switching neighbours can add or take away.
CHECKS_XTALK_MODES ?= func shift
CHECKS_XTALK_SETUP_SCALE ?= 2
CHECKS_XTALK_HOLD_SCALE ?= 0
CHECKS_XTALK_SETUP_CORNERS ?= slow
CHECKS_XTALK_HOLD_CORNERS ?= slow fast

xtalk-check:
	@$(call checks_require,$(checks_netlists) $(CHECKS_SDC) $(call timing_level_spefs,$(CHECKS_XTALK_SETUP_CORNERS) $(CHECKS_XTALK_HOLD_CORNERS)))
	@$(MAKE) --no-print-directory $(foreach corner,$(CHECKS_XTALK_SETUP_CORNERS),$(call timing_flat_spef,$(corner),$(CHECKS_XTALK_SETUP_SCALE))) \
	  $(foreach corner,$(CHECKS_XTALK_HOLD_CORNERS),$(call timing_flat_spef,$(corner),$(CHECKS_XTALK_HOLD_SCALE)))
	@mkdir -p $(CHECKS)/xtalk
	@rm -f $(CHECKS)/xtalk/xtalk.txt; \
	failed=0; sessions=0; \
	for mode in $(CHECKS_XTALK_MODES); do \
	  for check in $(foreach corner,$(CHECKS_XTALK_SETUP_CORNERS),setup:$(corner):$(CHECKS_XTALK_SETUP_SCALE)) \
	    $(foreach corner,$(CHECKS_XTALK_HOLD_CORNERS),hold:$(corner):$(CHECKS_XTALK_HOLD_SCALE)); do \
	    kind=$${check%%:*}; rest=$${check#*:}; corner=$${rest%%:*}; scale=$${rest#*:}; \
	    case $$corner in slow) tag=SS;; fast) tag=FF;; *) tag=TT;; esac; \
	    log=$(CHECKS)/xtalk/$${mode}_$${corner}_$${kind}.log; \
	    echo "xtalk-check: $$kind, mode $$mode, corner $$corner, coupling at $$scale times"; \
	    $(call timing_session,scripts/flat_timing.tcl,$$mode,$$corner,$(CHECKS)/flat/$${tag}_coupling$$scale.spef,$$log); \
	    status=$$?; sessions=$$((sessions + 1)); \
	    result=$$(grep "^flat_timing: result" $$log); \
	    if [ -z "$$result" ]; then \
	      grep -E "^flat_timing: FAIL" $$log; grep -iE "error" $$log | head -5; \
	      echo "xtalk-check: FAIL, no result for $$mode at $$corner (exit $$status), see $$log"; failed=1; continue; \
	    fi; \
	    slack=$$(echo "$$result" | sed -n "s/.* $$kind \([-0-9.]*\).*/\1/p"); \
	    echo "xtalk-check: $$kind $$mode $$corner coupling $$scale slack $$slack" | tee -a $(CHECKS)/xtalk/xtalk.txt; \
	    if [ -z "$$slack" ]; then echo "xtalk-check: FAIL, unparsed result: $$result"; failed=1; \
	    elif awk "BEGIN { exit !($$slack < 0) }"; then \
	      echo "xtalk-check: FAIL, negative $$kind slack $$slack in mode $$mode at $$corner with coupling at $$scale times"; failed=1; fi; \
	  done; \
	done; \
	if [ $$sessions -eq 0 ]; then echo "xtalk-check: FAIL, no session run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "xtalk-check: FAIL, see $(CHECKS)/xtalk"; exit 1; fi; \
	echo "xtalk-check: PASS, setup with coupling at $(CHECKS_XTALK_SETUP_SCALE) times and hold with coupling at $(CHECKS_XTALK_HOLD_SCALE) times in $(CHECKS_XTALK_MODES)"

xtalk-check-bad:
	$(call expect_refusal,$(MAKE) --no-print-directory xtalk-check CHECKS=$(CHECKS)/bad CHECKS_XTALK_MODES=func \
	  CHECKS_XTALK_SETUP_SCALE=20 CHECKS_XTALK_HOLD_CORNERS=,\
	  $(CHECKS)/bad/xtalk.log,$(CHECKS_BAD)/xtalk_bad_expected.txt)

# Partition pin budgets in the flat design
# Setup is read at the slow corner and hold at every corner, since the hold budgets are set at each, in functional mode.
CHECKS_BUDGET_MODE ?= func

budget-report:
	@$(call checks_require,$(checks_netlists) $(CHECKS_SDC) $(call timing_level_spefs,slow fast typical))
	@$(MAKE) --no-print-directory $(call timing_flat_spef,slow,1) $(call timing_flat_spef,fast,1) $(call timing_flat_spef,typical,1)
	@mkdir -p $(CHECKS)/budgets
	@for corner in slow typical fast; do \
	  case $$corner in slow) tag=SS;; typical) tag=TT;; *) tag=FF;; esac; \
	  log=$(CHECKS)/budgets/$$corner.log; \
	  echo "budget-report: mode $(CHECKS_BUDGET_MODE), corner $$corner"; \
	  $(call timing_session,scripts/partition_budgets.tcl,$(CHECKS_BUDGET_MODE),$$corner,$(CHECKS)/flat/$${tag}_coupling1.spef,$$log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^partition_budgets: result" $$log; then \
	    grep -E "^partition_budgets: FAIL" $$log; grep -iE "error" $$log | head -5; \
	    echo "budget-report: FAIL, no budgets at $$corner (exit $$status), see $$log"; exit 1; \
	  fi; \
	done; \
	{ grep -E "^partition_budgets: (period|u_partition|result)" $(CHECKS)/budgets/slow.log; \
	  grep -E "^partition_budgets: (setup|over budget, setup)" $(CHECKS)/budgets/slow.log; \
	  for corner in slow typical fast; do \
	    grep -E "^partition_budgets: (u_partition|result)" $(CHECKS)/budgets/$$corner.log | sed "s/^/[$$corner] /"; \
	    grep -E "^partition_budgets: (hold|over budget, hold)" $(CHECKS)/budgets/$$corner.log | sed "s/^/[$$corner] /"; \
	  done; } > $(CHECKS)/budgets/budgets.txt; \
	cat $(CHECKS)/budgets/budgets.txt; \
	over=$$(grep -c "over budget, " $(CHECKS)/budgets/budgets.txt); \
	echo "budget-report: wrote $(CHECKS)/budgets/budgets.txt, setup at the slow corner and hold at every corner, $$over findings over budget"

# Flat SPEF rules for every coupling scale in use
timing_coupling_scales = $(sort 1 $(CHECKS_XTALK_SETUP_SCALE) $(CHECKS_XTALK_HOLD_SCALE))
$(foreach tag,SS TT FF,$(foreach scale,$(timing_coupling_scales),$(eval $(call timing_flat_spef_rule,$(tag),$(scale)))))

.PHONY: clock-check clock-check-bad xtalk-check xtalk-check-bad budget-report

# Hold of every scan input in the flat design, with coupling at 1 and 0 times, at the fast corner in functional mode
# A report, not a check: the crosstalk bound judges these paths with the rest.
scan-input-report:
	@$(call checks_require,$(checks_netlists) $(CHECKS_SDC) $(call timing_level_spefs,fast))
	@$(MAKE) --no-print-directory $(call timing_flat_spef,fast,1) $(call timing_flat_spef,fast,0)
	@mkdir -p $(CHECKS)/scan_inputs
	@for scale in 1 0; do \
	  log=$(CHECKS)/scan_inputs/fast_coupling$$scale.log; \
	  echo "scan-input-report: func, fast corner, coupling at $$scale times"; \
	  $(call timing_session,scripts/scan_input_hold.tcl,func,fast,$(CHECKS)/flat/FF_coupling$$scale.spef,$$log); \
	  status=$$?; \
	  grep "^scan_input_hold: result" $$log > /dev/null && [ $$status -eq 0 ] \
	    || { grep "^scan_input_hold: FAIL" $$log; echo "scan-input-report: FAIL, see $$log"; exit 1; }; \
	  grep "^scan_input_hold: scan_in" $$log | sed "s/^/[coupling $$scale] /"; \
	done

.PHONY: scan-input-report
