# shispare-dfl build

BUILD ?= build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test lint model release pnr ooc clean-build
all: test

# Write a content stamp: $(call stamp,NAME,FILES,EXTRA-TEXT)
# A target that depends on $(BUILD)/stamps/NAME.sha is redone when the content of
# FILES or EXTRA-TEXT changes, never because a fresh checkout moved their dates.
define stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@{ echo '$(3)'; sha256sum $(2); } | flow/update-if-changed $$@
endef

.PHONY: FORCE
FORCE:

include $(sort $(wildcard mk/*.mk))

clean-build:
	rm -rf $(BUILD)/*
