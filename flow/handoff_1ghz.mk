# Hand-off set of the 1 GHz speed grade
# The set is built by the hand-off rules on the grade's partition and its top after ECO 2, in a folder of its own.
# Links under the build folder stand for each level's routed layout and last sign-off run under the names of the
# 900 MHz levels, whose modules the grade's levels build.
HANDOFF_1GHZ ?= $(BUILD)/handoff-1ghz
HANDOFF_TOP_SOURCE_1GHZ ?= mxu_top_1ghz_eco2
handoff_1ghz_source_links := $(shell for kind in layout signoff; do mkdir -p $(BUILD)/handoff-source-1ghz/$$kind \
  && ln -sfn $(abspath $(BUILD))/$$kind/mxu_partition_1ghz $(BUILD)/handoff-source-1ghz/$$kind/mxu_partition \
  && ln -sfn $(abspath $(BUILD))/$$kind/$(HANDOFF_TOP_SOURCE_1GHZ) $(BUILD)/handoff-source-1ghz/$$kind/mxu_top; done)

handoff_1ghz_vars = HANDOFF_GRADE=1ghz HANDOFF=$(HANDOFF_1GHZ) \
  HANDOFF_LAYOUT=$(abspath $(BUILD)/handoff-source-1ghz/layout) HANDOFF_SIGNOFF=$(abspath $(BUILD)/handoff-source-1ghz/signoff) \
  TOP_VIEWS=$(BUILD)/layout/$(HANDOFF_TOP_SOURCE_1GHZ)/views TOP_VIEW_SDC=constraints/mxu_top_1ghz_views.sdc

handoff-1ghz:
	@$(MAKE) --no-print-directory handoff $(handoff_1ghz_vars)

handoff-bad-1ghz:
	@$(MAKE) --no-print-directory handoff-bad $(handoff_1ghz_vars)

.PHONY: handoff-1ghz handoff-bad-1ghz
