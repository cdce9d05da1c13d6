# Five-lane derivative
#
# The derivative is the 1.1 function at LANES 5 on its own outline. Its sources are a copy under
# build/l5/src with the 1.1 patches and the patches in l5/ applied. Its flow runs the 1.0 scripts from
# a copy under build/l5/flow with the patches in l5/flow/ applied and with settings that end with
# l5/settings.tcl, and the checks from a copy under build/l5/scripts, which reads those settings. The
# 1.0 scripts and their stage keys stay as they are.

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

# the base make, run on the derivative's sources, scripts and build folder
L5_MAKE := $(MAKE) --no-print-directory BUILD=$(L5_BUILD) FLOW_DIR=$(L5_FLOW) SCRIPTS_DIR=$(L5_SCRIPTS) LANES=$(L5_LANES) \
  FLOW_THREADS=$(L5_THREADS) DESIGN_JSON=$(L5_SRC)/design.json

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

# Flow stages of the derivative: make l5_STAGE runs the base make's STAGE on the derivative.
L5_TARGETS := $(STAGES) $(BACK_END_STAGES) $(addprefix redo_,$(STAGES) $(BACK_END_STAGES)) place route back_end \
  handoff redo_handoff check_floorplan check_floorplan_fails targets
.PHONY: $(addprefix l5_,$(L5_TARGETS))
$(addprefix l5_,$(L5_TARGETS)): l5_%: $(call l5_stamp,source) $(call l5_stamp,scripts)
	$(L5_MAKE) $*

# Sign-off of the derivative: its hand-off views, the sign-off command in full with --record, and the
# project's own checks on its database. The four-state and scan shift checks have testbenches of their
# own at five lanes (l5/bench.mk).
L5_OWN_CHECKS = $(subst scan_shift,l5_scan_shift,$(subst four_state,l5_four_state,$(OWN_CHECKS)))
L5_CHECK_VARS := BUILD=$(L5_BUILD) LANES=$(L5_LANES) SIGNOFF_CONFIG=signoff/$(DESIGN)_l5.toml \
  SYNTH_NETLIST=$(L5_BUILD)/results/1_synth.v RTL_DIR=$(L5_SRC)/rtl OCC_RTL_DIR=$(L5_SRC)/rtl \
  SCAN_NETLIST=$(L5_BUILD)/results/final.v SCAN_DB=$(L5_BUILD)/results/3_4_scan_stitch.odb \
  SCAN_REPORT=$(L5_BUILD)/reports/scan_chains.txt KIT_LIB_DIR=$(L5_BUILD)/kit HANDOFF_DIR=$(L5_BUILD)/handoff
.PHONY: signoff_l5
signoff_l5: l5_handoff
	$(call release_signoff,signoff/$(DESIGN)_l5.toml,$(L5_BUILD)/checks,$(L5_OWN_CHECKS),$(L5_CHECK_VARS),Five-lane derivative)
