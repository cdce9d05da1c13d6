# Band aligner build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
# With no target, make lays out release 1.2 through detailed placement (mend/mend.mk).
.DEFAULT_GOAL := 1_2_flow

DESIGN := band_aligner
LANES ?= 4
BUILD ?= build/flow
FLOW_DIR ?= flow
SCRIPTS_DIR ?= scripts
FLOW_HOME ?= /opt/orfs/flow

RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
KIT_LIB_DIR := $(BUILD)/kit

# sources
DESIGN_JSON ?= design.json
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
WRAPPERS := rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_bit.sv rtl/reset_sync.sv
CELL_FILES := $(sort $(wildcard $(FLOW_DIR)/cells/*.v))
SYNTH_FILES := $(filter-out $(addprefix %/,$(notdir $(WRAPPERS))),$(RTL_FILES)) $(CELL_FILES)
CONSTRAINTS ?= constraints
SDC_FILE := $(CONSTRAINTS)/$(DESIGN)_func.sdc
CLOCK_PERIOD_PS := $(shell jq '.clocks[] | select(.port == "clk_spec") | .period_ns * 1000 | round' $(DESIGN_JSON))
COMMON := $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/open.tcl

# Each stage is keyed by a hash of its inputs and of the key before it, so a stage reruns only when
# the content of something that it reads has changed, whatever the file dates say.
key = $(shell { cat $(1); echo "$(2)"; } | sha1sum | cut -c1-16)
KEY_kit := $(call key,$(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/icg_arc.awk,kit)
KEY_synth := $(call key,$(SYNTH_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/libraries.tcl,$(LANES) $(CLOCK_PERIOD_PS))
KEY_floorplan := $(call key,$(FLOW_DIR)/floorplan.tcl $(COMMON),$(KEY_synth))
KEY_macro_place := $(call key,$(FLOW_DIR)/macro_place.tcl $(COMMON),$(KEY_floorplan))
KEY_pin_place := $(call key,$(FLOW_DIR)/pin_place.tcl $(COMMON),$(KEY_macro_place))
KEY_tapcell := $(call key,$(FLOW_DIR)/tapcell.tcl $(COMMON),$(KEY_pin_place))
KEY_pdn := $(call key,$(FLOW_DIR)/pdn.tcl $(COMMON),$(KEY_tapcell))
KEY_scan := $(call key,$(FLOW_DIR)/scan_replace.tcl $(COMMON),$(KEY_pdn))
KEY_global_place := $(call key,$(FLOW_DIR)/global_place.tcl $(SDC_FILE) $(COMMON),$(KEY_scan))
KEY_repair := $(call key,$(FLOW_DIR)/repair.tcl $(SDC_FILE) $(COMMON),$(KEY_global_place))
KEY_detail_place := $(call key,$(FLOW_DIR)/detail_place.tcl $(COMMON),$(KEY_repair))
KEY_report := $(call key,$(FLOW_DIR)/report_place.tcl $(SDC_FILE) $(COMMON),$(KEY_detail_place))
KEY_picture := $(call key,scripts/layout_picture.py,$(KEY_detail_place))

STAGES := kit synth floorplan macro_place pin_place tapcell pdn scan global_place repair detail_place report picture
stamp = $(STAMPS)/$(1).$(KEY_$(1))

export DESIGN_TOP := $(DESIGN)
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export RTL_FILES := $(SYNTH_FILES)
export CONSTRAINTS_DIR := $(CONSTRAINTS)
export FLOW_HOME LANES KIT_LIB_DIR CLOCK_PERIOD_PS SDC_FILE

# Detailed routing gives a different result at another thread count, so each release's stages run at
# the count that made its recorded figures: 1.0 at twelve threads (runs 12 and 13), the 1.1 ECO at eight
# (run 14, below the includes).
FLOW_THREADS := 12
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

# Run a stage with its log and run time, then replace the stage's old stamp.
define run_stage
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; echo "Stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(LOGS)/$(1).seconds
	@rm -f $(STAMPS)/$(1).*
	@touch $(call stamp,$(1))
endef

.PHONY: flow place synth floorplan macro_place pin_place tapcell pdn scan global_place repair \
  detail_place report picture check_floorplan check_floorplan_fails ci clean_flow $(addprefix redo_,$(STAGES))

flow: $(call stamp,report) $(call stamp,picture)
	@cat $(REPORTS)/summary.txt

$(foreach stage,$(STAGES),$(eval $(stage): $(call stamp,$(stage))))
place: detail_place

# Remove a stage's stamp, so that it and every later stage run again.
$(addprefix redo_,$(STAGES)):
	rm -f $(STAMPS)/$(patsubst redo_%,%,$@).*

# Unpack the kit's Liberty, which the tools read uncompressed, and take the clock gates' arc
# condition out of the sequential files (flow/icg_arc.awk says why).
$(call stamp,kit):
	@mkdir -p $(KIT_LIB_DIR) $(STAMPS)
	@for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_2[12]*.lib*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(KIT_LIB_DIR)/$$name; else cp $$file $(KIT_LIB_DIR)/$$name; fi; \
	  if [[ $$name == *_SEQ_* ]]; then \
	    awk -f $(FLOW_DIR)/icg_arc.awk $(KIT_LIB_DIR)/$$name > $(KIT_LIB_DIR)/$$name.tmp || exit 1; mv $(KIT_LIB_DIR)/$$name.tmp $(KIT_LIB_DIR)/$$name; \
	  fi; \
	done
	@rm -f $(STAMPS)/kit.*
	@touch $@

$(call stamp,synth): | $(call stamp,kit)
	$(call run_stage,synth,yosys -c $(FLOW_DIR)/synth.tcl)

$(call stamp,floorplan): | $(call stamp,synth)
	$(call run_stage,floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(call stamp,macro_place): | $(call stamp,floorplan)
	$(call run_stage,macro_place,$(OPENROAD) $(FLOW_DIR)/macro_place.tcl)

$(call stamp,pin_place): | $(call stamp,macro_place)
	$(call run_stage,pin_place,$(OPENROAD) $(FLOW_DIR)/pin_place.tcl)

$(call stamp,tapcell): | $(call stamp,pin_place)
	$(call run_stage,tapcell,$(OPENROAD) $(FLOW_DIR)/tapcell.tcl)

# A layout that sets GRID_VIA_CHECK fails here on any grid via that pdngen leaves out or removes.
$(call stamp,pdn): | $(call stamp,tapcell)
	$(call run_stage,pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)
	@if [ -n "$(GRID_VIA_CHECK)" ] && grep -E "WARNING PDN-0(110|195)\]" $(LOGS)/pdn.log; then \
	  echo "The grid left out the vias above"; rm -f $(STAMPS)/pdn.*; exit 1; fi

$(call stamp,scan): | $(call stamp,pdn)
	$(call run_stage,scan,$(OPENROAD) $(FLOW_DIR)/scan_replace.tcl)

# A constraint that matches nothing is only a warning in the timer, so the log is searched for it.
$(call stamp,global_place): | $(call stamp,scan)
	$(call run_stage,global_place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)
	@! grep -E "WARNING STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(LOGS)/global_place.log \
	  || { echo "The SDC names objects that the netlist lacks"; rm -f $(STAMPS)/global_place.*; exit 1; }

$(call stamp,repair): | $(call stamp,global_place)
	$(call run_stage,repair,$(OPENROAD) $(FLOW_DIR)/repair.tcl)

$(call stamp,detail_place): | $(call stamp,repair)
	$(call run_stage,detail_place,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

$(call stamp,report): | $(call stamp,detail_place)
	$(call run_stage,report,$(OPENROAD) $(FLOW_DIR)/report_place.tcl)
	@cat $(LOGS)/*.seconds > $(REPORTS)/stage_seconds.txt

$(call stamp,picture): | $(call stamp,detail_place)
	$(call run_stage,picture,klayout -zz -r $(SCRIPTS_DIR)/layout_picture.py)

# Back end, from scan stitching to the final views
KEY_scan_stitch := $(call key,$(FLOW_DIR)/scan_stitch.tcl $(SDC_FILE) $(COMMON),$(KEY_detail_place))
KEY_cts := $(call key,$(FLOW_DIR)/cts.tcl $(COMMON),$(KEY_scan_stitch))
MODE_SDC := $(foreach mode,func shift capture,$(CONSTRAINTS)/$(DESIGN)_$(mode).sdc)
MODE_FILES := $(FLOW_DIR)/resolve_sdc.tcl $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/clock_stage_report.tcl $(FLOW_DIR)/clock_report.tcl $(MODE_SDC)
KEY_scan_reorder := $(call key,$(FLOW_DIR)/scan_reorder.tcl $(SDC_FILE) $(COMMON),$(KEY_cts))
KEY_cts_repair := $(call key,$(FLOW_DIR)/cts_repair.tcl $(MODE_FILES) $(COMMON),$(KEY_scan_reorder))
KEY_global_route := $(call key,$(FLOW_DIR)/global_route.tcl $(MODE_FILES) $(COMMON),$(KEY_cts_repair))
KEY_detail_route := $(call key,$(FLOW_DIR)/detail_route.tcl $(COMMON),$(KEY_global_route))
KEY_eco := $(call key,$(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_resolve.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.sh $(FLOW_DIR)/eco_detail_route.tcl $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_report.tcl $(MODE_FILES) $(COMMON),$(KEY_detail_route))
KEY_fill := $(call key,$(FLOW_DIR)/fill.tcl $(COMMON),$(KEY_eco))
KEY_final := $(call key,$(FLOW_DIR)/final.tcl $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/stream_gds.py $(SDC_FILE) $(COMMON),$(KEY_fill))
KEY_views := $(call key,$(FLOW_DIR)/timing_model.tcl $(SDC_FILE) $(COMMON),$(KEY_final))

BACK_END_STAGES := scan_stitch cts scan_reorder cts_repair global_route detail_route eco fill final views

.PHONY: back_end route handoff signoff $(BACK_END_STAGES) $(addprefix redo_,$(BACK_END_STAGES))

$(foreach stage,$(BACK_END_STAGES),$(eval $(stage): $(call stamp,$(stage))))
route: detail_route
back_end: views

$(addprefix redo_,$(BACK_END_STAGES)):
	rm -f $(STAMPS)/$(patsubst redo_%,%,$@).*

$(call stamp,scan_stitch): | $(call stamp,detail_place)
	$(call run_stage,scan_stitch,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

$(call stamp,cts): | $(call stamp,scan_stitch)
	$(call run_stage,cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

# Resolve each mode's port budgets on the tree in a session of its own, repair every mode at once, then
# report the trees.
resolve_modes = for mode in func shift capture; do MODE=$$mode CHECKPOINT=$(1) $(OPENROAD) $(FLOW_DIR)/resolve_sdc.tcl || exit 1; done

# Order each chain by clock leaf on the built tree, so that few scan links need hold buffers.
$(call stamp,scan_reorder): | $(call stamp,cts)
	$(call run_stage,scan_reorder,$(OPENROAD) $(FLOW_DIR)/scan_reorder.tcl)

$(call stamp,cts_repair): | $(call stamp,scan_reorder)
	$(call run_stage,cts_repair,{ $(call resolve_modes,4_1_scan_reorder.odb) && $(OPENROAD) $(FLOW_DIR)/cts_repair.tcl \
	  && CHECKPOINT=4_2_cts_repair.odb STAGE=cts $(OPENROAD) $(FLOW_DIR)/clock_stage_report.tcl; })

$(call stamp,global_route): | $(call stamp,cts_repair)
	$(call run_stage,global_route,{ $(OPENROAD) $(FLOW_DIR)/global_route.tcl && CHECKPOINT=5_1_global_route.odb \
	  STAGE=global_route $(OPENROAD) $(FLOW_DIR)/clock_stage_report.tcl; })

$(call stamp,detail_route): | $(call stamp,global_route)
	$(call run_stage,detail_route,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# Routed ECO: extract and resolve the port budgets on the routed database, repair every mode and
# route the changed nets globally, route them in detail, extract and resolve again, swap threshold
# flavours on the paths still under the margins, and report every mode, each in a session of its own.
resolve_routed = for mode in func shift capture; do MODE=$$mode CHECKPOINT=$(1) SPEF=$(2) $(OPENROAD) $(FLOW_DIR)/eco_resolve.tcl || exit 1; done
$(call stamp,eco): | $(call stamp,detail_route)
	$(call run_stage,eco,{ CHECKPOINT=5_2_detail_route.odb SPEF=eco_input.spef $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl \
	  && $(call resolve_routed,5_2_detail_route.odb,eco_input.spef) \
	  && $(OPENROAD) $(FLOW_DIR)/eco.tcl && LOGS_DIR=$(LOGS) $(FLOW_DIR)/eco_route.sh "$(OPENROAD)" \
	  && CHECKPOINT=5_3_eco.odb SPEF=eco_output.spef $(OPENROAD) $(FLOW_DIR)/eco_extract.tcl \
	  && $(call resolve_routed,5_3_eco.odb,eco_output.spef) \
	  && $(OPENROAD) $(FLOW_DIR)/eco_vt.tcl && $(OPENROAD) $(FLOW_DIR)/eco_report.tcl; })

$(call stamp,fill): | $(call stamp,eco)
	$(call run_stage,fill,$(OPENROAD) $(FLOW_DIR)/fill.tcl)

$(call stamp,final): | $(call stamp,fill)
	$(call run_stage,final,$(OPENROAD) $(FLOW_DIR)/final.tcl)
	@cat $(LOGS)/*.seconds > $(REPORTS)/stage_seconds.txt

# Timing views for integration, one session for each corner
$(call stamp,views): | $(call stamp,final)
	$(call run_stage,views,for corner in ss tt ff; do VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/timing_model.tcl || exit 1; done)

# Hand-off views: GDS, abstract LEF, Liberty and SPEF by corner, the netlist with and without the
# physical-only cells, and the SDC of every mode, with a manifest of their sources and stage keys
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(foreach mode,func shift capture,$(CONSTRAINTS)/$(DESIGN)_$(mode).sdc)
KEY_handoff := $(call key,$(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SDC) $(COMMON),$(KEY_views))

.PHONY: redo_handoff
redo_handoff:
	rm -f $(STAMPS)/handoff.*

# Measure each mode's mean clock arrivals at both corners, one session each, then write the views.
handoff_views = for mode in func shift capture; do for corner in ss ff; do \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/handoff_sdc.tcl || exit 1; done; done \
	  && HANDOFF_DIR=$(1) $(OPENROAD) $(FLOW_DIR)/handoff.tcl

$(call stamp,handoff): | $(call stamp,views)
	$(call run_stage,handoff,$(call handoff_views,$(HANDOFF)))

# The manifest lists the stages that the views are built from. The placement report and picture are
# not among them, and the release targets do not build them.
HANDOFF_STAGES := $(filter-out report picture,$(STAGES)) $(BACK_END_STAGES) handoff

handoff: $(call stamp,handoff)
	python3 scripts/handoff_manifest.py --design $(DESIGN) --handoff $(HANDOFF) --stamps $(STAMPS) \
	  $(foreach stage,$(HANDOFF_STAGES),--key $(stage)=$(KEY_$(stage)))

# simulation checks of the project's own: four-state reset, clock controller capture, scan shift
include scripts/checks.mk
include eco/eco.mk
include eco/bench.mk
include l5/l5.mk
include l5/bench.mk
include 1g25/1g25.mk
include mend/mend.mk
include mend/bench.mk
include accuracy/accuracy.mk
include scripts/handoff.mk

# Clock insertion and skew in every mode, each measured in a session of its own with the mode's
# constraints, then SLVT share and utilization, on the final database with its extracted parasitics.
# TARGETS_DB and TARGETS_SPEF name another database; an empty TARGETS_SPEF estimates the wires from the
# placement.
TARGET_MODES := func shift capture
TARGETS_DB ?= $(RESULTS)/final.odb
TARGETS_SPEF ?= $(RESULTS)/final.spef
.PHONY: targets
targets:
	@test -f $(TARGETS_DB) || { echo "No database at $(TARGETS_DB)"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(foreach mode,$(TARGET_MODES),$(REPORTS)/targets_$(mode).txt)
	@for mode in $(TARGET_MODES); do \
	  echo "== targets: $$mode mode, log in $(LOGS)/targets_$$mode.log"; \
	  TARGETS_MODE=$$mode TARGETS_SDC=$(CONSTRAINTS)/$(DESIGN)_$$mode.sdc TARGETS_DB=$(TARGETS_DB) \
	    TARGETS_SPEF=$(TARGETS_SPEF) $(OPENROAD) $(SCRIPTS_DIR)/clock_targets.tcl > $(LOGS)/targets_$$mode.log 2>&1 \
	    || { tail -3 $(LOGS)/targets_$$mode.log; echo "The $$mode mode was not measured"; }; \
	done
	TARGETS_DB=$(TARGETS_DB) TARGETS_MODES="$(TARGET_MODES)" $(OPENROAD) $(SCRIPTS_DIR)/targets.tcl

# Cut one register's clock pin in a copy of the database and expect the targets to fail on it, with
# reports and logs apart from the real ones.
.PHONY: targets_fails
targets_fails:
	@test -f $(TARGETS_DB) || { echo "No database at $(TARGETS_DB)"; exit 1; }
	TARGETS_DB=$(TARGETS_DB) SPOILED_DB=$(RESULTS)/spoiled_clock_pin.odb $(OPENROAD) $(SCRIPTS_DIR)/spoil_clock_pin.tcl
	@if $(MAKE) --no-print-directory TARGETS_DB=$(RESULTS)/spoiled_clock_pin.odb REPORTS=$(REPORTS)/spoiled_clock_pin \
	    LOGS=$(LOGS)/spoiled_clock_pin targets; then \
	  echo "targets passed a register with its clock pin cut"; exit 1; \
	else \
	  echo "targets failed on a register with its clock pin cut, as it must"; \
	fi

# Idle-to-full standard-cell power ratio, from two windows of the workload run at the typical corner
.PHONY: power_ratio
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
power_ratio:
	python3 scripts/power_ratio.py $(SIGNOFF_CONFIG) $(BUILD)/checks/power_ratio

# Sign-off of the delivered releases, 1.2 and 2.1 (their chains are in mend/mend.mk). Each chain builds its
# database and hand-off views, runs the sign-off command in full with --record beside the project's own
# checks of the targets that the command does not measure, and fails if any part failed. The two sign-off
# runs hold a lock in turn, since each writes its rows of runs/signoff.csv.
OWN_CHECKS := targets four_state occ_capture occ_timed scan_shift power_ratio check_handoff_sdc
SIGNOFF_LOCK := build/signoff.lock

# Run one release's sign-off: configuration, check folder, own checks, then the make variables of its checks.
define release_signoff
	@mkdir -p $(2)
	@start=$$(date +%s); failed=""; \
	( flock $(SIGNOFF_LOCK) signoff run $(1) --record > $(2)/signoff.log 2>&1 && status=0 || status=$$?; \
	  echo $$status > $(2)/signoff.status ) & \
	for check in $(3); do \
	  echo "== $(5): $$check"; \
	  $(MAKE) --no-print-directory $(4) $$check || failed="$$failed $$check"; \
	done; \
	wait; \
	cat $(2)/signoff.log; \
	[ "$$(cat $(2)/signoff.status)" = 0 ] || failed="$$failed signoff"; \
	echo "$(5) sign-off took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "$(5) failed:$$failed"; exit 1; fi; \
	echo "$(5): sign-off and own checks passed"
endef

# Both chains side by side, at seven and eight threads; -k lets one finish when the other fails.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j2 signoff_1_2 signoff_2_1; status=$$?; \
	echo "make signoff took $$(( $$(date +%s) - start )) s"; exit $$status

# Hold a placed database to the floorplan and scan targets.
CHECK_DB ?= $(RESULTS)/3_3_detail_place.odb
check_floorplan:
	@test -f $(CHECK_DB) || { echo "No database at $(CHECK_DB)"; exit 1; }
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl

# Spoil two copies of the database, one floorplan and one halo, and expect the check to fail on each
# with the verdicts that the spoil breaks.
check_floorplan_fails:
	@test -f $(CHECK_DB) || { echo "No database at $(CHECK_DB)"; exit 1; }
	@mkdir -p $(LOGS)
	@for spoil in floorplan halo; do \
	  echo "== check_floorplan on the $$spoil spoil"; \
	  CHECK_DB=$(CHECK_DB) SPOIL=$$spoil SPOILED_DB=$(RESULTS)/spoiled_$$spoil.odb \
	    $(OPENROAD) $(SCRIPTS_DIR)/spoil_floorplan.tcl; \
	  if CHECK_DB=$(RESULTS)/spoiled_$$spoil.odb $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl \
	    | tee $(LOGS)/check_floorplan_$$spoil.log; then \
	    echo "check_floorplan passed the $$spoil spoil"; exit 1; \
	  fi; \
	done
	@for expected in floorplan:"macro placement" floorplan:"pin sides" halo:"macro keep-outs"; do \
	  grep -q "^FAIL $${expected#*:}:" $(LOGS)/check_floorplan_$${expected%%:*}.log \
	    || { echo "check_floorplan did not fail $${expected#*:} on the $${expected%%:*} spoil"; exit 1; }; \
	done
	@echo "check_floorplan failed on both spoils, each with its verdict, as it must"

# Continuous integration: the benches of the delivered releases 1.2 and 2.1 and of the grade, with their
# mutants and coverage, and the flow of each of their layouts through scan stitching with the early
# sign-off run on the stitched database, whose chains give the scan ports' bounds their paths, and the
# floorplan check with its two spoiled copies. The four parts run side by side, each in its own build
# folder, after the copied sources and scripts that two parts share are made, and each early run writes
# to a folder of its own.
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_PARTS := ci_bench ci_layout_1_2 ci_layout_2_1 ci_layout_1g25
.PHONY: ci $(CI_PARTS)
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory l5_scripts 1g25_source 1g25_scripts 1g25_constraints 1_2_source 2_1_source \
	&& $(MAKE) --no-print-directory -j4 --output-sync=target $(CI_PARTS); status=$$?; \
	echo "make ci took $$(( $$(date +%s) - start )) s"; exit $$status

ci_bench:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory 1_2_source \
	&& signoff run signoff/$(DESIGN)_1_2.toml --only $(SIGNOFF_CHECKS) \
	&& $(MAKE) --no-print-directory 2_1_source \
	&& signoff run signoff/$(DESIGN)_2_1.toml --only $(SIGNOFF_CHECKS) \
	&& $(MAKE) --no-print-directory 1g25_source \
	&& signoff run signoff/$(DESIGN)_1g25.toml --only $(SIGNOFF_CHECKS); status=$$?; \
	echo "ci_bench took $$(( $$(date +%s) - start )) s"; exit $$status

ci_layout_1_2:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory 1_2_scan_stitch \
	&& signoff run signoff/$(DESIGN)_1_2.toml --early build/1_2/results/3_4_scan_stitch.odb --out build/1_2/early \
	&& $(MAKE) --no-print-directory 1_2_check_floorplan 1_2_check_floorplan_fails; status=$$?; \
	echo "ci_layout_1_2 took $$(( $$(date +%s) - start )) s"; exit $$status

ci_layout_2_1:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory 2_1_scan_stitch \
	&& signoff run signoff/$(DESIGN)_2_1.toml --early build/2_1/results/3_4_scan_stitch.odb --out build/2_1/early \
	&& $(MAKE) --no-print-directory 2_1_check_floorplan 2_1_check_floorplan_fails; status=$$?; \
	echo "ci_layout_2_1 took $$(( $$(date +%s) - start )) s"; exit $$status

ci_layout_1g25:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory 1g25_scan_stitch \
	&& signoff run signoff/$(DESIGN)_1g25.toml --early build/1g25/results/3_4_scan_stitch.odb --out build/1g25/early \
	&& $(MAKE) --no-print-directory CHECK_DB=build/1g25/results/3_3_detail_place.odb 1g25_check_floorplan \
	  1g25_check_floorplan_fails; status=$$?; \
	echo "ci_layout_1g25 took $$(( $$(date +%s) - start )) s"; exit $$status

clean_flow:
	rm -rf $(BUILD)

# Pictures of the two fast clock trees on the final database, one colour for each level
.PHONY: clock_pictures
clock_pictures:
	@test -f $(RESULTS)/final.odb || { echo "No final database at $(RESULTS)/final.odb"; exit 1; }
	CHECKPOINT=final.odb $(OPENROAD) scripts/clock_tree_edges.tcl
	klayout -zz -r scripts/clock_tree_picture.py

# Content key of every stage of the base make on its sources and build folder (make 1_2_stage_keys and
# make 2_1_stage_keys give them for the releases), to show that a change leaves their stages as they are
.PHONY: stage_keys
stage_keys:
	@$(foreach stage,$(STAGES) $(BACK_END_STAGES) handoff,echo "$(stage) $(KEY_$(stage))";)
