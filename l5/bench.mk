# Five-lane derivative: long and probe testbench runs on the derivative's sources

L5_CHECKS := $(L5_BUILD)/checks
L5_BENCH := BENCH_SOURCE_DIR=$(L5_SRC) BENCH_JOBS=$(BENCH_JOBS)
L5_PROBE := $(L5_BENCH) BENCH_TOP=band_aligner_probe_tb BENCH_EXTRA_FILES=$(L5_SRC)/tb/band_aligner_probe_tb.sv
L5_TOP_TESTS := lane_errors_top saturations_top

.PHONY: l5_bench_long l5_bench_probe l5_bench_long_fails l5_bench_probe_fails

# Weak tones over a period at k = 16, the closed loop over 20 results at k = 4, 7 and 8, and the reset
# sweeps, all on the derivative's sources
l5_bench_long: $(call l5_stamp,source)
	$(L5_BENCH) scripts/bench_long.sh $(L5_CHECKS)/bench_long $(BENCH_LONG_RUNS)

# Lone resets aimed at FIFO words by the probes, SATURATIONS across bit 30, and the counters of 1.1 at the
# top of 32 bits
l5_bench_probe: $(call l5_stamp,source)
	$(L5_PROBE) scripts/bench_long.sh $(L5_CHECKS)/bench_probe "+test=reset_spec" "+test=reset_fit" \
	  "+test=saturated_high" $(foreach test,$(L5_TOP_TESTS),"+test=$(test)") "+test=counters_wrap"

# A long run must fail on the derivative's RTL with the trims of band 3 left without a reset.
l5_bench_long_fails: $(call l5_stamp,source)
	python3 scripts/spoil_inputs.py trim_reset --rtl $(L5_SRC)/rtl --out $(L5_CHECKS)/spoiled/rtl_trim_reset
	@if $(L5_BENCH) BENCH_RTL_DIR=$(L5_CHECKS)/spoiled/rtl_trim_reset scripts/bench_long.sh \
	    $(L5_CHECKS)/spoiled/bench_long "+test=reset_sweep +sweep_step=40 +verilator+rand+reset+2"; then \
	  echo "l5_bench_long passed trims without a reset"; exit 1; \
	else \
	  echo "l5_bench_long failed on trims without a reset, as it must"; \
	fi

# On the 1.0 RTL at LANES 5, whose counters wrap, each top test must fail on its own counter read showing
# a small wrapped count, not on a build or another check.
L5_WRAPPED_RTL := $(L5_CHECKS)/spoiled/rtl_1_0
L5_WRAPPED := $(L5_CHECKS)/spoiled/bench_probe_rtl_1_0
l5_bench_probe_fails: $(call l5_stamp,source)
	@rm -rf $(L5_WRAPPED_RTL) && mkdir -p $(L5_WRAPPED_RTL) && cp -r rtl $(L5_WRAPPED_RTL)/
	@patch -s -p1 -d $(L5_WRAPPED_RTL) < l5/lanes.patch
	@if $(L5_PROBE) BENCH_RTL_DIR=$(L5_WRAPPED_RTL)/rtl scripts/bench_long.sh $(L5_WRAPPED) \
	    $(foreach test,$(L5_TOP_TESTS),"+test=$(test)"); then \
	  echo "l5_bench_probe passed counters that wrap"; exit 1; \
	fi
	@for test in $(L5_TOP_TESTS); do \
	  log=$(L5_WRAPPED)/run.test=$$test.log; \
	  if ! grep -q "LANES 5$$" $$log 2>/dev/null; then \
	    echo "$$test did not run at LANES 5"; exit 1; \
	  elif ! grep -q "^BENCH FAIL" $$log; then \
	    echo "$$test did not fail on the 1.0 RTL at LANES 5"; exit 1; \
	  elif ! grep -E "ERROR (LANE_ERRORS|SATURATIONS) 0x0000[0-9a-f]{4} .*expected 0xffffffff" $$log; then \
	    echo "$$test failed, but not on a counter read that wrapped"; exit 1; \
	  fi; \
	done
	@echo "l5_bench_probe failed on counters that wrap, as it must"

# The probe run of reset_spec must fail on the derivative's RTL with the clk_spec root gate held open,
# which no port of the sign-off bench shows, on its count of gated edges while idle.
L5_GATE_OPEN_RTL := $(L5_CHECKS)/spoiled/rtl_gate_open
.PHONY: l5_bench_probe_gate_fails
l5_bench_probe_gate_fails: $(call l5_stamp,source)
	@rm -rf $(L5_GATE_OPEN_RTL) && mkdir -p $(L5_GATE_OPEN_RTL) && cp -r $(L5_SRC)/rtl $(L5_GATE_OPEN_RTL)/
	@sed -i '/clock_gate u_root_gate_spec/,/);/s/\.enable(spec_gate_enable)/.enable(1'"'"'b1)/' $(L5_GATE_OPEN_RTL)/rtl/band_aligner.sv
	@grep -q "\.enable(1'b1)" $(L5_GATE_OPEN_RTL)/rtl/band_aligner.sv || { echo "the root gate was not held open"; exit 1; }
	@if $(L5_PROBE) BENCH_RTL_DIR=$(L5_GATE_OPEN_RTL)/rtl scripts/bench_long.sh $(L5_CHECKS)/spoiled/bench_probe_gate_open \
	    "+test=reset_spec"; then \
	  echo "l5_bench_probe passed a clk_spec root gate held open"; exit 1; \
	elif ! grep -q "ERROR.*clk_spec root gate passed [1-9][0-9]* edges in 256 idle cycles" \
	    $(L5_CHECKS)/spoiled/bench_probe_gate_open/run.test=reset_spec.log; then \
	  echo "l5_bench_probe failed, but not on the count of gated edges"; exit 1; \
	else \
	  echo "l5_bench_probe failed on a clk_spec root gate held open, as it must"; \
	fi
