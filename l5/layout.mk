# Release 2.0: the derivative's flow stages and sign-off on its own build folder
#
# The Makefile does not include this file. Release 2.1, which replaces 2.0, is laid out by the same flow
# copy under its own build folder (mend/mend.mk). These rules run as they are in the make at commit
# 8ab3618 (make signoff_l5 there), where the stage and sign-off rules are part of l5/l5.mk and the
# four-state and scan shift checks of 2.0's databases part of l5/bench.mk.

# the base make, run on the derivative's sources, scripts and build folder
L5_MAKE := $(MAKE) --no-print-directory BUILD=$(L5_BUILD) FLOW_DIR=$(L5_FLOW) SCRIPTS_DIR=$(L5_SCRIPTS) LANES=$(L5_LANES) \
  FLOW_THREADS=$(L5_THREADS) DESIGN_JSON=$(L5_SRC)/design.json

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

# Four-state reset check on the derivative's RTL and synthesized netlist. The script takes its testbench
# and design file from the working folder, so it runs in a folder that links the derivative's bench and
# macros beside the project's design file and scripts.
L5_FOUR_STATE_ROOT := $(L5_CHECKS)/four_state_root
L5_NETLIST := $(CURDIR)/$(L5_BUILD)/results/1_synth.v

.PHONY: l5_four_state_root l5_four_state l5_four_state_fails

l5_four_state_root: $(call l5_stamp,source)
	@rm -rf $(L5_FOUR_STATE_ROOT) && mkdir -p $(L5_FOUR_STATE_ROOT)
	@ln -s $(CURDIR)/design.json $(CURDIR)/scripts $(CURDIR)/flow $(CURDIR)/$(L5_SRC)/tb $(CURDIR)/$(L5_SRC)/macros \
	  $(L5_FOUR_STATE_ROOT)/

l5_four_state: l5_four_state_root
	cd $(L5_FOUR_STATE_ROOT) && RTL_DIR=$(CURDIR)/$(L5_SRC)/rtl SYNTH_NETLIST=$(L5_NETLIST) \
	  scripts/four_state.sh $(CURDIR)/$(L5_CHECKS)/four_state_l5

# The RTL view must fail on the derivative's RTL with the trims of band 3 left without a reset.
l5_four_state_fails: l5_four_state_root
	python3 scripts/spoil_inputs.py trim_reset --rtl $(L5_SRC)/rtl --out $(L5_CHECKS)/spoiled/rtl_trim_reset
	@if cd $(L5_FOUR_STATE_ROOT) && FOUR_STATE_VIEWS=rtl RTL_DIR=$(CURDIR)/$(L5_CHECKS)/spoiled/rtl_trim_reset \
	    scripts/four_state.sh $(CURDIR)/$(L5_CHECKS)/spoiled/four_state; then \
	  echo "l5_four_state passed trims without a reset"; exit 1; \
	else \
	  echo "l5_four_state failed on trims without a reset, as it must"; \
	fi

# Scan shift through every chain of the derivative's stitched netlist, with its own testbench, which has
# the derivative's port widths, run in the same folder of links. A netlist given by SCAN_NETLIST (the
# final netlist, under make signoff_l5) is named from the project's root, so it is passed on as an
# absolute path: the check runs in the folder of links, where the relative name found no file.
.PHONY: l5_scan_shift
l5_scan_shift: l5_four_state_root
	cd $(L5_FOUR_STATE_ROOT) && SCAN_DB=$(CURDIR)/$(L5_BUILD)/results/3_4_scan_stitch.odb \
	  SCAN_REPORT=$(CURDIR)/$(L5_BUILD)/reports/scan_chains.txt CHECK_THREADS=$(CHECK_THREADS) \
	  SCAN_NETLIST=$(if $(SCAN_NETLIST),$(abspath $(SCAN_NETLIST))) \
	  scripts/scan_shift.sh $(CURDIR)/$(L5_CHECKS)/scan_shift
