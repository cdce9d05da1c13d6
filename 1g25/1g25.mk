# 1.25 GHz speed grade
#
# The grade is the 1.1 function at LANES 4 with clk_spec at 800 ps, on a layout of its own. Its sources
# are a copy under build/1g25/src with the 1.1 patches, the mend of releases 1.2 and 2.1 (mend/rtl.patch)
# and the patches in 1g25/src/ applied. Its flow runs the 1.0 scripts from a copy under build/1g25/flow
# with the derivative's flow patches, then the grade's in 1g25/flow/, applied, and with settings that end
# with 1g25/settings.tcl. Its constraints are a copy of the three mode files under build/1g25/constraints
# with 1g25/constraints.patch applied, and its checks run from a copy of scripts/ with the patches in
# 1g25/scripts/ applied. The scripts of 1.0, 1.1 and 2.0 and their stage keys stay as they are.

G_BUILD := build/1g25
G_SRC := $(G_BUILD)/src
G_FLOW := $(G_BUILD)/flow
G_SCRIPTS := $(G_BUILD)/scripts
G_CONSTRAINTS := $(G_BUILD)/constraints
G_STAMPS := $(G_BUILD)/stamps
G_LANES := 4
G_THREADS := 8
G_PATCHES := $(ECO_PATCHES) mend/rtl.patch $(sort $(wildcard 1g25/src/*.patch))
G_SETTINGS := 1g25/settings.tcl
G_FLOW_PATCHES := $(sort $(wildcard l5/flow/*.patch)) $(sort $(wildcard 1g25/flow/*.patch))
G_SCRIPT_PATCHES := $(sort $(wildcard 1g25/scripts/*.patch))
G_CONSTRAINT_FILES := $(foreach mode,func shift capture,constraints/$(DESIGN)_$(mode).sdc)

KEY_1g25_source := $(call key,$(BASE_FILES) $(G_PATCHES),1g25 source)
KEY_1g25_scripts := $(call key,$(sort $(filter-out flow/cells,$(wildcard flow/*)) $(wildcard flow/cells/* scripts/*)) \
  $(G_SETTINGS) $(G_FLOW_PATCHES) $(G_SCRIPT_PATCHES),1g25 flow and scripts)
KEY_1g25_constraints := $(call key,$(G_CONSTRAINT_FILES) 1g25/constraints.patch,1g25 constraints)
g_stamp = $(G_STAMPS)/$(1).$(KEY_1g25_$(1))

# the base make, run on the grade's sources, scripts, constraints and build folder
G_MAKE := $(MAKE) --no-print-directory BUILD=$(G_BUILD) FLOW_DIR=$(G_FLOW) SCRIPTS_DIR=$(G_SCRIPTS) LANES=$(G_LANES) \
  FLOW_THREADS=$(G_THREADS) DESIGN_JSON=$(G_SRC)/design.json CONSTRAINTS=$(G_CONSTRAINTS) GRID_VIA_CHECK=1

.PHONY: 1g25_source 1g25_scripts 1g25_constraints

1g25_source: $(call g_stamp,source)
1g25_scripts: $(call g_stamp,scripts)
1g25_constraints: $(call g_stamp,constraints)

# Copy the sources and apply the 1.1 patches, then the grade's. The copy's design.json names its own
# files, so that the sign-off command reads the grade's RTL and bench from the project's root.
$(call g_stamp,source):
	@echo "== 1g25 source"
	@rm -rf $(G_SRC) && mkdir -p $(G_SRC) $(G_STAMPS)
	@cp -r rtl tb macros design.json $(G_SRC)/
	@for patch in $(G_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(G_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@jq --arg prefix $(G_SRC)/ '$(ECO_JSON_PATHS)' $(G_SRC)/design.json > $(G_SRC)/design.prefixed.json
	@mv $(G_SRC)/design.prefixed.json $(G_SRC)/design.json
	@rm -f $(G_STAMPS)/source.*
	@touch $@

# Copy the flow and check scripts, apply the derivative's flow patches and the grade's, and append the
# grade's settings to the copy of flow/settings.tcl.
$(call g_stamp,scripts):
	@echo "== 1g25 flow and scripts"
	@rm -rf $(G_FLOW) $(G_SCRIPTS) && mkdir -p $(G_FLOW) $(G_SCRIPTS) $(G_STAMPS)
	@cp -r flow/. $(G_FLOW)/
	@cp -r scripts/. $(G_SCRIPTS)/
	@for patch in $(G_FLOW_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(G_FLOW) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for patch in $(G_SCRIPT_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -s -p1 -d $(G_SCRIPTS) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@{ echo; cat $(G_SETTINGS); } >> $(G_FLOW)/settings.tcl
	@rm -f $(G_STAMPS)/scripts.*
	@touch $@

# Copy the mode constraints and set the grade's clk_spec period, uncertainty and bounds.
$(call g_stamp,constraints):
	@echo "== 1g25 constraints"
	@rm -rf $(G_CONSTRAINTS) && mkdir -p $(G_CONSTRAINTS) $(G_STAMPS)
	@cp $(G_CONSTRAINT_FILES) $(G_CONSTRAINTS)/
	@patch -s -p1 -d $(G_CONSTRAINTS) < 1g25/constraints.patch || { echo "1g25/constraints.patch does not apply"; exit 1; }
	@rm -f $(G_STAMPS)/constraints.*
	@touch $@

# Flow stages of the grade: make 1g25_STAGE runs the base make's STAGE on the grade.
G_TARGETS := $(STAGES) $(BACK_END_STAGES) $(addprefix redo_,$(STAGES) $(BACK_END_STAGES)) place route back_end \
  handoff redo_handoff check_floorplan check_floorplan_fails targets
.PHONY: $(addprefix 1g25_,$(G_TARGETS))
$(addprefix 1g25_,$(G_TARGETS)): 1g25_%: $(call g_stamp,source) $(call g_stamp,scripts) $(call g_stamp,constraints)
	$(G_MAKE) $*

# Failing clk_spec paths by unit and class on a routed database under the grade's constraints, at SS in
# the functional and capture modes. MEASURE_BUILD names the build whose final database is timed; the
# grade's plan starts from release 1.1's (build/eco).
MEASURE_BUILD ?= $(ECO_BUILD)
MEASURE_KIT ?= $(KIT_LIB_DIR)
.PHONY: 1g25_measure
1g25_measure: $(call g_stamp,constraints)
	@test -f $(MEASURE_BUILD)/results/final.odb || { echo "No final database at $(MEASURE_BUILD)/results/final.odb"; exit 1; }
	@mkdir -p $(G_BUILD)/measure
	@for mode in func capture; do \
	  echo "== 1g25_measure: $(MEASURE_BUILD) in $$mode"; \
	  MEASURE_DB=$(MEASURE_BUILD)/results/final.odb MEASURE_SPEF=$(MEASURE_BUILD)/results/final.spef \
	    MEASURE_SDC=$(G_CONSTRAINTS)/$(DESIGN)_$$mode.sdc MEASURE_OUT=$(G_BUILD)/measure/$$mode.txt \
	    MEASURE_LABEL="$(MEASURE_BUILD) final database, grade constraints, $$mode" KIT_LIB_DIR=$(MEASURE_KIT) \
	    $(OPENROAD) 1g25/measure_paths.tcl > $(G_BUILD)/measure/$$mode.log 2>&1 \
	    || { tail -20 $(G_BUILD)/measure/$$mode.log; exit 1; }; \
	  cat $(G_BUILD)/measure/$$mode.txt; \
	done

# Own checks of the grade. Each runs its script from a folder of links to the grade's scripts, flow,
# testbench and macros beside the project's design file, test cases and flow, so that it takes the grade's
# periods (800 ps in the capture checks and the four-state testbench). Files are named by absolute path.
G_CHECKS := $(G_BUILD)/checks
G_ROOT := $(G_CHECKS)/root
G_RESULTS := $(CURDIR)/$(G_BUILD)/results

.PHONY: 1g25_check_root 1g25_four_state 1g25_occ_capture 1g25_occ_timed 1g25_scan_shift

1g25_check_root: $(call g_stamp,source) $(call g_stamp,scripts)
	@mkdir -p $(G_ROOT)
	@ln -sfn -t $(G_ROOT) $(CURDIR)/design.json $(CURDIR)/tests $(CURDIR)/$(G_SCRIPTS) $(CURDIR)/$(G_FLOW) $(CURDIR)/$(G_SRC)/tb \
	  $(CURDIR)/$(G_SRC)/macros

# Reset the top with every clock running at the grade's periods and expect known control outputs.
1g25_four_state: 1g25_check_root
	cd $(G_ROOT) && RTL_DIR=$(CURDIR)/$(G_SRC)/rtl SYNTH_NETLIST=$(G_RESULTS)/1_synth.v \
	  scripts/four_state.sh $(CURDIR)/$(G_CHECKS)/four_state

# Count and time the capture pulses of both controllers at the grade's PLL periods.
1g25_occ_capture: 1g25_check_root
	cd $(G_ROOT) && OCC_RTL_DIR=$(CURDIR)/$(G_SRC)/rtl SYNTH_NETLIST=$(G_RESULTS)/1_synth.v \
	  scripts/occ_capture.sh $(CURDIR)/$(G_CHECKS)/occ_capture

# Timed capture with the SDF of the grade's final layout at SS and FF.
G_SDF := $(G_CHECKS)/occ_timed/sdf
1g25_occ_timed: 1g25_check_root
	$(MAKE) --no-print-directory BUILD=$(G_BUILD) $(G_SDF)/band_aligner_ss.sdf $(G_SDF)/band_aligner_ff.sdf
	cd $(G_ROOT) && FINAL_NETLIST=$(G_RESULTS)/final.v SDF_DIR=$(CURDIR)/$(G_SDF) \
	  scripts/occ_timed.sh $(CURDIR)/$(G_CHECKS)/occ_timed/final

# Shift through every chain of the grade's stitched netlist, or of the netlist given by SCAN_NETLIST.
1g25_scan_shift: 1g25_check_root
	cd $(G_ROOT) && SCAN_DB=$(G_RESULTS)/3_4_scan_stitch.odb SCAN_REPORT=$(CURDIR)/$(G_BUILD)/reports/scan_chains.txt \
	  CHECK_THREADS=$(CHECK_THREADS) SCAN_NETLIST=$(if $(SCAN_NETLIST),$(abspath $(SCAN_NETLIST))) \
	  scripts/scan_shift.sh $(CURDIR)/$(G_CHECKS)/scan_shift

# Sign-off of the grade: its hand-off views, the sign-off command in full with --record, and the own
# checks on its database, with the clock, threshold and utilization targets under the grade's
# constraints.
G_OWN_CHECKS := 1g25_targets 1g25_four_state 1g25_occ_capture 1g25_occ_timed 1g25_scan_shift power_ratio check_handoff_sdc
G_CHECK_VARS := BUILD=$(G_BUILD) SIGNOFF_CONFIG=signoff/$(DESIGN)_1g25.toml HANDOFF_DIR=$(G_BUILD)/handoff \
  SCAN_NETLIST=$(G_BUILD)/results/final.v
.PHONY: signoff_1g25
signoff_1g25: 1g25_handoff
	$(call release_signoff,signoff/$(DESIGN)_1g25.toml,$(G_CHECKS),$(G_OWN_CHECKS),$(G_CHECK_VARS),1.25 GHz grade)
