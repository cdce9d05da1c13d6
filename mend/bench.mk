# Tests of releases 1.2 and 2.1 against the GOOD_FRAMES and dropped-fit faults of 1.1 and 2.0
#
# good_frames_applied reads GOOD_FRAMES in the decision cycles of applied updates, and spec_reset_fit_cut
# cuts one fit with rst_spec_n before the solver takes its status word and another after. They come with
# the testbench patches mend/tb.patch (LANES 4) and mend/tb_l5.patch (LANES 5) and run in the sign-off
# bench of 1.2 and 2.1. mend_bench runs them on 1.2 and 2.1, and spec_reset_fit_cut once more in the probe
# wrapper, which counts the edges of the clk_fit root gate. mend_bench_fails runs them on copies of the
# released 1.1 and 2.0 sources with the same testbench patch, where each must fail on its own check.

MEND_TESTS := "+test=good_frames_applied" "+test=spec_reset_fit_cut"
R12_CHECKS := $(R12_BUILD)/checks

# released sources with the new tests
R11_TESTED := $(R12_CHECKS)/released/src
R20_TESTED := $(R21_CHECKS)/released/src
R11_TESTED_PATCHES := $(ECO_PATCHES) $(wildcard mend/tb.patch)
R20_TESTED_PATCHES := $(L5_PATCHES) $(wildcard mend/tb_l5.patch)
KEY_1_1_tested := $(call key,$(BASE_FILES) $(R11_TESTED_PATCHES),1.1 tested source)
KEY_2_0_tested := $(call key,$(BASE_FILES) $(R20_TESTED_PATCHES),2.0 tested source)
R11_TESTED_STAMP := $(R12_CHECKS)/released/stamps/source.$(KEY_1_1_tested)
R20_TESTED_STAMP := $(R21_CHECKS)/released/stamps/source.$(KEY_2_0_tested)

$(R11_TESTED_STAMP):
	$(call mend_source,$@,$(R11_TESTED),$(R11_TESTED_PATCHES))

$(R20_TESTED_STAMP):
	$(call mend_source,$@,$(R20_TESTED),$(R20_TESTED_PATCHES))

# spec_reset_fit_cut in the probe wrapper, which must have counted the gate after both cuts: sources, output
define mend_probe
	BENCH_SOURCE_DIR=$(1) BENCH_TOP=band_aligner_probe_tb BENCH_EXTRA_FILES=$(1)/tb/band_aligner_probe_tb.sv \
	  BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(2) "+test=spec_reset_fit_cut"
	@test $$(grep -c "probe: 0 clk_fit gated edges in 256 clk_fit cycles" $(2)/run.test=spec_reset_fit_cut.log) -eq 2 \
	  || { echo "the clk_fit root gate was not counted shut after both cuts"; exit 1; }
	@echo "clk_fit root gate shut after both cuts in $(1)"
endef

# Run the tests on released sources, where both runs must fail, each on its own check and at the release's
# lane count: sources, output, LANES, release.
define mend_fails
	@if BENCH_SOURCE_DIR=$(1) BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(2) $(MEND_TESTS); then \
	  echo "the tests passed on release $(4)"; exit 1; \
	fi
	@for run in "good_frames_applied:ERROR GOOD_FRAMES [1-9][0-9]* .*expected 0" \
	    "spec_reset_fit_cut:ERROR SOLVER_STATE 0x[0-9a-f]{8} after rst_spec_n cut the fit, expected bits 0 and 1 low"; do \
	  test=$${run%%:*}; \
	  log=$(2)/run.test=$$test.log; \
	  if ! grep -q "LANES $(3)$$" $$log 2>/dev/null; then \
	    echo "$$test did not run at LANES $(3)"; exit 1; \
	  elif ! grep -q "^BENCH FAIL" $$log; then \
	    echo "$$test did not fail on release $(4)"; exit 1; \
	  elif ! grep -E "$${run#*:}" $$log; then \
	    echo "$$test failed on release $(4), but not on its own check"; exit 1; \
	  fi; \
	done
endef

.PHONY: mend_bench mend_bench_fails

mend_bench: 1_2_source 2_1_source
	BENCH_SOURCE_DIR=$(R12_SRC) BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(R12_CHECKS)/bench_tests $(MEND_TESTS)
	BENCH_SOURCE_DIR=$(R21_SRC) BENCH_JOBS=$(BENCH_JOBS) scripts/bench_long.sh $(R21_CHECKS)/bench_tests $(MEND_TESTS)
	$(call mend_probe,$(R12_SRC),$(R12_CHECKS)/bench_probe_tests)
	$(call mend_probe,$(R21_SRC),$(R21_CHECKS)/bench_probe_tests)
	@echo "mend_bench: both tests passed on 1.2 and 2.1"

mend_bench_fails: $(R11_TESTED_STAMP) $(R20_TESTED_STAMP)
	$(call mend_fails,$(R11_TESTED),$(R12_CHECKS)/released/bench_tests,4,1.1)
	$(call mend_fails,$(R20_TESTED),$(R21_CHECKS)/released/bench_tests,5,2.0)
	@echo "mend_bench_fails: both tests failed on 1.1 and 2.0, each on its own check, as they must"
