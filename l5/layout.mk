# Release 2.0: the derivative's flow stages and sign-off on its own build folder
#
# The Makefile does not include this file. Release 2.1, which replaces 2.0, is laid out by the same flow
# copy under its own build folder (mend/mend.mk). These rules run as they are in the make at commit
# 8ab3618 (make signoff_l5 there), where they are part of l5/l5.mk.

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
