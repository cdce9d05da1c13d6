# Release 1.1 probe bench

ECO_CHECKS := $(ECO_BUILD)/checks
ECO_PROBE := BENCH_SOURCE_DIR=$(ECO_SRC) BENCH_TOP=band_aligner_probe_tb \
  BENCH_EXTRA_FILES=$(ECO_SRC)/tb/band_aligner_probe_tb.sv BENCH_JOBS=$(BENCH_JOBS)
ECO_TOP_TESTS := lane_errors_top saturations_top

.PHONY: eco_bench_probe eco_bench_probe_fails

# Counters at the top of 32 bits, PERIODS and RESTARTS across 2^32, and the probe runs of 1.0, all on the
# patched RTL and bench
eco_bench_probe: $(call eco_stamp,source)
	$(ECO_PROBE) scripts/bench_long.sh $(ECO_CHECKS)/bench_probe $(foreach test,$(ECO_TOP_TESTS),"+test=$(test)") \
	  "+test=counters_wrap" "+test=reset_spec" "+test=reset_fit" "+test=saturated_high"

# On the 1.0 RTL, whose counters wrap, each test must fail on its own counter read showing a small wrapped
# count, not on a build or another check.
ECO_WRAPPED := $(ECO_CHECKS)/spoiled/bench_probe_rtl_1_0
eco_bench_probe_fails: $(call eco_stamp,source)
	@if $(ECO_PROBE) BENCH_RTL_DIR=rtl scripts/bench_long.sh $(ECO_WRAPPED) \
	    $(foreach test,$(ECO_TOP_TESTS),"+test=$(test)"); then \
	  echo "eco_bench_probe passed counters that wrap"; exit 1; \
	fi
	@for test in $(ECO_TOP_TESTS); do \
	  log=$(ECO_WRAPPED)/run.test=$$test.log; \
	  if ! grep -q "^BENCH FAIL" $$log 2>/dev/null; then \
	    echo "$$test did not fail on the 1.0 RTL"; exit 1; \
	  elif ! grep -E "ERROR (LANE_ERRORS|SATURATIONS) 0x0000[0-9a-f]{4} .*expected 0xffffffff" $$log; then \
	    echo "$$test failed, but not on a counter read that wrapped"; exit 1; \
	  fi; \
	done
	@echo "eco_bench_probe failed on counters that wrap, as it must"
