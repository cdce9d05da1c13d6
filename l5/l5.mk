# Five-lane derivative: sources and flow copy
#
# The derivative is the 1.1 function at LANES 5 on its own outline. Its sources are a copy under
# build/l5/src with the 1.1 patches and the patches in l5/ applied. Its flow is a copy of the 1.0 scripts
# under build/l5/flow with the patches in l5/flow/ applied and with settings that end with
# l5/settings.tcl, and its checks a copy under build/l5/scripts, which reads those settings. Release 2.1
# (mend/mend.mk) is laid out by this flow copy, and the grade starts from its patches. The rules that
# built and signed off release 2.0 are in l5/layout.mk, which the Makefile does not include.

L5_BUILD := build/l5
L5_SRC := $(L5_BUILD)/src
L5_FLOW := $(L5_BUILD)/flow
L5_SCRIPTS := $(L5_BUILD)/scripts
L5_STAMPS := $(L5_BUILD)/stamps
L5_LANES := 5
L5_THREADS := 8
L5_PATCHES := $(ECO_PATCHES) $(sort $(wildcard l5/*.patch))
L5_SETTINGS := l5/settings.tcl
L5_FLOW_PATCHES := $(sort $(wildcard l5/flow/*.patch))

KEY_l5_source := $(call key,$(BASE_FILES) $(L5_PATCHES),l5 source)
KEY_l5_scripts := $(call key,$(sort $(filter-out flow/cells,$(wildcard flow/*)) $(wildcard flow/cells/* scripts/*)) $(L5_SETTINGS) $(L5_FLOW_PATCHES),l5 flow and scripts)
l5_stamp = $(L5_STAMPS)/$(1).$(KEY_l5_$(1))

.PHONY: l5_source l5_scripts

l5_source: $(call l5_stamp,source)
l5_scripts: $(call l5_stamp,scripts)

# Copy the sources and apply the 1.1 patches, then the derivative's. The copy's design.json names its
# own files, so that the sign-off command reads the derivative's RTL and bench from the project's root.
$(call l5_stamp,source):
	@echo "== l5 source"
	@rm -rf $(L5_SRC) && mkdir -p $(L5_SRC) $(L5_STAMPS)
	@cp -r rtl tb macros design.json $(L5_SRC)/
	@for patch in $(L5_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(L5_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix $(L5_SRC)/ '$(ECO_JSON_PATHS)' $(L5_SRC)/design.json > $(L5_SRC)/design.prefixed.json
	@mv $(L5_SRC)/design.prefixed.json $(L5_SRC)/design.json
	@rm -f $(L5_STAMPS)/source.*
	@touch $@

# Copy the flow and check scripts, apply the derivative's flow patches and append its settings to the
# copy of flow/settings.tcl.
$(call l5_stamp,scripts):
	@echo "== l5 flow and scripts"
	@rm -rf $(L5_FLOW) $(L5_SCRIPTS) && mkdir -p $(L5_FLOW) $(L5_SCRIPTS) $(L5_STAMPS)
	@cp -r flow/. $(L5_FLOW)/
	@cp -r scripts/. $(L5_SCRIPTS)/
	@for patch in $(L5_FLOW_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(L5_FLOW) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@{ echo; cat $(L5_SETTINGS); } >> $(L5_FLOW)/settings.tcl
	@rm -f $(L5_STAMPS)/scripts.*
	@touch $@
