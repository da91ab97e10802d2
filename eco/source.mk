# ECO 1's patch applied to a copy of the frozen RTL, model and testbench, for
# release 1.2 and for the speed grades built from the same sources; a later
# change adds its own patch after it
SOURCE_BUILD ?= $(BUILD)
ECO_SOURCE := $(SOURCE_BUILD)/src
ECO_PATCHES ?= eco/freq_limit_seen.patch

.PHONY: eco-source
eco-source: $(SOURCE_BUILD)/src.patched

# the patched copy of the frozen sources, each file rewritten only when its content changes
$(SOURCE_BUILD)/src.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new
	touch $@
$(filter $(ECO_SOURCE)/%,$(RTL_FILES)) $(ECO_SOURCE)/model/cpr_model.sv $(ECO_SOURCE)/tb/cpr_tb.sv: $(SOURCE_BUILD)/src.patched
	@test -f $@

