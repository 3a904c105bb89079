# Stand-alone constraints, one file a mode and corner
# Sign-off picks each clock's port-budget reference register at every corner on its own. One register for all three
# corners moved the budgets by up to 0.7 ps against sign-off's, so each corner gets a file of its own. It is written
# in a session like sign-off's, on the routed DEF with sign-off's parasitics and views, which picks the same register.

HANDOFF_SDC_TIMER ?= openroad
HANDOFF_READBACK_LIMIT ?= 1
HANDOFF_READBACK_WORK ?= $(HANDOFF_WORK)/sdc_readback

handoff_sdc_corners := SS TT FF
handoff_sdc_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_sdc_block_libs = $(if $(filter mxu_top,$(1)),$(handoff_partition_views)/mxu_partition_$(call handoff_sdc_role,$(2)).lib)
handoff_sdc_block_lefs = $(if $(filter mxu_top,$(1)),$(handoff_partition_views)/mxu_partition.lef)
handoff_corner_sdc = $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
handoff_corner_sdcs := $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_sdc_corners),$(call handoff_corner_sdc,$(level),$(mode),$(corner)))))

# $(call handoff_corner_sdc_rule,LEVEL,MODE,CORNER)
define handoff_corner_sdc_rule
$(call handoff_corner_sdc,$(1),$(2),$(3)): $(HANDOFF_LAYOUT)/$(1)/final.def $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef \
    constraints/$(1)$(handoff_suffix).sdc scripts/handoff_sdc.tcl $(call handoff_sdc_block_libs,$(1),$(3)) $(call handoff_sdc_block_lefs,$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: $(2) constraints of $(1) at $(3)"
	@env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC_OUT=$$@.written \
	  HANDOFF_DEF=$(HANDOFF_LAYOUT)/$(1)/final.def HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef \
	  HANDOFF_SDC=constraints/$(1)$(handoff_suffix).sdc HANDOFF_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/$(1)/liberty \
	  HANDOFF_BLOCK_LIBS="$(call handoff_sdc_block_libs,$(1),$(3))" \
	  HANDOFF_BLOCK_LEFS="$(call handoff_sdc_block_lefs,$(1))" \
	  $(HANDOFF_SDC_TIMER) -no_init -no_splash -exit -threads 1 scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log; echo "handoff: FAIL, $(2) constraints of $(1) at $(3)"; exit 1; }
	@grep -q "^handoff_sdc: wrote" $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log; echo "handoff: FAIL, $(2) constraints of $(1) at $(3) not written"; exit 1; }
	@$$(call handoff_sdc_check,$$@.written)
	@mv $$@.written $$@
endef

$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_sdc_corners),\
  $(eval $(call handoff_corner_sdc_rule,$(level),$(mode),$(corner))))))

# Read-back against sign-off
# Each file is read alone into the timer with the hand-off netlist and the parasitics and views that sign-off timed
# the corner with. The worst setup and hold, the worst path of each group, every endpoint's slack and the clock
# arrival at the reference registers must lie within the limit (ps) of sign-off's own run of the mode and corner.
handoff_readback_scripts := scripts/sdc_readback.tcl scripts/sdc_readback.py

# $(call handoff_readback,LEVEL,MODE,CORNER,SDC,FOLDER) times SDC and compares it; FOLDER/result.tsv on a pass
define handoff_readback
mkdir -p $(5) && rm -f $(5)/readback.tsv $(5)/setup.rpt $(5)/hold.rpt \
&& echo "handoff-sdc-readback: $(1) $(2) at $(3), $(notdir $(4))" \
&& { env READBACK_LEVEL=$(1) READBACK_CORNER=$(3) READBACK_SDC=$(4) READBACK_OUT=$(5) \
  READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v READBACK_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef \
  READBACK_BLOCK_LIBS="$(call handoff_sdc_block_libs,$(1),$(3))" READBACK_SIGNOFF_LIBERTY=$(HANDOFF_SIGNOFF)/$(1)/liberty \
  READBACK_SIGNOFF_SDC=$(HANDOFF_SIGNOFF)/$(1)/timing/$(2)/$(3)/effective.sdc \
  $(HANDOFF_TIMER) -no_init -exit -threads 1 scripts/sdc_readback.tcl > $(5)/readback.log 2>&1 \
  || { tail -20 $(5)/readback.log; echo "handoff-sdc-readback: FAIL, $(1) $(2) at $(3), timer session"; exit 1; }; } \
&& $(PYTHON) scripts/sdc_readback.py compare --level $(1) --mode $(2) --corner $(3) --readback $(5) \
  --signoff $(HANDOFF_SIGNOFF)/$(1)/timing/$(2)/$(3) --report $(HANDOFF_SIGNOFF)/$(1)/report.json \
  --limit $(HANDOFF_READBACK_LIMIT) --out $(5)/result.tsv
endef

define handoff_readback_rule
$(HANDOFF_READBACK_WORK)/$(1)_$(2)_$(3)/result.tsv: $(call handoff_corner_sdc,$(1),$(2),$(3)) $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(3).spef $(HANDOFF_SIGNOFF)/$(1)/report.json \
    $(call handoff_sdc_block_libs,$(1),$(3)) $(handoff_readback_scripts)
	@$$(call handoff_readback,$(1),$(2),$(3),$$<,$$(@D))
endef

$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_sdc_corners),\
  $(eval $(call handoff_readback_rule,$(level),$(mode),$(corner))))))

handoff_readback_results = $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_sdc_corners),\
  $(HANDOFF_READBACK_WORK)/$(1)_$(mode)_$(corner)/result.tsv))
handoff_readback_tables := $(foreach level,$(handoff_levels),$(HANDOFF_READBACK_WORK)/$(level).tsv)

define handoff_readback_table
$(HANDOFF_READBACK_WORK)/$(1).tsv: $(call handoff_readback_results,$(1)) $(HANDOFF_SIGNOFF)/$(1)/report.json scripts/sdc_readback.py
	$(PYTHON) scripts/sdc_readback.py summary --level $(1) --report $(HANDOFF_SIGNOFF)/$(1)/report.json --out $$@ \
	  $(call handoff_readback_results,$(1))
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_readback_table,$(level))))

handoff-sdc-readback: $(handoff_readback_tables)

# The hand-off takes the files of every corner, once they are read back
handoff_files += $(handoff_corner_sdcs)
$(HANDOFF)/MANIFEST.tsv: $(handoff_corner_sdcs) $(handoff_readback_tables)

# Refuse a file with one port budget moved
# On T14 drain_ready's paths stand about 235 ps from failing at SS, and the worst setup path, into
# u_load_port.offer_addr[3], at 190.7 ps; moved by 50 ps, drain_ready's path becomes the worst. drain_last is an
# output off the worst paths, moved by 5 ps, which only the comparison at every endpoint sees.
handoff_readback_bad := $(HANDOFF_READBACK_WORK)/bad
handoff_readback_bad_sdc := $(call handoff_corner_sdc,mxu_top,func,SS)

# $(call handoff_readback_refusal,PORT,SIDE,REASON,PS)
define handoff_readback_refusal
@mkdir -p $(handoff_readback_bad)/$(1)
@$(PYTHON) scripts/sdc_readback.py move-budget --port $(1) --side $(2) --by $(4) $(handoff_readback_bad_sdc) \
  $(handoff_readback_bad)/$(1)/mxu_top_func_SS.sdc
@if ( $(call handoff_readback,mxu_top,func,SS,$(handoff_readback_bad)/$(1)/mxu_top_func_SS.sdc,$(handoff_readback_bad)/$(1)) ) \
    > $(handoff_readback_bad)/$(1)/refusal.log 2>&1; then \
  cat $(handoff_readback_bad)/$(1)/refusal.log; echo "$@: FAIL, the file with $(1) moved passed"; exit 1; fi
@grep "FAIL" $(handoff_readback_bad)/$(1)/refusal.log
@grep -qF "sdc_readback: FAIL, mxu_top func SS: $(3)" $(handoff_readback_bad)/$(1)/refusal.log \
  || { echo "$@: FAIL, the file with $(1) moved was not refused for: $(3)"; exit 1; }
endef

handoff-sdc-readback-bad: $(handoff_readback_bad_sdc) $(HANDOFF)/mxu_top/mxu_top.v $(HANDOFF_SIGNOFF)/mxu_top/report.json \
    $(handoff_readback_scripts)
	$(call handoff_readback_refusal,drain_ready,max,worst setup,50)
	$(call handoff_readback_refusal,drain_last,max,endpoint drain_last setup,5)
	@echo "$@: PASS, both files with a moved budget were refused"

.PHONY: handoff-sdc-readback handoff-sdc-readback-bad
