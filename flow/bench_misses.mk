# Listed misses of the testbench
# Each entry runs the bench on the unchanged RTL without the plusarg that lets the sign-off runs count the case
# instead of failing. The target fails while a miss is still seen, and also when a run fails for another reason
# or gives no answer, so only a run that passes clears a row of tb/pending.
BENCH_MISS_OUT := $(BUILD)/bench-misses
BENCH_MISS_LEVELS ?= mxu_top mxu_top_1ghz_eco2
BENCH_MISS_RUN := +test=reset_sweep +seed=3 +sweep_part=bist
BENCH_MISS_TEXT := session aborted although the ports reopened

bench-misses: eco2-sources
	@mkdir -p $(BENCH_MISS_OUT); seen=0; other=0; \
	for level in $(BENCH_MISS_LEVELS); do \
	  echo "bench-misses: $$level, $(BENCH_MISS_RUN)"; \
	  $(PYTHON) scripts/mutant_replay.py none --level $$level --out $(BENCH_MISS_OUT) --run "$(BENCH_MISS_RUN)" \
	    > $(BENCH_MISS_OUT)/$$level.log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -q "$(BENCH_MISS_TEXT)" $(BENCH_MISS_OUT)/$$level.log; then \
	    seen=$$((seen + 1)); grep -o "BENCH FAIL: .*" $(BENCH_MISS_OUT)/$$level.log | head -n 1; \
	  elif [ $$status = 1 ]; then echo "bench-misses: $$level passes, so its tb/pending row can go"; \
	  else other=$$((other + 1)); echo "bench-misses: $$level failed otherwise (exit $$status), see $(BENCH_MISS_OUT)/$$level.log"; fi; \
	done; \
	if [ $$other != 0 ]; then echo "bench-misses: FAIL, $$other runs failed for another reason"; exit 1; fi; \
	if [ $$seen != 0 ]; then echo "bench-misses: FAIL, the late BIST abort of tb/pending is still seen at $$seen levels"; exit 1; fi; \
	echo "bench-misses: PASS, no listed miss is seen"

.PHONY: bench-misses
