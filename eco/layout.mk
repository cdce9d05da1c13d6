# Releases 1.0 and 1.1: the 1.1 ECO on the 1.0 layout, and the sign-off chains of both releases
#
# The Makefile does not include this file. Releases 1.2 and 2.1, which replace 1.0 and 1.1, are laid out
# anew and use none of the ECO scripts in eco/. These rules, with the variables and the thread count that
# they use, run as they are in the make at commit 8ab3618 (make signoff_1_0, make signoff_1_1 and
# make signoff there), where this file's rules are part of eco/eco.mk and the Makefile.
#
# The ECO stages edit the 1.0 final database into the 1.1 one. The 1.1 ECO's stages run at the thread
# count of run 14. The variable is private, so that a 1.0 stage that an ECO stage asks for keeps its own
# count.
$(ECO_STAMPS)/%: private FLOW_THREADS := 8

ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SYNTH_FILES := $(addprefix $(ECO_SRC)/,$(filter-out $(WRAPPERS),$(DESIGN_RTL))) $(CELL_FILES)

KEY_eco_synth := $(call key,flow/synth.tcl flow/abc.script flow/libraries.tcl $(CELL_FILES),$(KEY_eco_source) $(LANES) $(CLOCK_PERIOD_PS))

.PHONY: eco_synth
eco_synth: $(call eco_stamp,synth)

# Synthesize the patched copy with the frozen synthesis script.
$(call eco_stamp,synth): | $(call eco_stamp,source) $(call stamp,kit)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "== eco synth"
	@RTL_FILES="$(ECO_SYNTH_FILES)" RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; echo "ECO synthesis failed"; exit 1; }
	@rm -f $(ECO_STAMPS)/synth.*
	@touch $@

# ECO stages on the 1.0 final database, each keyed by its scripts and the stage before it
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS)
ECO_PROCS := eco/edit_procs.tcl $(COMMON)
ECO_ROUTE := eco/detail_route.tcl eco/detail_route.sh
KEY_eco_insert := $(call key,eco/insert.tcl $(ECO_PROCS),$(KEY_final))
KEY_eco_route := $(call key,$(ECO_ROUTE) $(COMMON),$(KEY_eco_insert))
KEY_eco_repair := $(call key,eco/repair.tcl eco/report.tcl $(ECO_ROUTE) flow/eco_extract.tcl flow/eco_resolve.tcl \
  $(MODE_FILES) $(ECO_PROCS),$(KEY_eco_route))
KEY_eco_fill := $(call key,eco/fill.tcl $(COMMON),$(KEY_eco_repair))
KEY_eco_final := $(call key,flow/final.tcl flow/clock_report.tcl flow/stream_gds.py $(SDC_FILE) $(COMMON),$(KEY_eco_fill))
KEY_eco_views := $(call key,flow/timing_model.tcl $(SDC_FILE) $(COMMON),$(KEY_eco_final))
ECO_STAGES := insert route repair fill final views

.PHONY: $(addprefix eco_,$(ECO_STAGES)) $(addprefix redo_eco_,$(ECO_STAGES))
$(foreach stage,$(ECO_STAGES),$(eval eco_$(stage): $(call eco_stamp,$(stage))))
$(addprefix redo_eco_,$(ECO_STAGES)):
	rm -f $(ECO_STAMPS)/$(patsubst redo_eco_%,%,$@).*

# Run an ECO stage with its log and run time, then replace the stage's old stamp.
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS)
	@echo "== eco $(1)"
	@start=$$(date +%s); \
	{ $(2); } > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; echo "ECO stage $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	echo "eco_$(1) $$(( $$(date +%s) - start ))" > $(ECO_LOGS)/$(1).seconds
	@rm -f $(ECO_STAMPS)/$(1).*
	@touch $(call eco_stamp,$(1))
endef

# Extract a routed ECO database and resolve every mode's port budgets on it.
eco_extract = $(ECO_ENV) CHECKPOINT=$(1) SPEF=$(2) $(OPENROAD) flow/eco_extract.tcl \
  && for mode in func shift capture; do $(ECO_ENV) MODE=$$mode CHECKPOINT=$(1) SPEF=$(2) $(OPENROAD) flow/eco_resolve.tcl || exit 1; done

# Add the counter logic beside the counters, place it among the locked 1.0 cells and route its nets
# globally. The 1.0 database is read through a link, so that the ECO never writes to it.
$(call eco_stamp,insert): | $(call stamp,final)
	$(call eco_stage,insert,ln -sfn ../../flow/results/final.odb $(ECO_RESULTS)/0_base.odb \
	  && $(ECO_ENV) $(OPENROAD) eco/insert.tcl)

$(call eco_stamp,route): | $(call eco_stamp,insert)
	$(call eco_stage,route,$(ECO_ENV) CHECKPOINT=1_insert.odb ROUTED=2_route.odb ROUTE_REPORT=route.txt \
	  eco/detail_route.sh "$(OPENROAD)" $(ECO_LOGS)/route_attempt)

# Repair setup and hold in every mode on the extracted route with the 1.0 cells untouched, route what
# the repair changed, and report every mode on the final extraction.
$(call eco_stamp,repair): | $(call eco_stamp,route)
	$(call eco_stage,repair,$(call eco_extract,2_route.odb,2_route.spef) \
	  && $(ECO_ENV) $(OPENROAD) eco/repair.tcl \
	  && if grep -q "^nets to route 0$$" $(ECO_REPORTS)/repair.txt; then cp $(ECO_RESULTS)/3_repair.odb $(ECO_RESULTS)/4_route.odb; \
	     else $(ECO_ENV) CHECKPOINT=3_repair.odb ROUTED=4_route.odb ROUTE_REPORT=route_repair.txt \
	       eco/detail_route.sh "$(OPENROAD)" $(ECO_LOGS)/route_repair_attempt; fi \
	  && $(call eco_extract,4_route.odb,4_route.spef) && $(ECO_ENV) $(OPENROAD) eco/report.tcl)

$(call eco_stamp,fill): | $(call eco_stamp,repair)
	$(call eco_stage,fill,$(ECO_ENV) $(OPENROAD) eco/fill.tcl)

# The base flow's final and view scripts write the 1.1 views into the ECO's results.
$(call eco_stamp,final): | $(call eco_stamp,fill)
	$(call eco_stage,final,$(ECO_ENV) $(OPENROAD) flow/final.tcl)

$(call eco_stamp,views): | $(call eco_stamp,final)
	$(call eco_stage,views,for corner in ss tt ff; do $(ECO_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/timing_model.tcl || exit 1; done)

# Hand-off views of 1.1, written by the base flow's hand-off script from the ECO's results, with the
# synthesized netlist of the patched copy, which the 1.1 sign-off compares the layout with
ECO_HANDOFF := $(ECO_BUILD)/handoff
KEY_eco_handoff := $(call key,flow/handoff.tcl flow/handoff_sdc.tcl $(HANDOFF_SDC) $(COMMON),$(KEY_eco_views))
ECO_MANIFEST_STAGES := source synth insert route repair fill final views handoff

.PHONY: eco_handoff redo_eco_handoff eco_unit_cones
redo_eco_handoff:
	rm -f $(ECO_STAMPS)/handoff.*

$(call eco_stamp,handoff): | $(call eco_stamp,views)
	$(call eco_stage,handoff,export $(ECO_ENV) && $(call handoff_views,$(ECO_HANDOFF)))

eco_handoff: $(call eco_stamp,handoff) $(call eco_stamp,synth)
	python3 scripts/handoff_manifest.py --design $(DESIGN) --handoff $(ECO_HANDOFF) --stamps $(ECO_STAMPS) \
	  $(foreach stage,$(ECO_MANIFEST_STAGES),--key $(stage)=$(KEY_eco_$(stage)))

# Cells by type in the counters' next-state cones of bank control synthesized alone, 1.0 and patched,
# with the frozen synthesis script: the logic that a resynthesis of the unit would give the change.
ECO_UNIT := $(ECO_BUILD)/unit
eco_unit_cones: | $(call eco_stamp,source) $(call stamp,kit)
	@for release in base patched; do \
	  source=rtl; [ $$release = patched ] && source=$(ECO_SRC)/rtl; \
	  mkdir -p $(ECO_UNIT)/$$release; \
	  echo "== eco unit: bank control alone, $$release"; \
	  DESIGN_TOP=bank_control RTL_FILES="$$source/band_aligner_pkg.sv $$source/bank_control.sv" \
	    RESULTS_DIR=$(ECO_UNIT)/$$release REPORTS_DIR=$(ECO_UNIT)/$$release \
	    yosys -c flow/synth.tcl > $(ECO_UNIT)/$$release/synth.log 2>&1 || { echo "Synthesis of $$release failed"; exit 1; }; \
	  for counter in error_events saturated_beats; do \
	    python3 eco/cone_cells.py $(ECO_UNIT)/$$release/1_synth.v "$$counter[" || exit 1; \
	  done; \
	done

# Sign-off of releases 1.0 and 1.1, side by side
ECO_CHECK_VARS := BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SYNTH_NETLIST=$(ECO_RESULTS)/1_synth.v \
  RTL_DIR=$(ECO_SRC)/rtl OCC_RTL_DIR=$(ECO_SRC)/rtl SCAN_NETLIST=$(ECO_RESULTS)/final.v KIT_LIB_DIR=$(KIT_LIB_DIR) \
  HANDOFF_DIR=$(ECO_HANDOFF)

.PHONY: signoff_1_0 signoff_1_1
signoff_1_0: handoff
	$(call release_signoff,signoff/$(DESIGN).toml,$(BUILD)/checks,$(OWN_CHECKS),SCAN_NETLIST=$(RESULTS)/final.v,1.0)

signoff_1_1: eco_handoff
	@ln -sfn ../flow/kit $(ECO_BUILD)/kit
	$(call release_signoff,signoff/$(DESIGN)_eco.toml,$(ECO_BUILD)/checks,$(OWN_CHECKS) eco_bench_probe,$(ECO_CHECK_VARS),1.1)

# Both chains side by side; -k lets one finish when the other fails.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j2 signoff_1_0 signoff_1_1; status=$$?; \
	echo "make signoff took $$(( $$(date +%s) - start )) s"; exit $$status

# Clock arrivals of clk_fit in 1.0 and 1.1, lined up sink by sink and stage by stage, and the coupling of
# the clk_fit trunk in both extractions: the trace of 1.1's clk_fit insertion (run 16's record).
.PHONY: clock_trace_1_1
clock_trace_1_1:
	@test -f $(RESULTS)/final.odb -a -f $(ECO_RESULTS)/final.odb || { echo "Both final databases are needed"; exit 1; }
	CLOCK=clk_fit ARRIVALS_OUT=$(REPORTS)/clock_arrivals_clk_fit.txt $(OPENROAD) scripts/clock_arrivals.tcl
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) CLOCK=clk_fit ARRIVALS_OUT=$(ECO_REPORTS)/clock_arrivals_clk_fit.txt \
	  $(OPENROAD) scripts/clock_arrivals.tcl
	python3 scripts/clock_compare.py $(REPORTS)/clock_arrivals_clk_fit.txt $(ECO_REPORTS)/clock_arrivals_clk_fit.txt \
	  | tee $(ECO_REPORTS)/clock_trace_clk_fit.txt
	python3 scripts/spef_coupling.py clock_trunk_fit_out $(RESULTS)/final.spef $(ECO_RESULTS)/final.spef \
	  | tee -a $(ECO_REPORTS)/clock_trace_clk_fit.txt

# Content keys of every stage of both releases, to show that a change leaves their stages as they are
.PHONY: stage_keys
stage_keys:
	@$(foreach stage,$(STAGES) $(BACK_END_STAGES) handoff,echo "1.0 $(stage) $(KEY_$(stage))";)
	@$(foreach stage,$(ECO_MANIFEST_STAGES),echo "1.1 $(stage) $(KEY_eco_$(stage))";)
