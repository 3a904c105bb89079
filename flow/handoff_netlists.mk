# Hand-off netlists against sign-off's
# Each routed netlist is proved equal, register by register, to the one that sign-off exported from the routed
# DEF and judged.

handoff_kit = $(FLOW_HOME)/platforms/asap7
handoff_proof_libs = $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(handoff_kit)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
handoff_proof_clocks_mxu_partition := clk
handoff_proof_clocks_mxu_top := clk pclk
handoff_proof_macros_mxu_partition := fakeregfile_128x64
handoff_proof_macros_mxu_top := fakeram7_64x256 fakeram7_256x32

handoff_proof_lefs = $(foreach flavor,R L SL,$(handoff_kit)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(handoff_proof_macros_$(1)),$(handoff_kit)/lef/$(macro).lef) \
  $(if $(filter mxu_top,$(1)),$(handoff_partition_views)/mxu_partition.lef)
handoff_proof_liberty = $(handoff_proof_libs) $(foreach macro,$(handoff_proof_macros_$(1)),$(handoff_kit)/lib/NLDM/$(macro).lib)
handoff_judged = $(HANDOFF_SIGNOFF)/$(1)/layout/final$(if $(filter supply,$(2)),.pg).v
handoff_candidate = $(HANDOFF)/$(1)/$(1)$(if $(filter supply,$(2)),_supply).v
handoff_proof_folder = $(HANDOFF_WORK)/netlists/$(1)_$(2)
handoff_netlist_proofs := $(foreach level,$(handoff_levels),$(HANDOFF)/$(level)/$(level)_netlist_proof.txt)

# Prepare a proof folder: both netlists, the cells to leave out, and at the top the partition as a box
# Cells without signal pins (fillers and taps) are left out of the proof, as sign-off's export leaves them out.
# $(call handoff_proof_inputs,FOLDER,LEVEL,plain|supply,CANDIDATE)
handoff_proof_inputs = rm -rf $(1) && mkdir -p $(1)/in \
  && cp $(call handoff_judged,$(2),$(3)) $(1)/in/golden.v && cp $(4) $(1)/in/candidate.v \
  && $(PYTHON) scripts/netlist_check.py physical --lef $(call handoff_proof_lefs,$(2)) --netlist $(4) --out $(1)/in/physical.txt \
  $(if $(filter mxu_top,$(2)),&& $(PYTHON) scripts/netlist_check.py box --module mxu_partition \
    --netlist $(call handoff_judged,mxu_partition,$(3)) --out $(1)/in/boxes.v)

handoff_proof_scripts := scripts/netlist_check.py tools/netlist_equiv.sh
handoff_proof_sources = $(call handoff_candidate,$(1),$(2)) $(call handoff_judged,$(1),$(2)) $(call handoff_proof_lefs,$(1)) \
  $(if $(filter mxu_top,$(1)),$(call handoff_judged,mxu_partition,$(2)))

# $(call handoff_proof,LEVEL,plain|supply)
define handoff_proof
$(call handoff_proof_folder,$(1),$(2))/proved.txt: $(call handoff_proof_sources,$(1),$(2)) $(handoff_proof_scripts)
	@echo "handoff: proving $(notdir $(call handoff_candidate,$(1),$(2))) equal to sign-off's netlist"
	@$(call handoff_proof_inputs,$$(@D),$(1),$(2),$(call handoff_candidate,$(1),$(2)))
	@$$(call netlist_equiv_command,$$(@D),$(1),$(handoff_proof_clocks_$(1)),$(2),$(call handoff_proof_liberty,$(1))) \
	  || { echo "handoff: FAIL, $(notdir $(call handoff_candidate,$(1),$(2))) not proved equal, see $$(@D)"; exit 1; }
	@cp $$(@D)/summary.txt $$@
endef

$(foreach level,$(handoff_levels),$(foreach kind,plain supply,$(eval $(call handoff_proof,$(level),$(kind)))))

# Check the rail of every supply pin, which a logical proof takes for a constant
# $(call handoff_rails,LEVEL)
define handoff_rails
$(HANDOFF_WORK)/netlists/$(1)_rails.txt: $(call handoff_candidate,$(1),supply) $(call handoff_proof_lefs,$(1)) scripts/netlist_check.py
	@mkdir -p $$(@D)
	@echo "handoff: supply pins of $(notdir $(call handoff_candidate,$(1),supply))"
	@$(PYTHON) scripts/netlist_check.py supply --lef $(call handoff_proof_lefs,$(1)) --netlist $$< --out $$@.partial \
	  || { echo "handoff: FAIL, supply pins of $(notdir $(call handoff_candidate,$(1),supply))"; exit 1; }
	@mv $$@.partial $$@
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_rails,$(level))))

# One record a level in the hand-off set
handoff_record_row = printf '%s\t%s\t%s\t%s\n' $(notdir $(1)) $$$$(sha256sum < $(1) | cut -c1-64) $(2) "$$$$(tail -1 $(3))";

define handoff_netlist_proof
$(HANDOFF)/$(1)/$(1)_netlist_proof.txt: $(foreach kind,plain supply,$(call handoff_proof_folder,$(1),$(kind))/proved.txt) \
    $(HANDOFF_WORK)/netlists/$(1)_rails.txt
	@{ echo "# $(1) routed netlists against the netlists that sign-off judged, written by make handoff-netlists"; \
	  printf 'netlist\tsha256\tagainst\tresult\n'; \
	  $(call handoff_record_row,$(call handoff_candidate,$(1),plain),$(notdir $(call handoff_judged,$(1),plain)),$(call handoff_proof_folder,$(1),plain)/proved.txt) \
	  $(call handoff_record_row,$(call handoff_candidate,$(1),supply),$(notdir $(call handoff_judged,$(1),supply)),$(call handoff_proof_folder,$(1),supply)/proved.txt) \
	  $(call handoff_record_row,$(call handoff_candidate,$(1),supply),rails,$(HANDOFF_WORK)/netlists/$(1)_rails.txt) } > $$@
	@tail -n +3 $$@
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_netlist_proof,$(level))))

handoff-netlists: $(handoff_netlist_proofs)

# The hand-off takes each level's proof, which the manifest lists with the netlists
handoff_files += $(handoff_netlist_proofs)
$(HANDOFF)/MANIFEST.tsv: $(handoff_netlist_proofs)

# Bad copies that the proofs and the supply check must refuse
# Each copy takes its fault on the first AND2x2 gate: pin B moved to the net of pin A in the plain netlist, the gate
# made an OR2x2 in the supply netlist, and the gate's VSS pin put on VDD or left open.
handoff_bad = $(HANDOFF_WORK)/netlists-bad/$(1)_$(2)

# $(call handoff_bad_proof,LEVEL,pin|cell,plain|supply)
define handoff_bad_proof
handoff-netlist-bad-$(1)-$(2): $(call handoff_proof_sources,$(1),$(3)) $(handoff_proof_scripts) scripts/netlist_mutate.py
	@mkdir -p $(HANDOFF_WORK)/netlists-bad
	@$(PYTHON) scripts/netlist_mutate.py --kind $(2) --netlist $(call handoff_candidate,$(1),$(3)) --out $(call handoff_bad,$(1),$(2)).v
	@$(call handoff_proof_inputs,$(call handoff_bad,$(1),$(2)),$(1),$(3),$(call handoff_bad,$(1),$(2)).v)
	@$$(call netlist_equiv_command,$(call handoff_bad,$(1),$(2)),$(1),$(handoff_proof_clocks_$(1)),$(3),$(call handoff_proof_liberty,$(1))); \
	  code=$$$$?; if [ $$$$code != 1 ]; then \
	  echo "handoff-netlist-bad: FAIL, the $(2) fault in $(1) ended with exit $$$$code, not with a difference"; exit 1; fi
	@echo "handoff-netlist-bad: PASS, the proof refused the $(2) fault in $(1)"
endef

# $(call handoff_bad_rails,LEVEL,rail|float)
define handoff_bad_rails
handoff-netlist-bad-$(1)-$(2): $(call handoff_candidate,$(1),supply) $(call handoff_proof_lefs,$(1)) scripts/netlist_check.py scripts/netlist_mutate.py
	@mkdir -p $(HANDOFF_WORK)/netlists-bad
	@$(PYTHON) scripts/netlist_mutate.py --kind $(2) --netlist $(call handoff_candidate,$(1),supply) --out $(call handoff_bad,$(1),$(2)).v \
	  | tee $(call handoff_bad,$(1),$(2)).fault
	@instance=$$$$(sed -n 's/^netlist_mutate: instance \([^ ]*\) .*/\1/p' $(call handoff_bad,$(1),$(2)).fault); \
	  test -n "$$$$instance" || { echo "handoff-netlist-bad: FAIL, no $(2) fault written"; exit 1; }; \
	  if $(PYTHON) scripts/netlist_check.py supply --lef $(call handoff_proof_lefs,$(1)) --netlist $(call handoff_bad,$(1),$(2)).v \
	    --out $(call handoff_bad,$(1),$(2))_rails.txt > $(call handoff_bad,$(1),$(2))_rails.log; then \
	    echo "handoff-netlist-bad: FAIL, the supply check passed the $(2) fault in $(1)"; exit 1; fi; \
	  grep -F "$$$$instance (" $(call handoff_bad,$(1),$(2))_rails.txt \
	    || { tail -3 $(call handoff_bad,$(1),$(2))_rails.log; echo "handoff-netlist-bad: FAIL, the supply check did not name $$$$instance"; exit 1; }
	@echo "handoff-netlist-bad: PASS, the supply check refused the $(2) fault in $(1)"
endef

handoff_bad_cases := $(foreach level,$(handoff_levels),$(foreach fault,pin cell rail float,handoff-netlist-bad-$(level)-$(fault)))

$(foreach level,$(handoff_levels),\
  $(eval $(call handoff_bad_proof,$(level),pin,plain))\
  $(eval $(call handoff_bad_proof,$(level),cell,supply))\
  $(eval $(call handoff_bad_rails,$(level),rail))\
  $(eval $(call handoff_bad_rails,$(level),float)))

handoff-netlist-bad: $(handoff_bad_cases)
	@echo "handoff-netlist-bad: PASS, all $(words $(handoff_bad_cases)) bad copies refused"

.PHONY: handoff-netlists handoff-netlist-bad $(handoff_bad_cases)
