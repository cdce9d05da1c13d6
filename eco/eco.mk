# Release 1.1 sources: saturating error counters
#
# The patches in eco/ are applied to a copy of the sources under build/eco/src. Releases 1.2, 2.1 and the
# grade are built from the same patches (mend/mend.mk, l5/l5.mk, 1g25/1g25.mk), and the 1.1 probe bench
# (eco/bench.mk) runs on the copy. The ECO that edited the 1.0 layout into the 1.1 one is in eco/layout.mk,
# which the Makefile does not include.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
DESIGN_RTL := $(shell jq -r '.files[]' design.json)
BASE_FILES := $(DESIGN_RTL) $(shell jq -r '.bench.files[]' design.json) $(wildcard tb/*.sv tb/*.svh tb/model/*.sv) \
  macros/*.v design.json

KEY_eco_source := $(call key,$(BASE_FILES) $(ECO_PATCHES) eco/eco.mk,source)
ECO_JSON_PATHS := .files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .bench.inc |= map($$prefix + .) \
  | .model = $$prefix + .model
eco_stamp = $(ECO_STAMPS)/$(1).$(KEY_eco_$(1))

.PHONY: eco_source

eco_source: $(call eco_stamp,source)

# Copy the sources and apply every patch in eco/ to the copy. The copy's design.json names its own
# files, so that the sign-off command reads the patched RTL and bench from the project's root.
$(call eco_stamp,source):
	@echo "== eco source"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	@cp -r rtl tb macros design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix $(ECO_SRC)/ '$(ECO_JSON_PATHS)' design.json > $(ECO_SRC)/design.json
	@rm -f $(ECO_STAMPS)/source.*
	@touch $@

