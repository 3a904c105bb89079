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
