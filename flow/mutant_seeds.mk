# Mutant draws with other seeds
# Sign-off draws each level's mutants with its default seed. These draws take seeds 2 to 4 on the levels whose RTL
# differs (the grade's partition and top share the RTL of mxu_partition and mxu_top_eco1), for review. They run
# outside CI and make signoff. Each run has its own folder, since a run empties it, and the table reads every one.
MUTANT_SEEDS ?= 2 3 4
MUTANT_SEED_LEVELS ?= mxu_partition mxu_top mxu_top_eco1 mxu_top_1ghz_eco2
MUTANT_SEED_OUT := $(BUILD)/mutant-seeds
mutant_seed_runs := $(foreach level,$(MUTANT_SEED_LEVELS),$(foreach seed,$(MUTANT_SEEDS),$(level)-s$(seed)))

# Run one draw
# The run's own verdict is kept in the table: a draw below sign-off's bar is a finding, not a failed step.
$(MUTANT_SEED_OUT)/%/done: eco1-sources eco2-sources
	@level=$(word 1,$(subst -s, ,$*)); seed=$(word 2,$(subst -s, ,$*)); \
	echo "mutant-seeds: $$level seed $$seed"; mkdir -p $(MUTANT_SEED_OUT); \
	signoff run signoff/$$level.toml --only mutants --seed $$seed -j $(THREADS) --out $(MUTANT_SEED_OUT)/$* \
	  > $(MUTANT_SEED_OUT)/$*.log 2>&1; \
	tail -n 1 $(MUTANT_SEED_OUT)/$*.log; \
	test -e $(MUTANT_SEED_OUT)/$*/report.json && touch $@

# Tabulate every draw
mutant-seeds: $(foreach run,$(mutant_seed_runs),$(MUTANT_SEED_OUT)/$(run)/done)
	@$(PYTHON) scripts/mutant_table.py --out $(MUTANT_SEED_OUT)/table.txt \
	  $(foreach run,$(mutant_seed_runs),$(word 1,$(subst -s, ,$(run))):$(word 2,$(subst -s, ,$(run)))=$(MUTANT_SEED_OUT)/$(run))

# Show the table failing on a run that left no report
mutant-seeds-bad:
	@! $(PYTHON) scripts/mutant_table.py mxu_top:9=$(MUTANT_SEED_OUT)/missing > /dev/null \
	  && echo "mutant-seeds-bad: PASS, a missing report fails the table" \
	  || { echo "mutant-seeds-bad: FAIL, a missing report passed"; exit 1; }

.PHONY: mutant-seeds mutant-seeds-bad

# Proofs of spine survivors
# Each job proves one surviving mutant of a spine unit equal to the RTL at its unit's ports, under the interface
# guide's reset rules. Only a PASS of every job passes.
MUTANT_PROOF_JOBS := $(sort $(wildcard tests/proofs/spine/*.sby))
MUTANT_PROOF_OUT := $(BUILD)/mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_OUT); failed=0; \
	for job in $(MUTANT_PROOF_JOBS); do \
	  name=$$(basename $$job .sby); \
	  echo "mutant-proofs: $$name"; \
	  (cd $$(dirname $$job) && timeout 600 sby -f -d $(abspath $(MUTANT_PROOF_OUT))/$$name $$name.sby \
	    > $(abspath $(MUTANT_PROOF_OUT))/$$name.log 2>&1); \
	  if grep -q "DONE (PASS" $(MUTANT_PROOF_OUT)/$$name.log; then echo "mutant-proofs: $$name PASS"; \
	  else failed=$$((failed + 1)); echo "mutant-proofs: $$name FAIL, see $(MUTANT_PROOF_OUT)/$$name.log"; fi; \
	done; \
	test -n "$(MUTANT_PROOF_JOBS)" || { echo "mutant-proofs: FAIL, no jobs found"; exit 1; }; \
	if [ $$failed != 0 ]; then echo "mutant-proofs: FAIL, $$failed jobs"; exit 1; fi; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOF_JOBS)) jobs"

.PHONY: mutant-proofs
