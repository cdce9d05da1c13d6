# Simulation checks

BUILD ?= build/flow
CHECKS := $(BUILD)/checks
SYNTH_NETLIST ?= build/flow/results/1_synth.v
SCAN_DB ?= build/flow/results/3_4_scan_stitch.odb
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
CHECK_THREADS ?= 2

.PHONY: checks four_state occ_capture scan_shift four_state_fails occ_capture_fails scan_shift_fails \
  occ_timed occ_timed_fails bench_long bench_probe bench_long_fails bench_probe_fails saturated_high_fails \
  power_ratio_fails

checks: four_state occ_capture scan_shift

# Reset the top with every clock running and expect known control outputs after release.
four_state:
	SYNTH_NETLIST=$(SYNTH_NETLIST) scripts/four_state.sh $(CHECKS)/four_state

# Count and time the capture pulses of both clock controllers on the RTL and the synthesized netlist.
occ_capture:
	SYNTH_NETLIST=$(SYNTH_NETLIST) scripts/occ_capture.sh $(CHECKS)/occ_capture

# Shift a pattern through every chain of the stitched netlist.
scan_shift:
	SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) CHECK_THREADS=$(CHECK_THREADS) \
	  scripts/scan_shift.sh $(CHECKS)/scan_shift

# Run each check once on a spoiled copy of its input, which it must fail.
four_state_fails:
	python3 scripts/spoil_inputs.py trim_reset --rtl rtl --out $(CHECKS)/spoiled/rtl_trim_reset
	@if FOUR_STATE_VIEWS=rtl RTL_DIR=$(CHECKS)/spoiled/rtl_trim_reset \
	    scripts/four_state.sh $(CHECKS)/spoiled/four_state; then \
	  echo "four_state passed trims without a reset"; exit 1; \
	else \
	  echo "four_state failed on trims without a reset, as it must"; \
	fi

occ_capture_fails:
	python3 scripts/spoil_inputs.py pulse_window --rtl rtl --out $(CHECKS)/spoiled/rtl_pulse_window
	@if OCC_VIEWS=rtl OCC_OFFSETS=4 OCC_RTL_DIR=$(CHECKS)/spoiled/rtl_pulse_window \
	    scripts/occ_capture.sh $(CHECKS)/spoiled/occ_capture; then \
	  echo "occ_capture passed a pulse window of three"; exit 1; \
	else \
	  echo "occ_capture failed on a pulse window of three, as it must"; \
	fi

scan_shift_fails: scan_shift
	python3 scripts/spoil_inputs.py bypass --netlist $(CHECKS)/scan_shift/scan_stitch.v \
	  --order $(CHECKS)/scan_shift/chain_order.txt --chain 4 --position 800 --out $(CHECKS)/spoiled/scan_bypass.v
	@if SCAN_NETLIST=$(CHECKS)/spoiled/scan_bypass.v SCAN_REPORT=$(SCAN_REPORT) \
	    scripts/scan_shift.sh $(CHECKS)/spoiled/scan_shift; then \
	  echo "scan_shift passed a chain with a bypassed flop"; exit 1; \
	else \
	  echo "scan_shift failed on a chain with a bypassed flop, as it must"; \
	fi

# Timed capture on the routed clock paths of both controllers, with the SDF of the final layout. The
# layout is read from FINAL_BUILD, which can name another build's flow folder.
FINAL_BUILD ?= $(BUILD)
FINAL_RESULTS := $(FINAL_BUILD)/results
TIMED := $(CHECKS)/occ_timed
TIMED_SDF := $(TIMED)/sdf
TIMED_RUN = FINAL_NETLIST=$(FINAL_RESULTS)/final.v SDF_DIR=$(TIMED_SDF) scripts/occ_timed.sh

# Write the SDF of one corner from the routed database and its extracted parasitics.
$(TIMED_SDF)/band_aligner_%.sdf: $(FINAL_RESULTS)/final.odb $(FINAL_RESULTS)/final.spef flow/write_sdf.tcl \
    flow/libraries.tcl
	@mkdir -p $(TIMED_SDF)
	@echo "== occ_timed: writing the $* SDF from $(FINAL_RESULTS)"
	RESULTS_DIR=$(FINAL_RESULTS) KIT_LIB_DIR=$(FINAL_BUILD)/kit SDF_CORNER=$* SDF_FILE=$@.part \
	  openroad -no_init -exit -threads $(CHECK_THREADS) flow/write_sdf.tcl > $(TIMED_SDF)/write_$*.log 2>&1 \
	  || { tail -20 $(TIMED_SDF)/write_$*.log; echo "OCC_TIMED FAIL: no $* SDF"; exit 1; }
	mv $@.part $@

# Every case at every PLL phase, at the slow and the fast corner.
occ_timed: $(TIMED_SDF)/band_aligner_ss.sdf $(TIMED_SDF)/band_aligner_ff.sdf
	$(TIMED_RUN) $(TIMED)/final

# The spoiled runs start from paths whose pulse gate has its test enable low, as in the RTL, and from
# cases that pass on them. Each spoiled run must fail with the miss that its spoil causes.
TIMED_SPOILED := $(TIMED)/spoiled
define occ_timed_spoil
	@echo "== occ_timed_fails: $(1)"
	@mkdir -p $(TIMED_SPOILED)
	@if OCC_CORNERS=ss OCC_PHASES=4 OCC_CASES=$(2) OCC_EXTRACT_OPTIONS="--pulse-gate-test-low $(3)" \
	    $(TIMED_RUN) $(TIMED_SPOILED)/$(1) | tee $(TIMED_SPOILED)/$(1).log; then \
	  echo "occ_timed passed $(1)"; exit 1; \
	elif ! grep -q "$(4)" $(TIMED_SPOILED)/$(1).log; then \
	  echo "occ_timed failed $(1), but without the miss: $(4)"; exit 1; \
	else \
	  echo "occ_timed failed $(1), as it must"; \
	fi
endef

occ_timed_fails: $(TIMED_SDF)/band_aligner_ss.sdf
	@echo "== occ_timed_fails: control run, which must pass"
	OCC_CORNERS=ss OCC_PHASES=4 OCC_CASES=tests/cases/occ_timed/control.cases \
	  OCC_EXTRACT_OPTIONS=--pulse-gate-test-low $(TIMED_RUN) $(TIMED_SPOILED)/control
	$(call occ_timed_spoil,one_pulse_window,tests/cases/occ_timed/control.cases,--spoil-window,1 rises and 1 falls)
	$(call occ_timed_spoil,select_while_scan_clk_high,tests/cases/occ_timed/select_high.cases,,neither a PLL nor a scan_clk phase)
	$(call occ_timed_spoil,short_window,tests/cases/occ_timed/short_window.cases,,capture 2: [01] rises)
	$(call occ_timed_spoil,scan_en_close_to_scan_clk_rise,tests/cases/occ_timed/close_spacing.cases,,glitch: the test mux select fell)

# Testbench runs longer than the sign-off time-out: weak tones over a period at k = 16, the closed loop
# over 20 results at k = 4, 7 and 8, and resets in every cycle of every transfer between clocks.
BENCH_JOBS ?= 3
BENCH_LONG_RUNS := "+test=weak_tones +k=16 +limit_us=12000" \
  "+test=closed_loop +k=4 +periods=20 +limit_us=4000" \
  "+test=closed_loop +k=7 +periods=20 +limit_us=4000" \
  "+test=closed_loop +k=8 +periods=20 +limit_us=4000" \
  "+test=reset_sweep +limit_us=6000" \
  "+test=reset_sweep +limit_us=6000 +seed=7 +verilator+rand+reset+2" \
  "+test=fifo_sweep +limit_us=6000" \
  "+test=handoff_sweep +limit_us=6000"
bench_long: bench_probe
	BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(CHECKS)/bench_long $(BENCH_LONG_RUNS)

# Lone resets aimed at FIFO words by probes on the FIFO inside the design, which the sign-off bench
# must not reach.
PROBE := BENCH_TOP=band_aligner_probe_tb BENCH_EXTRA_FILES=tb/band_aligner_probe_tb.sv
bench_probe:
	$(PROBE) BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(CHECKS)/bench_probe "+test=reset_spec" "+test=reset_fit" \
	  "+test=saturated_high"

# The probes must catch a reset that misses its word, as the aim from the converter and solver rates does.
bench_probe_fails:
	@if $(PROBE) BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(CHECKS)/spoiled/bench_probe \
	    "+test=reset_spec +aim_by_rates" "+test=reset_fit +aim_by_rates"; then \
	  echo "bench_probe passed resets aimed by the rates"; exit 1; \
	else \
	  echo "bench_probe failed on resets aimed by the rates, as it must"; \
	fi

# SATURATIONS loaded just below 2^30 must fail on RTL whose saturated-beat sum has bit 30 stuck at 0. The
# run must fail on the count itself, not on a build or another check.
SATURATED_SPOILED := $(CHECKS)/spoiled/saturated_high
saturated_high_fails:
	python3 scripts/spoil_inputs.py saturation_bit30 --rtl rtl --out $(CHECKS)/spoiled/rtl_saturation_bit30
	@if $(PROBE) BENCH_RTL_DIR=$(CHECKS)/spoiled/rtl_saturation_bit30 BENCH_JOBS=$(BENCH_JOBS) \
	    scripts/bench_long.sh $(SATURATED_SPOILED) "+test=saturated_high"; then \
	  echo "bench_probe passed a saturation count whose bit 30 stays clear"; exit 1; \
	elif ! grep -q "ERROR SATURATIONS 0x[0-3].*, expected 0x[4-7]" $(SATURATED_SPOILED)/run.test=saturated_high.log; then \
	  echo "bench_probe failed, but not on a SATURATIONS read with bit 30 clear"; exit 1; \
	else \
	  echo "bench_probe failed on a saturation count whose bit 30 stays clear, as it must"; \
	fi

# A long run must fail on RTL whose trims in band 3 have no reset.
bench_long_fails:
	python3 scripts/spoil_inputs.py trim_reset --rtl rtl --out $(CHECKS)/spoiled/rtl_trim_reset
	@if BENCH_RTL_DIR=$(CHECKS)/spoiled/rtl_trim_reset BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh \
	    $(CHECKS)/spoiled/bench_long "+test=reset_sweep +sweep_step=40 +verilator+rand+reset+2"; then \
	  echo "bench_long passed trims without a reset"; exit 1; \
	else \
	  echo "bench_long failed on trims without a reset, as it must"; \
	fi

# The power ratio must fail on a workload run whose idle window keeps both root gates open.
power_ratio_fails:
	@if python3 scripts/power_ratio.py signoff/$(DESIGN).toml $(CHECKS)/spoiled/power_ratio +spoil_idle; then \
	  echo "power_ratio passed an idle window with both root gates open"; exit 1; \
	else \
	  echo "power_ratio failed on an idle window with both root gates open, as it must"; \
	fi
