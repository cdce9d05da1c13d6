# Releases 1.2 and 2.1: the GOOD_FRAMES and dropped-fit mends of 1.1 and 2.0, each on a new layout
#
# The mend (mend/rtl.patch) is one patch to the trim unit, the solver and the top level, applied after
# the patches of the release that it mends. Release 1.2 is the 1.1 sources with the mend at LANES 4, laid
# out by the 1.0 flow scripts as they are. Release 2.1 is the derivative's sources with the mend at
# LANES 5, laid out by the derivative's copy of the flow (l5/l5.mk). Each has its own build folder, sign-off
# configuration and thread count, so the stages and keys of 1.0, 1.1 and 2.0 stay as they are. The tests of
# the two faults are in the testbench patches mend/tb.patch (LANES 4) and mend/tb_l5.patch (LANES 5).

R12_BUILD := build/1_2
R12_SRC := $(R12_BUILD)/src
R12_STAMPS := $(R12_BUILD)/stamps
R12_THREADS := 7
R12_PATCHES := $(ECO_PATCHES) mend/rtl.patch $(wildcard mend/tb.patch)

R21_BUILD := build/2_1
R21_SRC := $(R21_BUILD)/src
R21_STAMPS := $(R21_BUILD)/stamps
R21_THREADS := 8
R21_PATCHES := $(L5_PATCHES) mend/rtl.patch $(wildcard mend/tb_l5.patch)

KEY_1_2_source := $(call key,$(BASE_FILES) $(R12_PATCHES),1.2 source)
KEY_2_1_source := $(call key,$(BASE_FILES) $(R21_PATCHES),2.1 source)

# Copy the sources and apply a release's patches in order: target stamp, source folder, patches.
define mend_source
	@echo "== source copy in $(2)"
	@rm -rf $(2) && mkdir -p $(2) $(dir $(1))
	@cp -r rtl tb macros design.json $(2)/
	@for patch in $(3); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(2) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix $(2)/ '$(ECO_JSON_PATHS)' $(2)/design.json > $(2)/design.prefixed.json
	@mv $(2)/design.prefixed.json $(2)/design.json
	@rm -f $(dir $(1))source.*
	@touch $(1)
endef

$(R12_STAMPS)/source.$(KEY_1_2_source):
	$(call mend_source,$@,$(R12_SRC),$(R12_PATCHES))

$(R21_STAMPS)/source.$(KEY_2_1_source):
	$(call mend_source,$@,$(R21_SRC),$(R21_PATCHES))

.PHONY: 1_2_source 2_1_source
1_2_source: $(R12_STAMPS)/source.$(KEY_1_2_source)
2_1_source: $(R21_STAMPS)/source.$(KEY_2_1_source)

# the base make, run on each release's sources and build folder
R12_MAKE := $(MAKE) --no-print-directory BUILD=$(R12_BUILD) LANES=4 FLOW_THREADS=$(R12_THREADS) \
  DESIGN_JSON=$(R12_SRC)/design.json
R21_MAKE := $(MAKE) --no-print-directory BUILD=$(R21_BUILD) FLOW_DIR=$(L5_FLOW) SCRIPTS_DIR=$(L5_SCRIPTS) LANES=5 \
  FLOW_THREADS=$(R21_THREADS) DESIGN_JSON=$(R21_SRC)/design.json

# Flow stages: make 1_2_STAGE and make 2_1_STAGE run the base make's STAGE on the release.
MEND_TARGETS := flow $(STAGES) $(BACK_END_STAGES) $(addprefix redo_,$(STAGES) $(BACK_END_STAGES)) place route back_end \
  handoff redo_handoff check_floorplan check_floorplan_fails targets stage_keys
.PHONY: $(addprefix 1_2_,$(MEND_TARGETS)) $(addprefix 2_1_,$(MEND_TARGETS))
$(addprefix 1_2_,$(MEND_TARGETS)): 1_2_%: 1_2_source
	$(R12_MAKE) $*
$(addprefix 2_1_,$(MEND_TARGETS)): 2_1_%: 2_1_source l5_scripts
	$(R21_MAKE) $*

# Own checks of 2.1 at LANES 5. The four-state and scan shift scripts take their testbench and design file
# from the working folder, so they run in a folder that links 2.1's testbench and macros beside the
# project's design file and scripts, with every file named by absolute path.
R21_CHECKS := $(R21_BUILD)/checks
R21_ROOT := $(R21_CHECKS)/root

.PHONY: 2_1_check_root 2_1_four_state 2_1_scan_shift
2_1_check_root: 2_1_source
	@rm -rf $(R21_ROOT) && mkdir -p $(R21_ROOT)
	@ln -s $(CURDIR)/design.json $(CURDIR)/scripts $(CURDIR)/flow $(CURDIR)/$(R21_SRC)/tb $(CURDIR)/$(R21_SRC)/macros \
	  $(R21_ROOT)/

2_1_four_state: 2_1_check_root
	cd $(R21_ROOT) && RTL_DIR=$(CURDIR)/$(R21_SRC)/rtl SYNTH_NETLIST=$(CURDIR)/$(R21_BUILD)/results/1_synth.v \
	  scripts/four_state.sh $(CURDIR)/$(R21_CHECKS)/four_state

2_1_scan_shift: 2_1_check_root
	cd $(R21_ROOT) && SCAN_DB=$(CURDIR)/$(R21_BUILD)/results/3_4_scan_stitch.odb \
	  SCAN_REPORT=$(CURDIR)/$(R21_BUILD)/reports/scan_chains.txt CHECK_THREADS=$(CHECK_THREADS) \
	  SCAN_NETLIST=$(if $(SCAN_NETLIST),$(abspath $(SCAN_NETLIST))) \
	  scripts/scan_shift.sh $(CURDIR)/$(R21_CHECKS)/scan_shift

# Sign-off of each release: its hand-off views, the sign-off command in full with --record, and the own
# checks on its database.
R12_CHECK_VARS := BUILD=$(R12_BUILD) SIGNOFF_CONFIG=signoff/$(DESIGN)_1_2.toml SYNTH_NETLIST=$(R12_BUILD)/results/1_synth.v \
  RTL_DIR=$(R12_SRC)/rtl OCC_RTL_DIR=$(R12_SRC)/rtl SCAN_NETLIST=$(R12_BUILD)/results/final.v \
  SCAN_DB=$(R12_BUILD)/results/3_4_scan_stitch.odb SCAN_REPORT=$(R12_BUILD)/reports/scan_chains.txt \
  KIT_LIB_DIR=$(R12_BUILD)/kit HANDOFF_DIR=$(R12_BUILD)/handoff
R21_OWN_CHECKS = $(subst scan_shift,2_1_scan_shift,$(subst four_state,2_1_four_state,$(OWN_CHECKS)))
R21_CHECK_VARS := BUILD=$(R21_BUILD) LANES=5 SIGNOFF_CONFIG=signoff/$(DESIGN)_2_1.toml \
  SYNTH_NETLIST=$(R21_BUILD)/results/1_synth.v RTL_DIR=$(R21_SRC)/rtl OCC_RTL_DIR=$(R21_SRC)/rtl \
  SCAN_NETLIST=$(R21_BUILD)/results/final.v KIT_LIB_DIR=$(R21_BUILD)/kit HANDOFF_DIR=$(R21_BUILD)/handoff

.PHONY: signoff_1_2 signoff_2_1
signoff_1_2: 1_2_handoff
	$(call release_signoff,signoff/$(DESIGN)_1_2.toml,$(R12_BUILD)/checks,$(OWN_CHECKS),$(R12_CHECK_VARS),1.2)

signoff_2_1: 2_1_handoff
	$(call release_signoff,signoff/$(DESIGN)_2_1.toml,$(R21_CHECKS),$(R21_OWN_CHECKS),$(R21_CHECK_VARS),2.1)
